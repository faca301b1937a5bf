Release run of release 1.6
==========================

Run 18 built both revisions from the RTL of release 1.6 (specification, Release 1.6) on a clean clone of commit 1d9b386 in the project's folder, with ``build/`` linked to an empty folder under ``/var/cache``, an empty ``HOME``, ``SIGNOFF_JOBS=6`` and ``--record``: synthesis, floorplan, placement, clock trees, routing, the sign-off command's extraction, the hold ECO, the final report and GDS, then the whole sign-off run of each ECO'd layout with its ECO configuration and every own script. Later commits change the RTL proof's budget and threads (``tools/``), documents and run records only.

It was not one ``make signoff``. To save time the revisions' targets ran as separate make calls: ``make REVISION=base signoff-revision``, then, once the base's routed layout existed, ``make REVISION=final`` of the final's ECO'd GDS beside the base's whole sign-off run. A clean-clone CI rehearsal started beside both ran the machine out of memory, and the kernel ended the base's whole sign-off run during its mutation check; the base's own scripts went on and ran to their end. The final's whole sign-off run and its own scripts then ran alone (``make REVISION=final signoff-revision``), and after them the base's whole sign-off run again, alone (``signoff run signoff/dvina_imd_eco.toml -j 6 --record``), on the same ECO'd layout. Two of the base's own scripts, the labelled picture and the spare check's picture, first failed because the clone's Python lacked Pillow from ``requirements-layout.txt``; they passed when run again after its install (``make image-final`` and ``make check-spares``).

.. list-table:: Timeline on this machine (15 cores, 47 GB), from the logs
   :header-rows: 1

   * - step
     - base
     - final
   * - synthesis to the routed GDS, sign-off extraction of the routed layout, ECO stage, final report and GDS
     - 28 min
     - 31 min, beside the base's extraction and whole run
   * - whole sign-off run of the ECO'd layout
     - 1 h 52 min, alone
     - 1 h 52 min, alone
   * - own scripts
     - about 15 min, beside the CI rehearsal
     - 10 min

Verdicts
--------

::

    SIGNOFF PASS dvina_imd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed, since the clone stood beside the project's lock folder, ``frozen`` passed 6 of 6 on each against the routed layout before the ECO, ``slack`` 36 of 36, ``goals`` 7 of 7, and ``record`` wrote the figures of both ECO configurations to ``runs/signoff.csv``. The checks and slack are in ``runs/18_signoff_tables.rst``.

The timed content
-----------------

The workload run times twelve cases (thirteen in the final, with ``final_workload``), and ``dense_transform`` for latency only. Each rate figure is now the worse of two means over the case's picture: from its third macroblock to its last, and from the first macroblock of its second row to its last. The new cases ``rate_rows_16x16`` and ``rate_rows_16x16_cavlc`` are pictures of 30 x 5 macroblocks of 16x16 plane-macroblocks, each plane flat or a value with noise of plus or minus 8, lossless option chosen in most at QP' 40 and LAMBDA 0. On the RTL of release 1.5, in the simulator, ``rate_rows_16x16_cavlc`` took 402.2 cycles a macroblock over the rows after the first in the final and 398.0 in the base, and ``rate_rows_16x16`` 391.0 and 382.5. Lines of the sign-off bench, final:

::

    FIGURE cycles_per_mb 392.5
    FIGURE two_mb_cycles 826
    FIGURE latency_cycles 1952
    FIGURE boundary_latency_cycles 2378

.. list-table:: Timed cases, sign-off bench: cycles a macroblock, span over two macroblocks and latency in cycles
   :header-rows: 1

   * - case
     - base
     - final
   * - ``workload``
     - 342.1, 693, 1,741
     - 342.1, 693, 1,757
   * - ``rate_8x8``
     - 392.5, 781, 1,946
     - 392.5, 781, 1,952
   * - ``rate_8x8_cavlc``
     - 392.2, 782, 1,912
     - 392.2, 782, 1,918
   * - ``rate_mixed``
     - 379.8, 766, 1,872
     - 380.4, 771, 1,878
   * - ``rate_mixed_cavlc``
     - 374.8, 762, 1,799
     - 376.2, 768, 1,809
   * - ``rate_alternate``
     - 375.3, 775, 1,856
     - 375.4, 775, 1,867
   * - ``rate_alternate_cavlc``
     - 371.3, 776, 1,774
     - 371.4, 776, 1,776
   * - ``rate_16x16_lossless``
     - 370.5, 790, 1,784
     - 379.8, 814, 1,788
   * - ``rate_16x16_lossless_cavlc``
     - 373.4, 799, 1,709
     - 380.2, 803, 1,717
   * - ``rate_rows_16x16``
     - 380.1, 812, 1,751
     - 391.6, 826, 1,762
   * - ``rate_rows_16x16_cavlc``
     - 377.6, 792, 1,705
     - 388.3, 799, 1,713
   * - ``rate_narrow``
     - 391.3, 782, 1,941
     - 391.3, 782, 1,947
   * - ``final_workload``
     - not in the base's bench
     - 344.4, 693, 1,747 (2,254 at its picture boundary)
   * - ``dense_transform``, latency only
     - 1,752 (2,372 at its picture boundary)
     - 1,755 (2,378 at its picture boundary)

