Release run of release 1.7
==========================

Run 19 built both revisions from the RTL of release 1.7 (specification, Release 1.7) on a clean clone of the project in its folder, with ``build/`` linked to an empty folder under ``/var/cache`` and ``--record``: synthesis, floorplan, placement, clock trees, routing, the sign-off command's extraction, the hold ECO, the final report and GDS, then the whole sign-off run of each ECO'd layout with its ECO configuration and every own script. The layouts were built at commit eb8de0f, and the clone was brought to commit 624330b, which adds the ``rate_wide_`` cases and the testbench that times them, before the whole sign-off runs; the two commits have the same RTL, constraints and layout scripts. ``HOME`` was the machine's, not an empty folder.

It was not one ``make signoff``. The revisions' targets ran as separate make calls, side by side: ``make REVISION=base eco``, ``make REVISION=final finish`` once the base's pins existed and ``make REVISION=final eco`` once the base's routed layout existed, then ``make REVISION=base signoff-revision SIGNOFF_JOBS=4`` and ``make REVISION=final signoff-revision SIGNOFF_JOBS=4`` together. A first start of the final's layout beside the base's ran the base's global placement a second time in the same folder (the final's make takes the base's pins from it), so both layouts were stopped, the base's placement results removed, and the base laid out again from its floorplan alone. The two whole sign-off runs together ran the machine out of memory eleven minutes in, and the kernel ended the base's whole run; the base's own scripts went on and ran to their end. The final's whole run and own scripts went on alone, paused for four minutes while memory was short, and the base's whole run then ran again alone (``signoff run signoff/dvina_imd_eco.toml -j 7 --record``) on the same ECO'd layout.

.. list-table:: Timeline on this machine (15 cores, 47 GB), from the logs
   :header-rows: 1

   * - step
     - base
     - final
   * - synthesis to the routed GDS, sign-off extraction of the routed layout, ECO stage, final report and GDS
     - 35 min, placement to the ECO'd GDS after the restart
     - 34 min from its floorplan, beside the base's layout, after its synthesis in the first start
   * - whole sign-off run of the ECO'd layout
     - 2 h 1 min, of which 7 min paused, alone
     - 2 h 57 min, beside the base's first start and own scripts
   * - own scripts
     - 8 min, beside the final's whole run
     - 12 min

Verdicts
--------

::

    SIGNOFF PASS dvina_imd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed, since the clone stood beside the project's lock folder, ``frozen`` passed 6 of 6 on each against the routed layout before the ECO, ``slack`` 36 of 36, ``goals`` 7 of 7 on each, and ``record`` wrote the figures of both ECO configurations to ``runs/signoff.csv``. The checks and slack are in ``runs/19_signoff_tables.rst``.

The timed content
-----------------

The workload run times 22 cases (23 in the final, with ``final_workload``), and ``dense_transform`` for latency only. Each rate figure is the worse of two means over the case's picture: from its third macroblock to its last, and from the first macroblock of its second row to its last. The ten new ``rate_wide_`` cases are the contents and settings of ``rate_8x8``, ``rate_mixed``, ``rate_alternate``, ``rate_16x16_lossless`` and ``rate_rows_16x16`` in both entropy modes in pictures of 120 x 2 macroblocks. On the RTL of release 1.6 (commit 1895143), in the simulator, ``rate_wide_16x16_lossless`` took 401.9 cycles a macroblock over the second row in the final and 384.4 in the base, so the goal of 400 fails there; on release 1.7's RTL it takes 372.7 in both. Lines of the sign-off bench, final:

::

    FIGURE cycles_per_mb 390.0
    FIGURE two_mb_cycles 784
    FIGURE latency_cycles 1903
    FIGURE boundary_latency_cycles 2341

