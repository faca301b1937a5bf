Verification
============

The outputs of Dvina-IMD are defined exactly by the algorithm chapter, so every test compares streams bit for bit with the reference model. The model came first, and the RTL and the top-level testbench were written against it separately.

Reference model
---------------

``model/`` is a Python implementation of the algorithm chapter. For a case (input beats and register writes) it gives the coefficient and side streams, a trace of every intermediate value of each plane-macroblock, and a decoder-side reconstruction rebuilt from the output streams alone. Its own tests (``python3 -m pytest model/tests``) check the transforms and prediction equations on known cases, that the decoder-side reconstruction equals the encoder's on every case, that every lossless plane-macroblock equals its original, and that a corrupted stream is caught. They also check the final revision's adaptive quantization: the activity classes and map at their ends and steps, the QP' clamps, plane-macroblocks of different QP', writes taking effect at the next picture, a picture started under ``AQ_CTRL.HOLD`` keeping the set before, the registers' values after a register reset, and that the new registers at their reset values give the base's streams. The cases ``final_*`` are for the final drop's testbench, and the base's bench does not read them. The model also writes the SystemVerilog tables package ``rtl/imd_tables_pkg.sv`` from ``model/tables.py``, so the RTL and the model share one copy of every constant.

Test cases
----------

``python3 -m model.make_cases`` writes every case into ``tests/cases/`` with fixed seeds, together with the expected streams.

.. list-table::
   :header-rows: 1

   * - case
     - macroblocks
     - what it exercises
   * - ``flat``
     - 2 x 2
     - 16x16 everywhere, CAVLC
   * - ``gradients``
     - 3 x 2
     - 8x8 and 16x16 including plane prediction
   * - ``edges``
     - 4 x 2
     - stripes in each prediction direction, CABAC
   * - ``noise``
     - 2 x 2
     - 4x4 with the lossless option chosen
   * - ``texture4x4``
     - 3 x 2
     - 4x4 blocks with five candidates, CABAC
   * - ``dense``
     - 2 x 2
     - nearly every level nonzero at QP' 12
   * - ``alternating``
     - 4 x 2
     - transform and lossless plane-macroblocks in a checkerboard
   * - ``two_pictures``
     - 2 x 2, twice
     - a boundary that changes QP, both lambdas, both thresholds and the entropy mode
   * - ``full_width``
     - 240 x 1
     - a picture at the full 4K width
   * - ``workload``
     - 12 x 2
     - sustained load at 4x4: five candidates, dense levels, lossless chosen, CABAC
   * - ``dense_transform``
     - 12 x 2, twice
     - the workload's content at 4x4 and 8x8 with the transform option only
   * - ``rate_8x8``, ``rate_8x8_cavlc``
     - 8 x 3
     - uniform noise from 0 to 1023 in every sample, every plane-macroblock at 8x8 with the transform option at QP' 1, in each entropy mode
   * - ``rate_mixed``, ``rate_mixed_cavlc``
     - 8 x 3
     - full-range noise at 8x8 in planes 0 and 1 and faint noise at 16x16 in plane 2, transform option at QP' 6, in each entropy mode
   * - ``rate_alternate``, ``rate_alternate_cavlc``
     - 8 x 3
     - noise of plus or minus 40 and 4 around 512, so every plane changes between 8x8 and 16x16 from one macroblock to the next (planes at 8x8, 16x16 and 8x8, then 16x16, 8x8 and 16x16) and the loop always holds one job of each size, transform option at QP' 6, in each entropy mode
   * - ``rate_16x16_lossless``, ``rate_16x16_lossless_cavlc``
     - 8 x 3
     - uniform noise from 0 to 1023, every plane-macroblock at 16x16 with the lossless option chosen at QP' 1, in each entropy mode
   * - ``rate_rows_16x16``, ``rate_rows_16x16_cavlc``
     - 30 x 5
     - planes flat or with noise of plus or minus 8, every plane-macroblock at 16x16, the lossless option chosen in most at QP' 40 and ``LAMBDA`` 0, in each entropy mode
   * - the ten ``rate_wide_`` cases
     - 120 x 2
     - the contents and settings of ``rate_8x8``, ``rate_mixed``, ``rate_alternate``, ``rate_16x16_lossless`` and ``rate_rows_16x16``, in each entropy mode, so that a row as long as half a 4K picture's is timed
   * - ``rate_narrow``
     - 3 x 10
     - uniform noise from 0 to 1023 at 8x8 with the transform option at QP' 1, CABAC, in the narrowest picture for which the rate holds
   * - ``reset_pulse``
     - 1 x 1
     - a one-macroblock CABAC picture for core resets of one to four cycles
   * - ``directions``
     - 4 x 2, 4 pictures
     - the stripes of ``edges`` with the block size forced to 4x4, 8x8 and 16x16 in turn
   * - ``knife_edge``
     - 3 x 1 and 3 x 2, 20 pictures
     - a target in each picture decided by the least margin (``J_L - J_T`` of 0 or -1), at every size and in both entropy modes, with CABAC targets costed from committed contexts
   * - ``mpm16``
     - 3 x 2 and 4 x 2, 20 pictures
     - knife-edge targets at 4x4 and 8x8 beside neighbours coded 16x16 (horizontal above, vertical to the left), and CABAC targets costed from the commit of a plane-macroblock with such a neighbour
   * - ``wide_rows``
     - 20 x 2
     - neighbour columns above 15, with the lower row's modes steered by the modes above it
   * - ``plane_skew``
     - 6 x 1, 3 pictures
     - one plane of dense lossless 4x4 macroblocks between smooth 16x16 ones, the other two flat, so the left neighbour is compared late
   * - ``knife_reset``
     - 3 x 1
     - a CABAC knife-edge target for the core reset sweep
   * - ``knife_window``
     - 3 x 1, 4 pictures
     - CABAC knife-edge targets costed from commits whose last window word holds the target's first contexts
   * - ``qp_zero``
     - 4 x 2, 3 pictures
     - the QP register written as 0, with both options chosen, then the first picture again at QP 1, which must give the same streams
   * - ``meco_wrap``
     - 3 x 1, 10 pictures
     - knife-edge targets at QP' 33, 40 and 63, at every size and in both entropy modes, that take the lossless option by -1 only because its ``mb_qp_delta`` is taken into -32 to 31 modulo 64 (``64 - QP'``), two at QP' 63 that keep the transform option on a tie, and two at QP' 32 decided as in release 1.2; its ``README`` lists the 18 plane-macroblocks whose choice turns from the transform option to the lossless one against release 1.2's ``-QP'``

