Design review
=============

The plan was reviewed against the requirements before design work, by reading it through concrete cases: ordinary operation, limits with errors and mode changes, and budgets. Each fault below has the case that showed it, its severity, the fix now in the specification, and the test or run that covers it. Testbench runs are named by their plusargs (``tb/dvina_imd_tb.sv``), layout runs by their record in ``runs/``. A row whose test has not yet passed says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - The left plane-macroblock is transform-coded and reconstructs a right-column sample as 512 where the original is 515. The next one chooses lossless horizontal DPCM and predicts from 515, while the decoder predicts from 512, so the row comes out 3 high and drifts on.
     - serious
     - The lossless option predicts its edge blocks from the decoder's neighbours (line-buffer row and the chosen left column). Its pass runs after the left plane-macroblock's compare.
     - ``test=alternating`` against the model's streams, and the model's decoder-side check that every lossless plane-macroblock equals its original (``model/tests``)
   * - 2
     - A noisy plane at low QP with all levels above 14 needs about 62 CABAC updates a block, over 1,000 cycles a plane-macroblock at one bin a cycle.
     - serious
     - One coefficient is committed a cycle, with its significance, last, first-level and prefix contexts updated together, bins on other contexts in the same cycle, forwarding for one update a cycle on each context, and a multi-step transition for a prefix's repeated bins.
     - ``test=workload``, which times the 4x4 workload (CABAC, dense levels, lossless chosen) and the slowest contents (noise at 8x8 at QP' 1, planes at 8x8, 8x8 and 16x16, 16x16 with the lossless option chosen, each in both entropy modes) and fails any of them over 400 cycles a macroblock
   * - 3
     - ``coef_ready`` low for 200 cycles while plane-macroblocks keep being admitted, so unsent coefficient words are rewritten.
     - serious
     - The output unit returns coefficient-slot credits to the sequencer, which admits a macroblock only when its slots are free.
     - ``test=backpressure``: ``coef_ready`` low for 2,000 cycles mid-picture, and ``side_ready`` alone
   * - 4
     - The output bank is clock-gated during a stall with ``coef_valid`` high when ``rst_n`` falls. It gets no edge, so ``coef_valid`` stays high through reset.
     - serious
     - Every clock gate's enable is ORed with its unit's reset inside ``imd_clock_gate``.
     - ``test=resets`` (core reset during an output stall), the sign-off gate simulation from random starts, and the four-state reset simulation
   * - 5
     - Picture k at QP 30 with CAVLC is followed by picture k+1 at QP 22 with CABAC. Plane 2 of k's last macroblock is costed with k+1's settings, and k's last commit overwrites k+1's initial contexts.
     - serious
     - The first macroblock of a picture waits until the previous picture is compared and committed. The shadows are then loaded and the contexts initialized.
     - ``test=boundary``, which also prints ``FIGURE boundary_cycles``
   * - 6
     - Counting the planned loop stages with both beats of a block gives 15 cycles from fetch to fetch, against 13.
     - serious
     - The stages are cut again to exactly 13 cycles, with prediction and residual in one cycle and reconstruction into the neighbour register. The loop has eight lanes at every ``LANES``.
     - the latency assertion in ``imd_qrl`` during every bench run, and placed timing of the loop stages at SS (``runs/``)
   * - 7
     - Two facing columns of ``fakeram7_64x256`` in a 70 um output region leave 3.5 um for 2,084 pin escapes, 1,024 read registers and the hold buffers of 1,056 inputs.
     - serious
     - The output region is about 97 um wide with a 30 um channel between the columns.
     - the first placement's congestion map and hold-buffer count in the channel (``runs/``)
   * - 8
     - Block 0 of macroblock (5, 100) needs original row 15 of macroblock (4, 100) for its vertical candidate, 240 plane-macroblocks earlier, and no memory holds it.
     - minor
     - Candidates are costed against the line buffer's reconstructed row above.
     - ``test=rows`` on pictures of two or more macroblock rows, decisions equal to the model's
   * - 9
     - Nine line buffers of 16.72 um with their channels need about 175 um, but the region above the predictor and loop was 130 um.
     - minor
     - The row spans x 108.0 to 284.6 um of the core as four facing pairs and one single (specification, Floorplan).
     - the floorplan check (``scripts/check_floorplan.py``) and the first placement
   * - 10
     - The predictor needs up to 128 cycles a plane-macroblock, more than a 104-cycle loop entry.
     - minor
     - The loop admits a plane-macroblock about every 130 cycles, 390 a macroblock in the worst case.
     - ``test=workload``, ``FIGURE cycles_per_mb`` at most 400 over every timed case. The 4x4 workload alone did not show that the loop at 8x8 and the coefficient slots, not the predictor, set the pace: the slowest contents took up to 440.9 cycles a macroblock until the slot parts, the loop's 16x16 bookings and the estimator's fifo were changed (specification, Pipeline).
   * - 11
     - ``cells = 100000`` in the limits lets synthesis hold up to 150,000 cells against about 50,000 planned.
     - minor
     - No change to the ceiling. The first synthesis count was 242,084 cells, and area passes brought it to 129,766, so the planned size is now about 130,000.
     - ``runs/00_synthesis_size.rst``, and the sign-off check ``size``

Changes after the review
------------------------

Two later decisions changed the plan and were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 12
     - The open-loop cost of a block's modes needs the most probable mode, which depends on the left plane-macroblock's final modes. Those are known only after its compare, about 260 cycles after the right neighbour's candidates must be costed.
     - serious
     - Candidate costing takes the left plane-macroblock's transform-option modes. The bit estimate, which runs after the left compare, uses the final modes.
     - ``test=alternating`` and ``test=rows``, whose left neighbours change option
   * - 13
     - Sharing the front's predictor with the lossless pass, which must wait for the left compare, stalls the front for the lossless pass of an earlier plane-macroblock.
     - minor
     - The lossless pass has prediction lanes of its own.
     - ``test=workload`` with its timed cases, and the first synthesis count

Second review
-------------

A second reading of the plan found four more cases. Each was turned into a test, assertion or timing check and run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 14
     - With transform bypass enabled for the sequence, a decoder treats every macroblock at QP' 0 as lossless. The QP register written as 0 reached the engine unchanged, so transform-coded plane-macroblocks carried QP' 0 in their headers (the new run failed with 26 side beats wrong). In the final drop a slice QP' near 0 with a negative adaptive offset would do the same.
     - serious
     - A QP register of 0 is used as 1 in ``imd_regs``, as the model already did, and the contexts initialize from SliceQPY 0. The specification clamps the final drop's adapted QP' of the transform option to at least 1, so only the lossless option carries QP' 0.
     - ``test=qp_zero``, the ``imd_regs`` unit vectors for QP 0, and the model test ``test_qp_register_zero_is_used_as_one``
   * - 15
     - An input pause, or a sparse plane-macroblock n, lets n's commit end before n+1 of the same plane is costed. If costing read the latest states, the same picture would give different streams with and without stalls.
     - serious
     - None needed. Costing reads a snapshot of the context store, and each commit holds its updated contexts until the next costing in its plane has read, so plane-macroblock n is always costed from the states left by commit n-2. An assertion in ``imd_bits`` now numbers costings and write-backs in each plane and holds that rule.
     - ``test=stalls`` (CABAC knife-edge pictures with pauses of 320 to 700 cycles after each macroblock's last side beat), and the assertion in every run
   * - 16
     - The two clock ports are fed by different routes from the divider. With ``clk`` 60 ps after ``axil_clk``, a register write can race into the shadows on the edge that loads them, while sign-off, which assumed coincident edges, is clean. Tester skew does the same to captures between the domains.
     - serious
     - The integration holds the two ports within 50 ps of each other, in function and on the tester. Both modes time every crossing with 85 ps of setup and 60 ps of hold uncertainty, and scan capture pulses one clock at a time.
     - sign-off ``slack`` in ``func`` and ``scan_shift``, which reads the constraints with the added uncertainty
   * - 17
     - A core reset between a plane-macroblock's header and its mode beat drops the mode beat. A receiver that is not reset takes the next header as the missing modes and stays misaligned, since nothing in the 64-bit beats marks a header.
     - serious
     - ``coef_first`` and ``side_first`` mark beat 0 of each plane-macroblock on both streams. A receiver that sees a first beat while a plane-macroblock is incomplete discards the incomplete one, and the first beat each stream sends after a reset is always a first beat.
     - ``test=resets`` (a core reset with the header taken and the mode beat waiting, checked by a receiver that is not reset), the first-beat checks in every run, the ``imd_out`` unit bench and its assertion

Review of the final drop's plan
-------------------------------

The plan of the final RTL drop was read through cases in the same way before its RTL was written. Its faults were graded medium and low, which this table enters as serious and minor. The runs of the final bench are named as the specification's Delivery plans them, and none of them has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 18
     - Software writes the six map words and four steps for the next picture, and that picture starts after the third write. It is coded with entries 0 to 8 new and 9 to 15 old, and no register shows when the shadows were loaded.
     - serious
     - ``AQ_CTRL.HOLD`` (bit 8) keeps the shadows of ``BASE``, the map and the steps at a picture start while the base's settings load. Software sets ``HOLD``, writes the set and clears ``HOLD``, and the first picture that starts after the clear takes it. ``AQ_LOADS`` (0x06C) counts the picture starts that loaded the set, is cleared by ``rst_n`` and is read like ``MB_COUNT``.
     - The model tests ``test_a_picture_started_under_hold_keeps_the_old_set``, ``test_hold_changes_nothing_but_the_set_a_picture_sees`` and ``test_final_hold_case_keeps_the_set_under_hold`` on ``final_hold`` pass. ``test=final_regs`` on ``final_hold`` passes on the final RTL (``AQ_LOADS`` read 1, 1, 2).
   * - 19
     - A slot whose last 4x4 block is fetched in cycle 0 must fetch its next job's first block in cycle 13 for 208 cycles a job. The plan loaded a slot only once it was empty, after about cycle 17, which costs one 13-cycle step a job (221 cycles), and it gave no window for the 16x16 DC beats.
     - serious
     - A slot's set is taken after its last beat has left dequantization, DC beats included, and at least 3 cycles before the next job's first quantizer beat. That leaves cycles 9 to 14 at back-to-back operation, so no pending set is needed. The base's admission, which the final keeps, takes a slot in cycle 17 at the earliest, also inside the window. An assertion holds that a slot's set never changes under a beat of its own.
     - The assertion in ``imd_qrl``, seen to fire on a copy that loads the sets 8 cycles late, holds in every run of the final bench. ``test=workload,final_workload`` gives ``loop_idle_steps`` 3.61 and ``cycles_per_mb`` 385.
   * - 20
     - No named run resets one domain alone while adapted QP's are in flight, so an ``axil_rst_n`` that cleared the new shadows, or an ``rst_n`` that lost the stored map, would pass every planned run.
     - serious
     - Delivery names ``test=final_resets``: ``axil_rst_n`` alone with offsets in flight and ``AQ_MAP0`` written in the first cycle after the reset, then ``rst_n`` alone with the two loop slots at different ``QP'a``. The case ``final_resets`` holds the expected streams.
     - The model tests ``test_final_resets_case_needs_the_register_reset`` and ``test_a_register_reset_between_pictures_leaves_the_reset_values`` pass. ``test=final_resets`` passes on the final RTL.
   * - 21
     - A 4x4 plane-macroblock without a nonzero level at ``d`` = -32 is costed 13 CAVLC bits of ``mb_qp_delta`` that H.264 does not send, since its ``coded_block_pattern`` is 0.
     - minor
     - None. The base's rule, always costed, keeps the neutral state equal to the base bit for bit. The overcharge is listed under Known limits.
     - ``final_neutral`` against ``two_pictures`` in the model tests, passed
   * - 22
     - At ``d`` = -32 the CABAC estimate counts 1 + 13 bins of ``mb_qp_delta``, where H.264's unary binarization codes 65 context-coded bins (1 + 3 against 2 at +1, 1 + 7 against 13 at -6).
     - minor
     - None. The difference is listed under Known limits.
     - None, a limit of the estimate. ``final_rate_knife`` holds the count as specified (model tests, passed).
   * - 23
     - Stages A1 to A6 add 22 + 6 + 6 + 12 + 44 + 48 = 138 register bits, but the size table gave 142 for ``imd_analysis``.
     - minor
     - The size table gives 138 bits and 170 um2, and its totals follow.
     - Synthesis of the final drop: 138,045 cells and 31,171 registers, 2,126 cells more than the base
   * - 24
     - The paths that grow left out the header sum of ``imd_bits_cost``, which adds a variable count of up to 13 bits from B1 instead of a constant, and bin 0 of the transform option in ``imd_bits_commit``, which now depends on ``d`` not 0.
     - minor
     - B1 registers its counts and ``d`` not 0, so each path gains only a registered operand or a 2:1 select. The plan lists all four growing paths and the worst classes of runs 07 and 08 (+21.2 and +39.6 ps at ``u_bits.u_cost.terms[70]``), none of which the drop lengthens.
     - Sign-off slack of the final drop's layout: +51.9 ps setup at SS in ``func``, non-negative at every corner in both modes
   * - 25
     - After ``axil_rst_n``, ``CTRL.ENABLE`` is 0 and input stalls until software sets it again, and the next picture loads whatever the registers hold when it starts. The plan said that it loads the reset values.
     - minor
     - The reset table of the plan and the interface chapter now say so.
     - ``test_a_register_reset_between_pictures_leaves_the_reset_values`` passes. ``test=final_resets`` passes on the final RTL.
   * - 26
     - At QP' 40 the lossless option's ``mb_qp_delta`` of -40 lies outside -32 to 31, and H.264 wraps it to +24. The CAVLC estimate costs 13 bits where the coder sends 11, and 13 against 3 at QP' 63. The rule comes from the base.
     - minor
     - None. Listed under Known limits.
     - None

Tapeout layouts
---------------

The plan of the spare cells and of the SRAM clock change was reviewed against the specification before the tapeout layouts were built, by a reader who had no part in it. Its findings follow, each with the change that the plan took and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 27
     - A late fix of the unary CABAC bins of ``mb_qp_delta`` needs about 18 sum bits, and a group of the first plan held one XOR and one XNOR, so the fix would have reached ten or more groups, up to about 100 um from ``imd_bits_cost``.
     - serious
     - Each group has two ``FAx1`` full adders beside its XOR and XNOR, and a ``BUFx4`` instead of a ``BUFx2`` (Physical design, Spare cells).
     - ``make check-spares`` counts 256 ``FAx1`` in 128 complete groups on both revisions of run 12. No fix was laid out on the spares.
   * - 28
     - Moving an SRAM's clock pin to the net above its leaf buffer hangs its 25 fF at the end of an unbuffered branch, which slows the other leaves of that net and the SRAM's own edge, and the SRAM's views show no penalty for a slow edge.
     - serious
     - The SRAM keeps its leaf buffer, and the leaf buffer's input moves one level higher instead, so the SRAM skips one stage with a ``BUFx12`` still beside it (Physical design, SRAM clock pins one level higher).
     - The tree hook moved 20 leaves in both revisions of runs 12 and 13 (``runs/12_sram_clock_tree.rst``), and the sign-off command's ``electrical`` and ``clocks`` checks passed on both ECO'd layouts of run 13.
   * - 29
     - The targets could pass without the change working: a skipped pin would keep its thin hold, and the flow's hold repair would then make the target with buffers.
     - serious
     - The hook stops the flow unless all 20 leaves move, and prints the worst SRAM input hold at the fast corner before and after the move, ahead of any repair. The ECO's added cells are counted by the class of endpoint that they serve.
     - Run 12: the worst SRAM input hold at the fast corner rose from -16.1 to +10.8 ps with the move before any repair (base). Run 13: the ECO's cells on SRAM inputs fell from 251 to 26 (base) and 234 to 1 (final). The base's worst SRAM input before the ECO stays 0.5 ps under the target and is listed in ``signoff/pending``.
   * - 30
     - A grid point moved into a channel narrower than a group could not hold it, so sites at the north end of the 3.9 um channels between the line-buffer SRAMs lay about 43 um from the nearest group.
     - serious
     - A group that does not fit its row continues on the rows above and below. The distance is taken to the centre of a group's bounding box, on the routed layout.
     - Run 12: every sampled site within 25.7 um at placement. Run 13: 26.03 and 26.08 um on the ECO'd layouts by ``make check-spares``.
   * - 31
     - Every spare was RVT, and a fix of 14 gates on the header sum of ``imd_bits_cost`` (+80.9 ps at SS in the final) would add some 60 to 80 ps there.
     - minor
     - The spare gates are LVT and the registers stay RVT.
     - None until a fix is laid out on the spares.
   * - 32
     - Spares kept the status PLACED, so every later legalization, the ECO's included, could split a group, and the spare registers were unprotected after the tree.
     - serious
     - The detailed placement's hook makes every spare FIRM, and the spare registers are marked don't-touch once the tree stands. The spare check runs on the handed-over layout in ``make signoff``.
     - ``make check-spares`` passed on the ECO'd layouts of both revisions in run 13, every group complete after the ECO
   * - 33
     - The SRAMs have typical views only, whose setup time at SS may be optimistic, and the move spends about 57 ps of write setup at SS.
     - minor
     - None in the layout. The write setup target of +30 ps at SS leaves room for a setup time 30% over the typical one. The SRAM estimates stay open.
     - Run 13: worst SRAM write setup at SS +172.4 ps (base) and +102.1 ps (final) before the ECO
   * - 34
     - The move leaves the parting point of the SRAM and its launching registers near the root, so most of the derate on the separate branches stays.
     - minor
     - None. Hanging each SRAM leaf on its launching registers' branch depends on each SRAM's logic. It is described as a possible change.
     - ``make sram-clock-paths`` before and after the change (``runs/12_sram_clock_tree.rst``): the line buffers still part from their launching registers near the root
   * - 35
     - A spare register taken by a fix would leave scan unnoticed, since the chain checks pass every ``spare_*`` register.
     - minor
     - A fix that takes a spare register stitches it on metal or lists its logic's faults as untested. The spare check fails once a spare's inputs leave its tie net, and the chain checks fail on a spare register in a chain, so a used spare shows in both until the fix's own record lists it.
     - ``make test-checks`` (a spare in a chain, an untied spare)
   * - 36
     - The hook did not check what it bypassed, so a clock gate or inverter as the leaf's driver would have been skipped or the clock inverted.
     - serious
     - Both the leaf buffer and its driver must be buffers of the tree's list and the leaf must drive the SRAM alone, or the flow stops. The hook runs after the tree builder's own repair of clock nets.
     - The hook's log of run 12 names each moved leaf, its old net and its new one.
   * - 37
     - How the equivalence check and the four-state reset check treat 2,400 unloaded spare gates and 256 spare registers was not stated.
     - minor
     - The checks are run on the layouts with spares, and any setting that they need is written with its reason (Physical design, Spare cells).
     - Run 13: every check of the sign-off command passed on both ECO'd layouts with spares, ``equiv``, ``rtl``, ``structure``, ``gatesim`` and ``lvs`` among them, with no setting for the spares, and so did the four-state reset check on both netlists and CI's layout equivalence.
   * - 38
     - The final adds AXI4-Lite registers on ``axil_clk`` in ``imd_regs`` (315 in all), and a spare register on ``clk`` would move a fix's register into the other clock domain.
     - minor
     - ``flop1`` of the four groups nearest the ``axil_clk`` registers is on ``axil_clk``.
     - ``make check-spares`` on run 12 (spare registers by clock: ``axil_clk`` 4, ``clk`` 252)
   * - 39
     - Figures of the SRAM analysis disagreed: hold of +4.1 ps (sign-off) beside +4.8 ps (the ECO stage's own timing), and the paths said to share the first level and to part after the second.
     - minor
     - The plan takes its figures from the sign-off command's extraction of one run and names the run.
     - Run records of the trial and release runs
   * - 40
     - The final's frozen floorplan is compared with the base's routed layout of the same build, so a change in both would pass.
     - minor
     - The floorplan check of both new layouts is also run against release 1.1's routed base DEF once.
     - ``make check-floorplan FROZEN=`` with release 1.1's routed base DEF passed on both routed layouts of run 12 (20 macros, 604 pins and 559 grid shapes)

Metal-only fix
--------------

The plan of release 1.3's fix, a metal-only ECO of release 1.2's layouts, was reviewed against the specification before the fix was laid out, by a reader who had no part in it and who read only the specification and the plan. Its findings follow, each with the change that the plan took and the test or run that covers it. The fix was laid out and tried on both revisions (run 15, run record "Metal-only fix of release 1.3, trial") and was not released, because release 1.4 lays both revisions out again with the fix in the RTL. Its stage runs at commit 10f5029, and the rows below stand for that commit. Where a row waited for the release run of the fix, it says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 41
     - The fix starts from the layout that ``make`` rebuilds, and the ``[frozen]`` check compares the result with the same rebuild, so a rebuild that differed from the released layout would go unseen.
     - serious
     - ``eco/release_1.2.sha256`` holds the SHA-256 of the hold-ECO'd DEF and netlist of both revisions as released in run 14, and the patch step stops unless the rebuilt files match them byte for byte. Run 14 had rebuilt run 13's DEF byte for byte.
     - ``make test-checks`` shows the digest check passing on a file and failing on the same file changed and on a missing entry. In run 15 both rebuilt layouts matched the digests. Not run in a release run, since the fix was not released.
   * - 42
     - ``[frozen] layers`` is written from the layers that changed, so a stray via on V5 or a jog on M6 would be listed and pass.
     - serious
     - The layers allowed to change are fixed before the run (M1 to M5 and their vias) and the shapes report fails on any other layer. Sign-off's ``[frozen] layers`` names the layers that must stay as at the start, so the configurations name V5 to M9, and sign-off holds M6, M7 and their vias as well. Connections that the patch did not plan are caught by the equivalence of the layout with the patched netlist.
     - Run 15: the shapes report passed on both revisions with M1 to M5 and V1 to V4 changed, and sign-off ``frozen`` (14 of 14, with V5 to M9 held) and ``equiv`` passed on both. The first trial listed the changed layers under ``layers`` and failed ``frozen``, which is how the meaning of the key was found. Not run in a release run, since the fix was not released.
   * - 43
     - The nets that the patch reads or cuts are routed again whole, among them the shadow's QP' nets, which also feed the loop, the context initialization and scan shift paths closed by the hold ECO.
     - serious
     - Only the touched nets are routed again, on M2 to M5, with every other net held as fixed shapes. A touched net that had shapes on M6 or M7 keeps its wires and loses only the branches to its cut pins, and the part of such a branch on or beside M6 stays as a stub, so no M6 shape changes. The timing of every path through a touched net is signed off at every mode and corner with the hold and setup goals, and scan shift runs through every chain of the metal-ECO'd netlist.
     - Run 15: sign-off ``slack`` passed 36 of 36 on both metal-ECO'd layouts with release 1.2's worst figures, and ``make scan-shift`` shifted every chain. Not run in a release run, since the fix was not released.
   * - 44
     - The base's patch feeds the header sum and the lossless rate, and the plan gave no slack budget from the QP' shadow and no attempts in advance.
     - serious
     - The worst setup and hold slack through the cut pins is reported on release 1.2's layout before the fix, and through the patch after it (``make meco-report``). Planned attempts were spares nearer the cut, spare buffers on long patch wires and a spare register holding the patch's output. As one-cycle paths the patch missed setup at SS by 310.3 ps (base) and 161.6 ps (final), which no choice of spares recovers. A spare register needs the RTL to carry it for sign-off's register-by-register proofs, so the paths from the shadow QP' through the patch got two cycles instead, for the same reason that the register would have been allowed (``constraints/func_meco.sdc``, asserted by ``make meco-mcp``), and a spare buffer on each shadow QP' net restored the registers' own paths (Physical design, Metal-only ECO, Timing).
     - Run 15 (``runs/15_meco.rst``): through the patch +959.5 ps of setup at SS and +115.7 ps of hold at FF in the base with sign-off's extraction, +1,023.0 ps and +92.0 ps in the final, and -216.5 ps and -153.0 ps of setup at SS as one-cycle paths; each revision's worst slack is release 1.2's.
   * - 45
     - A cut pin can sit on a gate that unchanged endpoints share, such as the base's inverter of QP' bit 4, which also feeds the CABAC context initialization (``init_product``).
     - serious
     - The derivation cuts every pin that reads a changed bit of the group at once, simulates, and clones each cut gate whose fan-out reaches an endpoint outside the changed ones that then differs. The clone takes the mapped bits and the gate's other inputs, its loads in the cone take the clone's output, and the rest stay on the old gate. This repeats until no other endpoint differs.
     - The base's first cut broke ``u_bits.init_product`` at QP' 49, and the derivation now clones the shared gates. In run 15 the base's patch check passed at 97 endpoints with four gates cloned.
   * - 46
     - The derivation rests on random simulation, names registers by stem, and does not state its samples or show that it finds nothing where nothing changed.
     - minor
     - The seed, the 8 words of 64 patterns and the 4 rounds are fixed in the script. Groups are the register bits of one name that the changed cone reads (6 of the 104 bits of ``u_ctrl.settings``). Registers of the new netlist that the layout removed as unloaded are counted and take random values, so any load they had would show as a change. The changed endpoints and the patch are proved by the sign-off command's equivalence checks.
     - ``make test-checks`` runs the derivation on a small case (``tests/cases/meco_patch``), where it finds the group and the cut, refuses a wrong mapping and stops on a change that no group carries. On release 1.2's own netlist against its layout the derivation found no changed endpoint on either revision (run 15).
   * - 47
     - No formal equivalence of the metal-ECO'd layout with the patched netlist and RTL was named.
     - minor
     - The sign-off configurations take the patched netlist as ``files.synth`` and the patched RTL as the design, so their ``equiv`` and ``rtl`` checks prove the metal-ECO'd layout against both.
     - Run 15: sign-off ``equiv`` and ``rtl`` passed on both metal-ECO'd layouts.
   * - 48
     - Gate-level checks of the metal-ECO'd netlist were not named, and a floating spare input could pass a two-state check.
     - minor
     - The sign-off command's gate-level simulation runs every bench run on the metal-ECO'd netlist from random and all-ones starts, and the own checks run the four-state reset check and scan shift through every chain on it. No fault list is made for the patch gates.
     - Run 15: sign-off ``gatesim`` and the own scan shift and four-state reset checks passed on both metal-ECO'd netlists.
   * - 49
     - The listed QP' values reach only two of the five bit-count classes above QP' 32 (11, 9, 7, 5 and 3 bits), so 49 to 62 went unchecked.
     - minor
     - The model tests sweep every QP' from 0 to 63 in both revisions and entropy modes against counts worked from the Exp-Golomb code, and the equivalence proofs cover every QP' on the netlist and the layout.
     - The sweep is in the model's tests (``model/tests/test_lossless_delta.py``) and passes in CI (``make ci``, step ``model``).
   * - 50
     - Spares are picked one gate at a time and could run out of a kind within reach, and a long wire had no figure.
     - minor
     - The stage counts the free spares of each kind within reach, picks by query and stops with the gate, its kind and the nearest free spare's distance when none is within reach. The spare check reports the spares taken and left by kind.
     - ``make test-checks`` shows the stop on ``tests/cases/meco_far``. Run 15's spare report: 29 spares taken in the base and 28 in the final, none farther than 51.0 um from its target.
   * - 51
     - The router's antenna repair would add diodes, which the goal of no added cell forbids.
     - minor
     - The stage runs no antenna repair. The kit's rules have no antenna limits for the sign-off command to check (``antenna`` is not applicable on every layout of this block), and the patch nets are local wires on M2 to M5.
     - The sign-off verdicts of the metal-ECO'd layouts list ``antenna`` as not applicable.
   * - 52
     - "ECO'd layout" named both the hold-ECO'd layout of release 1.2 and the layout after the fix, and the hand-off targets read the former.
     - minor
     - The layout after the fix is the metal-ECO'd layout, variant ``meco``. At commit 10f5029 it is the hand-off default of every target and release 1.2's layouts are reached with ``HANDOFF_VARIANT=eco``. From release 1.4 the hold-ECO'd layout is the default again.
     - Run 15 built the views of both metal-ECO'd layouts and passed the chip-level read and the band route on them. Not run in a release run, since the fix was not released.
   * - 53
     - On a layout after a fix the spare check only reported, so a half-connected spare would pass.
     - minor
     - With ``--eco`` the check still fails on a taken spare with an unconnected input or an output that drives no input, and on every fault of the free spares.
     - ``make test-checks`` shows it failing on ``tests/cases/spares_bad/untied.def`` with ``--eco``, whose taken spare drives nothing.
   * - 54
     - Software cannot tell release 1.3 silicon from release 1.2 by its registers.
     - minor
     - The ``ID`` register keeps its value, and the integration notes say that both releases read alike.
     - Integration notes, Revisions
   * - 55
     - The plan measured reach from ``imd_bits_cost`` in one place and from a gate's connections in another, quoted slack from release 1.0, and did not say when the final's registers of B1 load.
     - minor
     - Reach is the distance from a patch gate's target point in both places, slack comes from release 1.2's layout, and the plan names ``delta_bits[1]`` and ``delta_bypass[1]``, which have no enable and load in every cycle. ``delta_rate`` is the CABAC rate register beside them, which the fix leaves alone.
     - The plan's sections as they stand

Release 1.4
-----------

The RTL changes of release 1.4 (specification, Release 1.4) were reviewed after they were written and before both revisions were laid out again, by a reader who had no part in them and who read the specification, the interface chapter and the changed RTL. The reader found no deadlock in the slot parts, the loop's phase rule or the reset hold. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 56
     - Planes that alternate between 8x8 and 16x16 from one macroblock to the next keep an 8x8 and a 16x16 job in the loop's two slots throughout, and no timed case had that order. With a younger 16x16 job waiting for an older 8x8 one, such content took about 402 cycles a macroblock.
     - serious
     - A 16x16 main pass beside an older 8x8 job keeps to its slot's phase of the frame, as 4x4 blocks do, and a younger DC pass waits for the older job's 8x8 beats (row 66).
     - ``rate_alternate`` and ``rate_alternate_cavlc`` in ``test=workload``: 374.4 and 373.0 cycles a macroblock in the base, 375.0 and 373.3 in the final (run 17)
   * - 57
     - The first macroblocks of a picture can be taken while the previous picture is still in the engine, so they wait for the picture boundary as well, and a latency bound of 2,000 cycles could not hold for them.
     - serious
     - The interface chapter bounds the latency at 2,000 cycles, and at 3,000 for the first four macroblocks of a picture that follows another.
     - ``test=workload`` times ``dense_transform`` and, in the final, ``final_workload`` across their picture boundary: 2,372 and 2,379 cycles at most
   * - 58
     - "A reset of a single cycle takes effect in full" is false at power-up, when the registers hold unknown values, and no minimum reset length was given.
     - serious
     - The interface chapter limits the one-cycle rule to a running engine and asks for both resets low for at least 8 ``clk`` cycles at power-up.
     - The four-state reset check, swept by hand over ``+reset_cycles``, passes from 7 cycles and fails at 6; ``make -f tools/sim.mk xreset-short`` fails at 1 as it must
   * - 59
     - A single hold flop drove ``s_axis_tready`` on the west edge and ``coef_valid`` and ``side_valid`` on the east edge through a gate, 412 um apart, and became a port register under the port skew limit.
     - minor
     - Each reset has a hold flop for every unit with ports, beside its reset copies.
     - Sign-off ``slack`` and ``clocks`` of the release run on both revisions
   * - 60
     - The cycle budget gave the output unit 16 + 2 cycles a plane-macroblock, while a coefficient beat leaves every four cycles.
     - minor
     - The budget gives 8 + 64 + 4 cycles.
     - Specification, Throughput, as it stands
   * - 61
     - The specification let pictures narrower than about four macroblocks wait, while the interface chapter promised the rate from three.
     - minor
     - Both say three.
     - ``rate_narrow`` (3 x 10) in ``test=workload``: 391.3 cycles a macroblock; scratch runs at width 2 took 510 to 546
   * - 62
     - ``coef_valid`` and ``side_valid`` fall at a core reset without their beats being taken, and a write or read accepted at the edge that first samples ``axil_rst_n`` low is never answered.
     - minor
     - The interface chapter states both exceptions, and that the AXI4-Lite master must be reset with ``axil_rst_n`` or be idle when it falls.
     - The stream monitors of ``test=resets`` skip the reset window. An answer lost to a request accepted at the sampling edge is not tested.
   * - 63
     - Two macroblocks can now share a coefficient slot, one part each, and nothing checked that a part is never overwritten before its beats are sent.
     - minor
     - No RTL assertion was added.
     - ``test=backpressure`` stalls each stream on ``rate_mixed``, whose slot parts are shared, and the streams stay correct; the sharing itself cannot be seen at the ports
   * - 64
     - The eight-beat fifo puts a wider select ahead of the estimator's group registers, in a unit whose header sum is among the tightest paths.
     - minor
     - None unless timing shows it.
     - Sign-off ``slack`` of the release run on both revisions
   * - 65
     - The short-reset windows of the testbench ended at the release, so a hold that fell before the reset had acted was caught only through a lost picture.
     - minor
     - The windows last until the reset has acted, the fourth ``clk`` or second ``axil_clk`` edge after the first low sample.
     - ``test=resets``; a mutant that sets the register reset's hold a cycle late, which survived the sign-off's mutation run, now fails it
   * - 66
     - With planes alternating between 8x8 and 16x16, a younger 16x16 job's DC pass sends a beat every other cycle and books the selection unit two and three cycles on, so it holds the unit at the offset of every 8x8 beat for its 16 beats. The older 8x8 job's last forward beats then waited about 30 cycles, each job took about 265 cycles in the loop, and the content took 401.1 cycles a macroblock.
     - serious
     - The younger DC pass waits in every cycle in which the older job has an 8x8 beat to send. The phase rule of row 56 then held an older 16x16 job back for nothing, so it applies only to a younger one.
     - ``rate_alternate`` in ``test=workload`` (row 56); the worst timed case is ``rate_8x8`` at 391.7 in both revisions (run 17)
   * - 67
     - 16x16 plane-macroblocks that take the lossless option, with CAVLC, in the rows after a picture's first. Dispatch handed a plane-macroblock to the loop and the lossless pass only when both were free, and the pass takes 116 to 153 cycles for a 16x16 plane-macroblock beside a left neighbour, since it searches its four candidates in all sixteen units again and loses tile reads to the loop. Dispatch then waited up to 36 cycles after such a pass, and the final revision took 402.2 cycles a macroblock in those rows. The timed cases were pictures of 8 x 3 macroblocks, a third of them in the faster first row, so they showed at most 382.4.
     - serious
     - The lossless pass holds one waiting job, so dispatch waits for it only when a second job is already waiting. Each rate case is also timed over the rows after its picture's first, and two pictures of 30 x 5 macroblocks of that content are timed in both entropy modes.
     - ``rate_rows_16x16`` and ``rate_rows_16x16_cavlc`` in ``test=workload``: 354.1 and 354.3 cycles a macroblock in both revisions (run 19)
   * - 68
     - 16x16 full-range noise with the lossless option chosen and CABAC, in the rows after the first of a picture 120 or more macroblocks wide. One grant a cycle served all three tile buffers, in the order loop, input write, lossless pass, front, so the lossless pass's reads of one plane refused the front's prediction reads of another. With the lossless pass's waiting job of row 67, the pass starts a job as soon as the one before ends, while the front predicts the next plane-macroblock. The front then set the pace at about 134 cycles a plane-macroblock, and the final revision took 401.5 cycles a macroblock over the rows after the first of a 120 x 3 picture and 402.0 at 240 wide. The timed rows were 8 and 30 macroblocks long, and a row's mean grows with its length, so the bench showed at most 392.5.
     - serious
     - Each plane's tile buffer has an arbiter of its own, in the same order, and each reader its own read data, so readers of different planes read in the same cycle. The rate contents are timed again in both entropy modes in pictures of 120 x 2 macroblocks, whose second row stands for a row of a 4K picture.
     - the ten ``rate_wide_`` cases in ``test=workload``: ``rate_wide_16x16_lossless`` takes 372.7 cycles a macroblock in both revisions, where the RTL of release 1.6 took 401.9 in the final, and the slowest, ``rate_wide_8x8_cavlc``, 389.9 (run 19); the input unit's bench checks each plane's grants and that readers of two planes are granted in one cycle, and fails on a copy in which any lossless request refuses the front