.. list-table:: Timed cases, sign-off bench: cycles a macroblock, span over two macroblocks and latency in cycles
   :header-rows: 1

   * - case
     - base
     - final
   * - ``workload``
     - 330.7, 664, 1,721
     - 330.7, 664, 1,737
   * - ``rate_8x8``
     - 388.2, 784, 1,897
     - 388.2, 784, 1,903
   * - ``rate_8x8_cavlc``
     - 388.4, 783, 1,875
     - 388.4, 783, 1,881
   * - ``rate_mixed``
     - 374.0, 753, 1,841
     - 374.0, 753, 1,847
   * - ``rate_mixed_cavlc``
     - 381.9, 765, 1,810
     - 381.9, 765, 1,816
   * - ``rate_alternate``
     - 373.1, 765, 1,846
     - 373.1, 765, 1,845
   * - ``rate_alternate_cavlc``
     - 368.0, 745, 1,773
     - 368.0, 745, 1,777
   * - ``rate_16x16_lossless``
     - 365.9, 750, 1,793
     - 365.9, 750, 1,799
   * - ``rate_16x16_lossless_cavlc``
     - 342.7, 728, 1,633
     - 342.7, 728, 1,639
   * - ``rate_rows_16x16``
     - 354.1, 737, 1,755
     - 354.1, 737, 1,761
   * - ``rate_rows_16x16_cavlc``
     - 354.3, 731, 1,617
     - 354.3, 731, 1,623
   * - ``rate_narrow``
     - 390.0, 784, 1,897
     - 390.0, 784, 1,903
   * - ``rate_wide_8x8``
     - 389.8, 784, 1,897
     - 389.8, 784, 1,903
   * - ``rate_wide_8x8_cavlc``
     - 389.9, 783, 1,875
     - 389.9, 783, 1,881
   * - ``rate_wide_mixed``
     - 374.0, 753, 1,841
     - 374.0, 753, 1,847
   * - ``rate_wide_mixed_cavlc``
     - 382.0, 765, 1,810
     - 382.0, 765, 1,816
   * - ``rate_wide_alternate``
     - 374.9, 769, 1,855
     - 374.9, 769, 1,857
   * - ``rate_wide_alternate_cavlc``
     - 370.3, 745, 1,777
     - 370.3, 745, 1,780
   * - ``rate_wide_16x16_lossless``
     - 372.7, 753, 1,793
     - 372.7, 753, 1,799
   * - ``rate_wide_16x16_lossless_cavlc``
     - 357.9, 728, 1,633
     - 357.9, 728, 1,639
   * - ``rate_wide_rows_16x16``
     - 355.4, 744, 1,728
     - 355.4, 744, 1,734
   * - ``rate_wide_rows_16x16_cavlc``
     - 357.8, 720, 1,611
     - 357.8, 720, 1,617
   * - ``final_workload``
     - not in the base's bench
     - 330.7, 668, 1,727 (2,206 at its picture boundary)
   * - ``dense_transform``, latency only
     - 1,730 (2,335 at its picture boundary)
     - 1,733 (2,341 at its picture boundary)

``boundary_cycles`` is 375 in the base and 371 in the final, and ``loop_idle_steps`` 1.00 in the final. Every rate figure is the same in both revisions, case by case.

Scratch contents in the simulator
---------------------------------

Beside the run, the RTL of both revisions ran scratch contents in the simulator at the bench's ports, with a copy of each testbench that adds a measuring test; neither the contents nor the copies are committed. The pictures are 120 x 5 macroblocks unless named: 16x16 content as ``rate_rows_16x16`` in both entropy modes, full-range noise at 16x16 with the lossless option (CAVLC), flat 16x16 planes with the lossless option enabled and not (120 x 3, CAVLC), noise at 8x8 in both modes, the 4x4 workload, planes at 8x8, 8x8 and 16x16 (CAVLC at 60 and 120 wide, CABAC), planes alternating in size (CAVLC), planes whose block size is drawn at random for each plane-macroblock (4x4, 8x8 or 16x16 at TH1 30000 and TH2 2000: at QP' 6, two seeds each, 60 and 120 wide, both modes; and with the lossless option at QP' 20 and LAMBDA 0, 120 x 3, two seeds with CAVLC and one with CABAC), two 20 x 4 pictures back to back of 8x8 noise and of mixed planes, and twelve one-macroblock pictures back to back of three contents, sent once with the bench's wait for each picture's first side beat and once without it. Five contents ran in pictures of 240 x 2 as well: 16x16 lossless noise in both modes, 8x8 noise in both modes and mixed planes with CAVLC.

