Release run of release 1.5
==========================

Run 17 is ``make signoff SIGNOFF_JOBS=6`` on a clean clone of commit 1842672 in the project's folder, with ``build/`` linked to an empty folder under ``/var/cache``, an empty ``HOME`` and ``--record``, started once in the background as one command. It built both revisions from the RTL of release 1.5 (specification, Release 1.5): synthesis, floorplan, placement, clock trees, routing, the sign-off command's extraction, the hold ECO, the final report and GDS, then the whole sign-off run of each ECO'd layout with its ECO configuration and every own script. ``make signoff`` exited 0. Later commits change documents and run records only.

A first start of the same run, on a clone of commit ea89587, stopped at the base's clock tree stage: timing repair had put a clock inverter (``CKINVDCx20``) on a shift path, and the scan reorder, which then traced chains through buffers and inverters by name only, lost the chain there. Commit 1842672 lets the reorder pass any cell whose signal pins are ``A`` and ``Y`` (Physical design, Scan). Run 17 then started on commit 1842672, was cut off during the base's whole sign-off run when the machine was shut down, and was started again from an empty build folder; the figures here are those of the complete run.

.. list-table:: Timeline on this machine (15 cores, 47 GB), 5 h 10 min in all, from the build folder's file times
   :header-rows: 1

   * - step
     - base
     - final
   * - synthesis to the routed GDS
     - 9.5 min
     - 5.0 min
   * - sign-off extraction of the routed layout, ECO stage, final report and GDS
     - 24 min
     - 21 min
   * - whole sign-off run of the ECO'd layout
     - 120 min
     - 113 min
   * - own scripts
     - 8 min
     - 9 min

Verdicts
--------

::

    SIGNOFF PASS dvina_imd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed, since the clone stood beside the project's lock folder, ``frozen`` passed 6 of 6 on each against the routed layout before the ECO, ``slack`` 36 of 36, ``goals`` 7 of 7, and ``record`` wrote the figures of both ECO configurations to ``runs/signoff.csv``. No row of ``signoff/pending`` remains. The checks and slack are in ``runs/17_signoff_tables.rst``.

The timed content
-----------------

The workload run times ten cases (eleven in the final, with ``final_workload``), and ``dense_transform`` for latency only. Release 1.4 missed the budget on ``rate_alternate``, whose planes alternate between 8x8 and 16x16 from one macroblock to the next. Release 1.5 changes the loop's grants (specification, Reconstruction loop; design review, row 66), and the slowest content is now ``rate_8x8``, where two 8x8 jobs share the loop's 8x8 store. Before the layouts were built, the rule was tried in the simulator on 96 scratch contents with alternating sizes (worst 388.8 cycles a macroblock, where release 1.4 gave up to 400.0) and on 96 scratch contents with random sizes in every plane (worst 392.3). Lines of the sign-off bench, base:

::

    FIGURE cycles_per_mb 391.7
    FIGURE two_mb_cycles 816
    FIGURE latency_cycles 1946
    FIGURE boundary_latency_cycles 2372

.. list-table:: Timed cases, sign-off bench: cycles a macroblock, span over two macroblocks and latency in cycles
   :header-rows: 1

   * - case
     - base
     - final
   * - ``workload``
     - 340.1, 693, 1,741
     - 340.1, 693, 1,757
   * - ``rate_8x8``
     - 391.7, 781, 1,946
     - 391.7, 781, 1,952
   * - ``rate_8x8_cavlc``
     - 391.5, 782, 1,912
     - 391.5, 782, 1,918
   * - ``rate_mixed``
     - 384.4, 773, 1,872
     - 385.0, 773, 1,878
   * - ``rate_mixed_cavlc``
     - 381.6, 774, 1,800
     - 383.0, 774, 1,810
   * - ``rate_alternate``
     - 374.4, 766, 1,863
     - 375.0, 766, 1,874
   * - ``rate_alternate_cavlc``
     - 373.0, 773, 1,767
     - 373.3, 776, 1,782
   * - ``rate_16x16_lossless``
     - 373.5, 774, 1,784
     - 378.3, 788, 1,788
   * - ``rate_16x16_lossless_cavlc``
     - 382.4, 816, 1,709
     - 385.6, 820, 1,717
   * - ``rate_narrow``
     - 391.3, 782, 1,941
     - 391.3, 782, 1,947
   * - ``final_workload``
     - not in the base's bench
     - 341.3, 693, 1,747 (2,254 at its picture boundary)
   * - ``dense_transform``, latency only
     - 1,752 (2,372 at its picture boundary)
     - 1,755 (2,378 at its picture boundary)

``boundary_cycles`` is 358 in the base and 354 in the final, and ``loop_idle_steps`` 1.45 in the final.

Layouts
-------