The lossless option's ``mb_qp_delta`` is costed as ``-QP'`` taken into -32 to 31 modulo 64 (algorithm chapter, Bit estimate). Besides ``meco_wrap``, five cases were generated again under that rule, since the wrapped delta changed their streams:

.. list-table::
   :header-rows: 1

   * - case
     - under the wrapped delta
   * - ``knife_edge``
     - the 18 targets at QP' 36 to 51 searched again, the two at QP' 28 unchanged; 33 plane-macroblocks of release 1.2's inputs would turn to the lossless option, the nine targets above QP' 32 decided by 0 among them
   * - ``mpm16``
     - all 20 targets, at QP' 40, searched again; 39 plane-macroblocks would turn, the ten targets decided by 0 among them
   * - ``knife_window``
     - its four targets at QP' 51 and 40 searched again; 6 plane-macroblocks would turn
   * - ``knife_reset``
     - its target at QP' 44 searched again, the same picture as the third of ``knife_edge``; 3 plane-macroblocks would turn
   * - ``final_rate_knife``
     - its four targets at QP' 36 and 44, with their transform option's ``mb_qp_delta`` of +3 and -2, searched again; 6 plane-macroblocks would turn

Their targets sit at exact cost margins, and above QP' 32 the lossless option's rate is now 2 to 10 bits lower, so the inputs of release 1.2 would reverse every target decided by 0 and move those decided by -1 off their margin. The generator searched each target's dither and ``LAMBDA`` again from the same layouts and seeds, and every target has its margin of 0 or -1 again in all three planes (the cases' ``README``). Every other case gives release 1.2's streams under the patched model, and the patched generator reproduces it unchanged.

Testbench
---------