.. list-table:: Worst figures of the scratch contents at LANES = 16
   :header-rows: 1

   * - figure
     - base
     - final
   * - cycles a macroblock over the rows after the first
     - 389.9 (8x8 noise)
     - 389.9 (8x8 noise, 120 and 240 wide)
   * - rows of 240 against rows of 120
     - not run
     - within 0.6 cycles a macroblock on all five contents (16x16 lossless noise with CABAC 372.8 against 372.6)
   * - longest interval between consecutive first coefficient beats
     - 488 (random sizes, lossless, CAVLC)
     - 488 (random sizes, lossless, CAVLC)
   * - longest span over two macroblocks
     - 892 (random sizes, CABAC, 120 wide)
     - 892 (random sizes, CABAC, 120 wide)
   * - input's wait for a picture's fifth macroblock
     - 560 to 691; 1,162 after a picture boundary
     - 566 to 697; 1,168 after a picture boundary
   * - one-macroblock pictures back to back, first beat to last coefficient beat
     - 2,042, 3,070 and 4,097 for the second to fourth, then 4,568
     - 2,063, 3,091 and 4,131, then 4,620

A probe in a copy of the base's testbench timed the lossless pass on the 16x16 contents from its start of a job to its result: 103 to 147 cycles, 118.1 on average, over 5,355 plane-macroblocks beside a left neighbour, against 81 to 156 and 120.3 on the RTL of release 1.6. At LANES = 8 the 16x16 contents took 565.4 to 565.9 cycles a macroblock over the rows after the first in both revisions, where release 1.6 took up to 592.4 (flat planes with the lossless option disabled 565.9), the 4x4 workload 533.6, 8x8 noise 449.5, mixed planes 453.5 and random sizes up to 481.7.

Layouts
-------

.. list-table:: Release 1.6 (run 18) against release 1.7 (run 19), sign-off figures
   :header-rows: 1

   * - figure
     - base 1.6
     - base 1.7
     - final 1.6
     - final 1.7
   * - synthesized cells (synthesis report)
     - 137,043
     - 137,884
     - 138,593
     - 139,259
   * - placed cells
     - 158,939
     - 156,481
     - 159,812
     - 158,773
   * - standard-cell area (um2)
     - 24,777
     - 24,582
     - 25,145
     - 25,014
   * - utilization (floorplan check)
     - 52.3%
     - 52.0%
     - 52.7%
     - 52.5%
   * - SLVT share
     - 7.5%
     - 6.4%
     - 7.5%
     - 8.1%
   * - setup, ``func``, SS / TT / FF (ps)
     - +34.9 / +276.5 / +356.5
     - +32.9 / +235.7 / +344.4
     - +54.5 / +266.9 / +368.9
     - +35.2 / +241.8 / +349.6
   * - hold, ``func`` and ``scan_shift``, SS / TT / FF (ps)
     - +31.7 / +26.6 / +16.0
     - +26.4 / +25.6 / +17.1
     - +37.9 / +25.4 / +17.4
     - +37.6 / +25.5 / +17.5
   * - hold ECO: cells added, resized, nets routed again
     - 2,487, 735, 5,153
     - 1,787, 360, 3,755
     - 2,243, 840, 4,929
     - 1,753, 300, 3,657
   * - power at the workload, TT (mW)
     - 141.4
     - 141.1
     - 140.4
     - 140.8
   * - static drop, worst rail
     - 1.91%
     - 1.91%
     - 1.90%
     - 1.90%
   * - coverage, lines / branches
     - 99.2% / 99.1%
     - 99.2% / 99.1%
     - 99.2% / 99.0%
     - 99.2% / 99.0%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - port skew (sign-off ``clocks``)
     - 27.0 ps
     - 25.3 ps
     - 34.6 ps
     - 28.0 ps