``boundary_cycles`` is 358 in the base and 354 in the final, and ``loop_idle_steps`` 1.45 in the final.

Scratch contents in the simulator
---------------------------------

Beside the run, the RTL of both revisions ran scratch contents in the simulator at the bench's ports, with a copy of each testbench that adds a measuring test; neither the contents nor the copies are committed. The pictures are 120 x 5 macroblocks unless named: 16x16 content as ``rate_rows_16x16`` in both entropy modes, full-range noise at 16x16 with the lossless option (CAVLC), noise at 8x8 in both modes, the 4x4 workload, planes at 8x8, 8x8 and 16x16 (CAVLC at 60 and 120 wide, CABAC), planes alternating in size (CAVLC), planes whose block size is drawn at random for each plane-macroblock (4x4, 8x8 or 16x16, QP' 6, TH1 30000, TH2 2000, two seeds each, 60 and 120 wide, both modes), two 20 x 4 pictures back to back of 8x8 noise and of mixed planes, and twelve one-macroblock pictures back to back of three contents, sent once with the bench's wait for each picture's first side beat and once without it.

.. list-table:: Worst figures of the scratch contents at LANES = 16
   :header-rows: 1

   * - figure
     - base
     - final
   * - cycles a macroblock over the rows after the first
     - 390.6 (8x8 noise)
     - 394.6 (noise at 16x16, lossless, CAVLC); 394.3 on ``rate_rows_16x16``'s content with CABAC
   * - longest interval between consecutive first coefficient beats
     - 503 (random sizes)
     - 507 (random sizes)
   * - longest span over two macroblocks
     - 885 (random sizes, CAVLC, 60 wide)
     - 903 (random sizes, CAVLC, 60 wide)
   * - input's wait for a picture's fifth macroblock
     - 572 to 666; 1,134 after a picture boundary
     - 578 to 677; 1,140 after a picture boundary
   * - one-macroblock pictures back to back, first beat to last coefficient beat
     - 2,052, 3,088 and 4,124 for the second to fourth, then 4,601
     - 2,068, 3,106 and 4,148, then 4,625

At LANES = 8 the 16x16 lossless content with CAVLC took 592.4 cycles a macroblock over the rows after the first in both revisions, the same content with CABAC 587.7, the 4x4 workload 535.8 and random sizes up to 491.2 (final).

Layouts
-------

.. list-table:: Release 1.5 (run 17) against release 1.6 (run 18), sign-off figures
   :header-rows: 1

   * - figure
     - base 1.5
     - base 1.6
     - final 1.5
     - final 1.6
   * - synthesized cells (synthesis report)
     - 133,027
     - 137,043
     - 138,523
     - 138,593
   * - placed cells
     - 153,734
     - 158,939
     - 158,845
     - 159,812
   * - standard-cell area (um2)
     - 24,200
     - 24,777
     - 24,865
     - 25,145
   * - utilization (floorplan check)
     - 51.6%
     - 52.3%
     - 52.4%
     - 52.7%
   * - SLVT share
     - 5.3%
     - 7.5%
     - 7.5%
     - 7.5%
   * - setup, ``func``, SS / TT / FF (ps)
     - +46.0 / +307.3 / +374.5
     - +34.9 / +276.5 / +356.5
     - +40.5 / +335.5 / +410.3
     - +54.5 / +266.9 / +368.9
   * - hold, ``func`` and ``scan_shift``, SS / TT / FF (ps)
     - +35.6 / +26.8 / +17.3
     - +31.7 / +26.6 / +16.0
     - +35.1 / +24.3 / +17.4
     - +37.9 / +25.4 / +17.4
   * - hold ECO: cells added, resized, nets routed again
     - 2,113, 556, 4,792
     - 2,487, 735, 5,153
     - 2,279, 583, 5,276
     - 2,243, 840, 4,929
   * - power at the workload, TT (mW)
     - 141.6
     - 141.4
     - 141.9
     - 140.4
   * - static drop, worst rail
     - 1.90%
     - 1.91%
     - 1.90%
     - 1.90%
   * - coverage, lines / branches
     - 99.2% / 99.1%
     - 99.2% / 99.1%
     - 99.2% / 99.1%
     - 99.2% / 99.0%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30 / 20 of 20
   * - port skew (sign-off ``clocks``)
     - 27.5 ps
     - 27.0 ps
     - 27.7 ps
     - 34.6 ps