``tb/dvina_imd_tb.sv`` drives the block at its ports only and checks both streams against the expected files, with monitors for the stream and AXI4-Lite rules. Its runs are listed in ``tb/README.rst``. The workload run times 22 cases of different content at the full input rate, each over its picture from the third macroblock and over the rows after the first, ten of them in pictures 120 macroblocks wide, and prints the worst mean interval between macroblocks as ``FIGURE cycles_per_mb``. In the same cases and in ``dense_transform`` it also times every macroblock from its first input beat to its last coefficient beat. It prints the worst of each as a figure, and sign-off's goals hold them to 400 cycles a macroblock on average, 850 cycles across two macroblocks, and 2,000 cycles of latency, or 3,000 for the first four macroblocks of a picture that follows another, which wait for the picture boundary. The run prints ``OVER LIMIT`` for each case over a limit but does not fail on it, since a failing run stops the sign-off's coverage and mutation checks. The slowest content, ``rate_narrow``, takes 390.0 cycles a macroblock on both revisions over the rows after the first, and the slowest in rows of 120, ``rate_wide_8x8_cavlc``, 389.9; one macroblock of ``rate_8x8`` takes 1,897 cycles on the base and 1,903 on the final, the longest latency outside a picture boundary (Verilator, run 19). The resets run checks that short resets of either domain keep the ports quiet from the cycle after the reset is first sampled low until it has acted, also with AXI4-Lite responses pending and requests on offer when it falls. The boundary run prints the cost of a picture boundary as ``FIGURE boundary_cycles``. The sign-off command builds and runs it in Verilator, and it also runs in the simulator of the project.

Assertions in the RTL hold rules that the ports show only indirectly. The loop's fetch-to-fetch latency is held at 13 cycles. ``imd_bits`` numbers the costings and landed write-backs of each plane from the picture's initialization, and asserts that costing n reads the states of commit n-2 and that no commit writes before the next costing in its plane has read. ``imd_out`` counts beats at the ports from the core reset and asserts ``coef_first`` on beat 0, ``coef_last`` on beat 15 and ``side_first`` on each header only.

Unit tests
----------

Each unit has a bench in ``tests/unit/<module>/`` whose vectors come from the model's traces at test time (``make -f tools/sim.mk unit-<module>``). These were used to bring the units up one at a time and stay as regression tests of the units. The input unit's bench (``imd_in``) sweeps the tile buffers with random reads from the loop's and the lossless pass's ports beside the front's sweep, and checks in every cycle that each reader is granted exactly when no higher reader and no write holds its plane's buffer, that each gets its own words back, and that readers of two planes were granted in one cycle for each pair; it fails on a copy of the unit in which any lossless request refuses the front.

Own checks
----------

The sign-off command covers the testbench on RTL and netlists, coverage, mutants, equivalence, timing and layout. The project adds:

.. list-table::
   :header-rows: 1

   * - check
     - command
     - shown to fail on
   * - four-state reset: no control output unknown after reset, from unknown register states
     - ``make -f tools/sim.mk xreset``
     - a reset of one cycle (``xreset-short``), which the reset pipeline does not pass
   * - the same on the layout netlist handed over, with the kit's cell models from unknown states
     - ``make -f tools/sim.mk xreset-netlist`` (``make signoff`` runs it on each revision's ECO'd netlist)
     - a reset of one cycle, which the same target runs and must see fail
   * - floorplan and scan targets on the placed design
     - ``make check-floorplan``
     - ``tests/cases/floorplan_bad``
   * - SLVT share of cells
     - ``scripts/count_vt.py``
     - ``tests/cases/slvt_heavy.v``
   * - M7 bands free of every routed wire and via
     - ``make check-floorplan CHECKED=build/flow/results/asap7/dvina_imd/base/6_final``
     - ``tests/cases/floorplan_bad`` (a signal wire on M7 across a band)
   * - scan shift through every chain of the final netlist, from unknown states
     - ``make scan-shift``
     - the same netlist with the scan inputs of one flop in chains 3 and 7 swapped (``make -f tools/sim.mk scan-shift-swapped``, flops named in ``tests/cases/scan_swap``)
   * - insertion delay and skew of each clock at the port registers and the SRAMs
     - ``make clock-report``
     - a report only, read against the limits
   * - the ten worst SRAM hold paths with both clock paths, tabulated
     - ``make sram-clock-paths``
     - a report cut after its data arrival (``tests/cases/clock_paths_cut.txt``)
   * - spare groups complete, tied and clocked, every site within 30 um of a group
     - ``make check-spares``
     - ``tests/cases/spares_bad`` (no spares, an incomplete group, untied and badly clocked pins, a site 39.9 um away)
   * - no scan register outside a chain but the spares, and no spare in a chain
     - ``make check-floorplan``, ``make scan-shift``
     - ``tests/cases/floorplan_bad`` and ``tests/cases/scan_spares`` (an unchained register, a spare stitched into chain 3)
   * - the hand-off views complete, each SDC standing alone, the abstract's M7 bands open, the clock tree and the mean clock arrival falling from SS to TT to FF, and ``clk``'s mean arrival within its view's clock tree
     - ``make views`` (``scripts/check_views.py``)
     - a stand-in set in ``make test-checks`` (views missing or empty, an SDC that sources a file, an M7 obstruction in a band, clock tree delays out of order, a clock arrival file missing, one with an unreadable line and a missing clock, and one above its view's tree and out of order)
   * - the hand-off views in a chip of one instance against the block's own port timing
     - ``make chip-read``
     - a copy of the ``func`` view at SS without the arcs of ``s_axis_tvalid`` (``make chip-read-bad``), and cut reports (``tests/cases/chip_read_cut``)
   * - a 128-net chip bus routed through the M7 bands of the abstract
     - ``make band-route``
     - the abstract with band 7 obstructed (``make band-route-bad``), and a stand-in abstract with band 2 obstructed (``tests/cases/band_stand_in``)

The checks of release 1.3's metal-only ECO (the release digests, the patch derivation, the spare pick, the shape check, the spare check of a metal-ECO'd layout and the monitor of its two-cycle paths) run at commit 10f5029, and ``make test-checks-meco`` still runs the scripts' checks on their small cases.

In run 19, the release run of release 1.7, every check of this table passed on both ECO'd layouts. Each one shown to fail did so again on both: the scan shift copy with swapped inputs on chains 3 and 7, the one-cycle reset on the RTL and on each ECO'd netlist, the chip-level read without the arcs of ``s_axis_tvalid`` and the band route with band 7 obstructed (``runs/19_release.rst``).

Surviving mutants
-----------------

The sign-off draw on the base leaves two mutants that no run catches, with 93.3 % of all mutants caught (28 of 30, and 3 more proved equivalent) and 100 % of the control mutants (20 of 20), in run 17, the release run of commit 1842672, as in every run since release 1.4, and again on release 1.7 in run 19. Neither can change the output streams or the registers for any input at the ports while ``scan_en`` is 0, so both are known misses. Two survivors of earlier draws are now caught: the commit cache entry below, and the register reset's port hold set a cycle late (``imd_reset.sv``, ``~reset_n`` held at 0 in ``u_regs.u_reset``), which the resets run kills with an AXI4-Lite response pending at a short register reset.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - ``imd_lossless.sv`` line 378, the reset value of ``unit_valid`` inverted
     - Equivalent at the ports. The mutant holds ``unit_valid`` high during a core reset and for one cycle after it, which can give one spurious ``sum_valid`` and then one ``decided``. These load ``sums``, ``cand_sad``, ``sum_tag``, ``best_sad``, ``best_mode`` and one entry of ``lmodes``, and clear ``waiting``, which the reset has already cleared. Each of them is written again before it is read. The first unit of each candidate sets its entry of ``sums`` without adding the old value, candidate 0 of each block always loads ``best_sad`` and ``best_mode``, and ``lmodes`` is loaded whole when a job is taken. All units leave reset in the same cycle, and a job reaches the lossless unit only after the 32 input beats of its plane, so no job is taken while the pulses last. In all 11 runs on the mutant the pulses end at most 2 cycles after a release, the first job is taken at least 415 cycles after it (17 releases in the resets run), and every run passes.
   * - ``imd_linebuf.sv`` line 252, ``avail_topright`` reloaded in every cycle
     - Equivalent at the ports. The register only reaches ``fetch_top.topright``, which the control unit takes in the cycle of ``fetch_done``. Its input ``fetch_avail_topright`` comes from the macroblock position in the control unit and the ``WIDTH_MB`` shadow. The position changes only in the ``OFFER`` state and the shadow only in ``DRAIN``, and the control unit stays in ``TOP`` from the cycle in which the line buffer takes a fetch until ``fetch_done``. The input is therefore constant over every fetch, and reloading it gives the value taken with the fetch. Both units leave reset in the same cycle. With ``scan_en`` high the clock gate of the shadow opens, but ``scan_en`` is 0 in functional mode. In all 11 runs on the mutant, 2,702 fetches (525 with the flag set) never saw the input change during a fetch, and the register held the value of the take at every ``fetch_done``.
   * - ``imd_bits_commit.sv`` line 601, plane 1, context cache entry 43 taking every update
     - Caught by ``knife_window`` in the alternating run. Entry 43 is byte 3 of the last of the six store words that a commit loads for category ``c``, which holds context ``40*c + 43``. For category 3 it is the last level context, and for the others it is context ``2 - c`` of the next category, which the commit must write back unchanged. The mutant also writes every level-prefix update of plane 1 into this entry, so a commit with levels above one leaves a wrong state in it. In the first picture of ``knife_window`` the DC pass of a lossless 16x16 plane-macroblock overwrites the AC coded-block flag, the target's transform rate rises from 935 to 1559, and the lossless option is taken. The testbench reports side beat 14 as ``00fcffff10001340`` where ``0000000010001333`` is expected, and then the coefficient beats of the same plane-macroblock. A copy of the model with the same fault also reverses the 8x8 target of the third picture, through an 8x8 significance context that a 4x4 commit overwrites.