.. list-table:: Release 1.4 (run 16) against release 1.5 (run 17), sign-off figures
   :header-rows: 1

   * - figure
     - base 1.4
     - base 1.5
     - final 1.4
     - final 1.5
   * - synthesized cells
     - 136,343
     - 133,027
     - 138,442
     - 138,523
   * - placed cells
     - 154,139
     - 153,734
     - 158,549
     - 158,845
   * - standard-cell area (um2)
     - 24,155
     - 24,200
     - 24,883
     - 24,865
   * - utilization (floorplan check)
     - 51.5%
     - 51.6%
     - 52.4%
     - 52.4%
   * - SLVT share
     - 4.7%
     - 5.3%
     - 7.2%
     - 7.5%
   * - setup, ``func``, SS / TT / FF (ps)
     - +35.5 / +273.8 / +378.8
     - +46.0 / +307.3 / +374.5
     - +41.8 / +283.9 / +360.4
     - +40.5 / +335.5 / +410.3
   * - hold, ``func`` and ``scan_shift``, SS / TT / FF (ps)
     - +36.4 / +24.2 / +17.3
     - +35.6 / +26.8 / +17.3
     - +37.4 / +25.5 / +17.7
     - +35.1 / +24.3 / +17.4
   * - hold ECO: cells added, resized, nets routed again
     - 2,046, 511, 4,417
     - 2,113, 556, 4,792
     - 1,987, 403, 4,102
     - 2,279, 583, 5,276
   * - power at the workload, TT (mW)
     - 141.2
     - 141.6
     - 142.3
     - 141.9
   * - static drop, worst rail
     - 1.90%
     - 1.90%
     - 1.90%
     - 1.90%
   * - coverage, lines / branches
     - 99.2% / 99.1%
     - 99.2% / 99.1%
     - 99.2% / 99.0%
     - 99.2% / 99.1%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30, 20 of 20
   * - port skew (sign-off ``clocks``)
     - 27.5 ps
     - 27.5 ps
     - 27.9 ps
     - 27.7 ps

Synthesized cells are the count of the synthesis report; placed cells are the instances of the ECO'd netlist, the 20 SRAMs included. Before the ECO the ECO stage's own timing with sign-off's extraction read setup +46.0 ps at SS and hold +7.3 ps at FF in the base, and +38.6 and +1.5 ps in the final. The ECO repaired no setup endpoint in either and took hold at FF to +17.3 and +17.4 ps, with 1,558 and 1,618 of its cells on scan inputs, 452 and 622 on register data and 4 and 17 on SRAM inputs (``make eco-endpoints``). The worst SRAM input before the ECO held +15.0 ps at FF in the base (``u_linebuf.u_row_2_0.u_macro/wd_in[36]``) and +14.3 ps in the final (``u_in.u_tile_2.u_macro/wd_in[101]``), over the plan's +10 ps. The worst setup paths at SS are in the loop (9 of the ten worst in the base, the worst three ending at ``u_qrl.dq_value`` with 27 and 28 levels of logic), and 9 of the ten worst in the final, the worst ending at ``u_qrl.q1_upper[7][15]`` with +40.0 ps in the path table. The picture ``runs/17_floorplan.png`` shows the base's placed density, ``runs/17_routed.png`` its signal wires and ``runs/17_spares.png`` its spare groups.

Own checks
----------

Every own script passed on both ECO'd layouts, and every failing copy failed:

* Floorplan check: outline, bands and chains met, 51.6% and 52.4% utilization; the final against the base's floorplan compared 20 macros, 604 pins and 559 grid shapes.
* Scan shift through every chain: chains 0 to 14 hold 2,013 to 2,014 flip-flops in the base and 2,052 to 2,053 in the final, chain 15 149 and 316; the copy with chains 3 and 7 swapped failed on 2 of 16 chains in each.
* Four-state reset check on the RTL and on each ECO'd netlist passed, and the one-cycle reset failed on each netlist.
* Clock report at SS: ``clk`` registers 319.6 to 362.6 ps (mean 335.4, spread 43.0) in the base and 301.8 to 347.8 ps (mean 320.0, spread 46.0) in the final; port registers 323.7 to 343.5 and 302.6 to 341.0 ps.
* Spare check: 128 complete groups in each, 1.56% and 1.52% of the standard-cell area, every site within 26.08 and 26.24 um of a group.
* Views checked; chip-level read passed on both, the largest input differences +15.1 ps (base) and +13.3 ps (final), both ``side_ready`` hold at SS, and outputs down to -40.8 and -39.8 ps (AXI4-Lite setup at SS), within the lower bounds of -61.1 and -60.0 ps at SS and -45.7 ps at FF; the copy without the arcs of ``s_axis_tvalid`` failed on both.
* Band route: 128 nets, no violation, 26,680.3 um of M7 over each block; with band 7 obstructed the router reported 9 shorts on each.

Not run or not checked
----------------------

* The timed cases ran at the bench's default seed; the scratch contents with alternating and random sizes ran before the layouts, in the simulator only, and are not part of the bench.
* ``make band-tracks`` and ``make signoff-routed`` were not run, and the chip-level read read SS and FF only.
* The clock insertion figures of the integration notes come from ``make clock-insertion`` and ``make REVISION=final clock-insertion`` run on this build after the run, not from the run itself.