Synthesized cells are the count of the synthesis report; the final's sign-off run counts 138,573. Placed cells are the instances of the ECO'd netlist, the 20 SRAMs included. The lossless pass's waiting entry adds about 600 registers (32,050 in the final against 31,446 in release 1.5). Before the ECO the ECO stage's own timing with sign-off's extraction read setup +34.2 ps at SS and hold +8.7 ps at FF in the base, and +54.2 and +7.8 ps in the final. The ECO repaired no setup endpoint in either, with 1,678 and 1,324 of its cells on scan inputs, 782 and 836 on register data and 18 and 20 on SRAM inputs (``make eco-endpoints``). The worst SRAM input before the ECO held +11.6 ps at FF in the base (``u_linebuf.u_row_1_2.u_macro/wd_in[13]``) and +17.4 ps in the final (``u_linebuf.u_row_2_0.u_macro/wd_in[33]``), over the plan's +10 ps. The worst setup paths at SS are in the loop, the final's worst ending at ``u_qrl.q1_upper[4][17]`` with +54.2 ps in the path table. The picture ``runs/18_floorplan.png`` shows the base's placed density, ``runs/18_routed.png`` its signal wires and ``runs/18_spares.png`` its spare groups.

Own checks
----------

Every own script passed on the final's ECO'd layout and every failing copy failed there. On the base every one passed but the chip-level read:

* Floorplan check: outline, bands and chains met, 52.3% and 52.7% utilization; the final against the base's floorplan compared 20 macros, 604 pins and 559 grid shapes.
* Scan shift through every chain: chains 0 to 14 hold 2,052 to 2,053 flip-flops in the base and 2,091 to 2,092 in the final, chain 15 149 and 316; the copy with chains 3 and 7 swapped failed on 2 of 16 chains in each.
* Four-state reset check on the RTL and on each ECO'd netlist passed, and the one-cycle reset failed on each netlist.
* Clock report at SS: ``clk`` registers 300.1 to 342.6 ps (mean 317.8, spread 42.5) in the base and 304.6 to 363.1 ps (mean 327.1, spread 58.5) in the final; port registers 308.2 to 332.4 and 313.4 to 337.2 ps.
* Spare check: 128 complete groups in each, 1.52% and 1.50% of the standard-cell area, every site within 26.16 and 26.06 um of a group.
* Views checked. The chip-level read passed on the final, its largest input difference +16.3 ps (``side_ready`` hold at SS) and outputs down to -33.0 ps (``s_axil_bvalid`` setup at SS), within the lower bounds of -61.1 ps at SS and -45.4 ps at FF. It failed on the base: five AXI4-Lite address inputs (``s_axil_awaddr[3]`` and ``[6]`` to ``[9]``) read 26.7 to 27.2 ps less setup slack at SS at the chip than in the block, outside the tolerance of 25 ps. At ``s_axil_awaddr[3]`` the view's setup arc is 164.0 ps, where the block's own path from the port to ``u_regs.th1_reg[10]`` gives 133.3 ps (409.8 ps of data path through eight cells, 24.7 ps of setup, the capture clock 299.0 ps later); the chip's launch reference, 3.9 ps earlier, gives part of it back. The error is on the safe side, since the chip sees less slack than there is, and these inputs keep over 590 ps at the chip, but the check fails, and the cause inside the timing model was not traced. Outputs reach -36.2 ps (``scan_out[15]`` hold at SS), within -59.1 ps. The copy without the arcs of ``s_axis_tvalid`` failed on both.
* Band route: 128 nets, no violation, 26,680.3 um of M7 over each block; with band 7 obstructed the router reported 9 shorts on each.

CI rehearsal
------------

A clean clone of commit 1d9b386 with an empty ``HOME`` ran ``.ci/run`` beside the layouts and whole runs above. Every step passed but the unit-by-unit RTL proof, which spent its budget of 2,400 s on the loop's unit (2,339 s) on the loaded machine and left the later units unchecked. That step, run again alone in the same clone beside the final's whole run (``make ci-equivalence-rtl``), passed in 2,321 s, 2,165 s of them on the loop's unit; the other units took 5 to 54 s each, and both changed-gate copies were told apart. Commit 43515a7 raises the budget to 4,800 s and commit 68b721a gives the proof twelve threads; with both, the step passed in 1,053 s beside the base's second whole run, 922 s of them on the loop's unit. The whole CI was not run again after those commits.

Not run or not checked
----------------------

* The timed cases ran at the bench's default seed; the scratch contents ran in the simulator only and are not part of the bench.
* ``make band-tracks`` and ``make signoff-routed`` were not run, and the chip-level read read SS and FF only.
* The base's own scripts ran once, before its second whole sign-off run, on the same ECO'd layout.