Final revision
--------------

The final revision is verified as the base is, on the sources that ``make REVISION=final final-sources`` builds from the patches of ``eco/``. Its testbench (``eco/tb.patch``) was written from the specification by an author who did not write the RTL patch. It keeps every test of the base, grouped so that the eleven runs fit the sign-off command's limit of twelve, and adds ``final_cases``, ``final_regs`` and ``final_resets``, with ``final_workload`` run beside the base's workload. A run given a list of tests starts each after the first from a fresh pulse of both resets, so each base test runs as it did alone. The runs are listed in the patched ``tb/README.rst``.

.. list-table::
   :header-rows: 1

   * - check
     - result on the final RTL
   * - testbench, 11 runs in Verilator
     - all pass (sign-off ``bench`` 15 of 15 in run 19); ``cycles_per_mb`` 390.0 on ``rate_narrow``, within the goal of 400, ``rate_wide_8x8_cavlc`` 389.9, ``rate_wide_16x16_lossless`` 372.7, ``boundary_cycles`` 371, ``loop_idle_steps`` 1.00
   * - latency, workload run
     - within both limits, with 1,903 cycles at most outside picture boundaries (``rate_8x8``), and 2,341 cycles (``dense_transform``) and 2,206 cycles (``final_workload``) at a boundary (run 19)
   * - coverage
     - 99.2% of lines and 99.0% of branches (sign-off ``coverage``, run 19)
   * - mutants
     - 28 of 30 and 20 of 20 in control; the two survivors are the base's two (``imd_lossless.sv`` line 378 and ``imd_linebuf.sv`` line 252), which the final leaves unchanged and which are shown above to change no output
   * - equivalence, unit by unit and flat
     - equal in 566 s on the RTL of release 1.5 (``make REVISION=final equivalence-rtl``), with both changed-gate copies told apart; not run on releases 1.6 and 1.7, whose finals passed sign-off's ``equiv`` and ``rtl`` in runs 18 and 19
   * - four-state reset
     - passes, and the one-cycle reset fails as it must (``make -f tools/sim.mk xreset XRESET_FILES=build/final/src/tests/xreset/files.f``)
   * - scan shift
     - every chain shifts, and the copy with two chains' inputs swapped fails (``make REVISION=final scan-shift``)
   * - floorplan against the base
     - every macro, signal pin and grid shape as in the base's routed DEF (``make REVISION=final check-floorplan FROZEN=...``); sign-off ``frozen`` passes for pins, pin order and outline

The final bench's ``final_cases`` run first failed on the case ``final_clamps``, in which no transform-coded plane-macroblock carried the clamped QP' 63. The case gained a picture with lossless coding off, and the run passes. The RTL's own unit benches for the changed units are the patch ``eco/unit.patch``, and the assertion in ``imd_qrl`` holds that a slot's scale set is never written while a beat of that slot lies between the quantizer and the end of dequantization.