Synthesized cells are the count of the synthesis report; the final's sign-off run counts 139,239. Placed cells are the instances of the ECO'd netlist, the 20 SRAMs included. The plane-by-plane arbiter and the three readers' data add about 840 cells to the base's synthesis (137,884 against 137,043) and 8 registers. Before the ECO the ECO stage's own timing with sign-off's extraction read setup +17.4 ps at SS and hold +5.5 ps at FF in the base, and +33.1 and +9.4 ps in the final. The ECO's setup step, below its target of +30 ps, first repaired 16 endpoints in the base's loop by 15 threshold-voltage swaps, to +35.1 ps in its own timing, and 4 in the final's by 7 resized cells, to +35.0 ps; then it repaired hold, with 1,290 and 1,408 of its cells on scan inputs, 448 and 287 on register data and 31 and 28 on SRAM inputs (``make eco-endpoints``). The worst SRAM input before the ECO held +16.0 ps at FF in the base (``u_linebuf.u_row_1_0.u_macro/wd_in[20]``) and +15.0 ps in the final (``u_linebuf.u_row_1_1.u_macro/wd_in[14]``), over the plan's +10 ps. In the path tables of the ECO'd layouts the worst setup path at SS runs from an input port to ``u_in.ready`` at +31.7 ps in the base and ends at ``u_qrl.q1_upper[5][17]`` at +35.0 ps in the final, and the worst hold at FF on scan inputs, +17.1 and +17.5 ps. The picture ``runs/19_floorplan.png`` shows the base's placed density, ``runs/19_routed.png`` its signal wires and ``runs/19_spares.png`` its spare groups.

Own checks
----------

Every own script passed on both ECO'd layouts and every failing copy failed there:

* Floorplan check: outline, bands and chains met, 52.0% and 52.5% utilization; the final against the base's floorplan compared 20 macros, 604 pins and 559 grid shapes.
* Scan shift through every chain: chains 0 to 14 hold 2,053 to 2,054 flip-flops in the base and 2,091 to 2,092 in the final, chain 15 149 and 316; the copy with chains 3 and 7 swapped failed on 2 of 16 chains in each.
* Four-state reset check on the RTL and on each ECO'd netlist passed, and the one-cycle reset failed on each netlist.
* Clock report at SS: ``clk`` registers 305.1 to 356.2 ps (mean 325.8, spread 51.0) in the base and 297.0 to 347.3 ps (mean 317.7, spread 50.3) in the final; port registers 309.5 to 335.0 and 303.1 to 331.6 ps.
* Spare check: 128 complete groups in each, 1.53% and 1.51% of the standard-cell area, every site within 26.06 and 26.00 um of a group.
* Views checked, and the chip-level read passed on both, in both modes. Every input lies within the tolerance of 25 ps, the largest +12.9 ps in the base and +16.4 ps in the final (``side_ready`` hold at SS); outputs reach -31.9 ps in the base (``s_axil_arready`` and ``scan_out[15]`` setup at SS) and -30.1 ps in the final (``s_axil_wready``), within the lower bounds of -60.4 and -59.5 ps at SS and -45.5 and -44.8 ps at FF. The copy without the arcs of ``s_axis_tvalid`` failed on both.
* Band route: 128 nets, no violation, 26,680.3 um of M7 over each block; with band 7 obstructed the router reported 9 shorts on each.
* Clock insertion with sign-off's parasitics (``make clock-insertion``): in the base ``clk`` registers 324.6 ps mean at SS (spread 48.2) and 191.7 ps at FF, in the final ``clk`` registers 320.2 ps mean at SS (spread 49.2) and 191.0 ps at FF.

CI rehearsal
------------

The whole ``.ci/run`` was not rehearsed on a clean clone. Its steps ran one at a time in the release clone beside the runs above, with the machine's ``HOME``: the model tests (164 s, in the project's folder, with the new cases), the checks of the own scripts, the four-state reset check, the function step of the base (``make ci-function CI_FUNCTION_JOBS=3``: bench, coverage and mutants, passed in 1,383 s; 28 of 30 mutants and 20 of 20 control mutants caught, the two known survivors), the final's bench (``lock``, ``design`` and ``bench`` of ``signoff/dvina_imd_final.toml``, passed), the unit-by-unit RTL proof (``make ci-equivalence-rtl EQUIV_THREADS=6``, passed in 265 s; the changed-gate copy of ``imd_out`` came out inconclusive and the flat one not equivalent, so neither passed), and the steps of the placed design (layout equivalence, floorplan and the early sign-off run). The CI's own synthesis and global placement were those of the release clone.

Not run or not checked
----------------------

* The timed cases ran at the bench's default seed; the scratch contents ran in the simulator only and are not part of the bench.
* ``make band-tracks`` and ``make signoff-routed`` were not run, and the chip-level read read SS and FF only.
* The base's own scripts ran once, before its second whole sign-off run, on the same ECO'd layout.
* The whole CI was not run as one command on a clean clone with an empty ``HOME``.
