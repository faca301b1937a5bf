Release run of release 1.4
==========================

Run 16 is ``make signoff SIGNOFF_JOBS=6`` on a clean clone of commit 1bdf177 in the project's folder, with ``build/`` linked to an empty folder under ``/var/cache``, an empty ``HOME`` and ``--record``, started once in the background as one command. It built both revisions from the RTL of release 1.4 (specification, Release 1.4): synthesis, floorplan, placement, clock trees, routing, the sign-off command's extraction, the hold ECO, the final report and GDS, then the whole sign-off run of each ECO'd layout with its ECO configuration and every own script. ``make signoff`` exited 0. Later commits change documents, comments and run records only.

.. list-table:: Timeline on this machine (15 cores, 47 GB), 2 h 52 min in all, from the build folder's file times
   :header-rows: 1

   * - step
     - base
     - final
   * - synthesis to the routed GDS
     - 4.7 min
     - 3.3 min
   * - sign-off extraction of the routed layout
     - 12.8 min
     - 12.4 min
   * - ECO stage, final report and GDS
     - 1.1 min
     - 1.1 min
   * - whole sign-off run of the ECO'd layout
     - 58.8 min
     - 67.3 min
   * - own scripts
     - 4.4 min
     - 5.9 min

Verdicts
--------

::

    SIGNOFF OPEN dvina_imd_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dvina_imd_final_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passed on both revisions but ``goals``, whose failing items are listed in ``signoff/pending``. ``lock`` passed, since the clone stood beside the project's lock folder, ``frozen`` passed 6 of 6 on each against the routed layout before the ECO, ``slack`` 36 of 36, and ``record`` wrote the figures of both ECO configurations to ``runs/signoff.csv``. The goals' report lines:

::

    base:  fail bench_cycles_per_mb: 401.1 (at most 400) [open: ...]
           fail bench_latency_cycles: 2004 (at most 2000) [open: ...]
    final: fail bench_cycles_per_mb: 400.1 (at most 400) [open: ...]

The slowest content
-------------------

The workload run times ten cases (eleven in the final, with ``final_workload``), and ``dense_transform`` for latency only. The goals fail on one of them, ``rate_alternate``, whose planes alternate between 8x8 and 16x16 from one macroblock to the next, so that the loop's two slots always hold one 8x8 and one 16x16 job. Each then takes about 265 cycles in the loop, and a slot takes its next job only when its last one is done, so three jobs take about 400 cycles. Before the layouts were built, seven rules for a 16x16 job beside an 8x8 one were tried in the simulator on ``rate_mixed`` and on 96 scratch contents with alternating sizes. The main pass waiting for an older 8x8 job gave 402 to 404 cycles a macroblock on alternating sizes. Keeping it to its slot's phase beside an 8x8 job of either age, the rule laid out, gave at most 400.0. The phase only when the 16x16 job was younger gave 408, only when it was older 403 (and ``rate_mixed_cavlc`` 402.8), the phase together with the wait 409 to 420, and the phase with the DC pass also held back 404. The phase whatever the other slot holds gave 448 on 16x16 content. Lines of the sign-off bench, base:

::

    OVER LIMIT rate_alternate takes 401.1 cycles a macroblock, over 400
    OVER LIMIT rate_alternate takes 2004 cycles from the first beat of macroblock 3 to its last coefficient beat, over 2000
    FIGURE cycles_per_mb 401.1
    FIGURE two_mb_cycles 837
    FIGURE latency_cycles 2004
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
     - 395.3, 820, 1,969
     - 395.3, 820, 1,974
   * - ``rate_mixed_cavlc``
     - 396.4, 793, 1,917
     - 389.0, 782, 1,893
   * - ``rate_alternate``
     - 401.1, 837, 2,004
     - 400.1, 837, 1,999
   * - ``rate_alternate_cavlc``
     - 399.3, 824, 1,946
     - 400.0, 819, 1,948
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

.. list-table:: Release 1.2 (run 14) against release 1.4 (run 16), sign-off figures
   :header-rows: 1

   * - figure
     - base 1.2
     - base 1.4
     - final 1.2
     - final 1.4
   * - synthesized cells
     - 135,899
     - 136,343
     - 138,025
     - 138,442
   * - placed cells
     - 155,570
     - 154,139
     - 158,029
     - 158,549
   * - standard-cell area (um2)
     - 24,252
     - 24,155
     - 24,703
     - 24,883
   * - utilization (floorplan check)
     - 51.6%
     - 51.5%
     - 52.2%
     - 52.4%
   * - SLVT share
     - 7.1%
     - 4.7%
     - 7.0%
     - 7.2%
   * - setup, ``func``, SS / TT / FF (ps)
     - +65.6 / +280.5 / +371.8
     - +35.5 / +273.8 / +378.8
     - +37.8 / +326.6 / +401.1
     - +41.8 / +283.9 / +360.4
   * - hold, ``func`` and ``scan_shift``, SS / TT / FF (ps)
     - +39.3 / +24.8 / +16.8
     - +36.4 / +24.2 / +17.3
     - +32.7 / +24.2 / +16.2
     - +37.4 / +25.5 / +17.7
   * - hold ECO: cells added, resized, nets rerouted
     - 2,052, 455
     - 2,046, 511, 4,417
     - 1,813, 404
     - 1,987, 403, 4,102
   * - power at the workload, TT (mW)
     - 142.2
     - 141.2
     - 142.0
     - 142.3
   * - static drop, worst rail
     - 1.91%
     - 1.90%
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
     -
     - 27.5 ps
     -
     - 27.9 ps

Before the ECO the ECO stage's own timing with sign-off's extraction read setup +35.0 ps at SS and hold +6.8 ps at FF in the base, and +41.8 and +9.2 ps in the final. The ECO repaired no setup endpoint in either and took hold at FF to +17.3 and +17.7 ps, with 1,532 and 1,372 of its cells on scan inputs, 445 and 529 on register data and 5 and 11 on SRAM inputs (``make eco-endpoints``). The worst SRAM input before the ECO held +19.1 ps at FF in the base (``u_linebuf.u_row_0_1.u_macro/wd_in[52]``) and +13.9 ps in the final (``u_linebuf.u_row_2_2.u_macro/wd_in[23]``), over the plan's +10 ps, so the row of ``signoff/pending`` that release 1.2's base needed is removed. The worst setup paths at SS are in the loop (7 and 8 of the ten worst), as in release 1.2. The picture ``runs/16_floorplan.png`` shows the base's placed density, ``runs/16_routed.png`` its signal wires and ``runs/16_spares.png`` its spare groups.

Own checks
----------

Every own script passed on both ECO'd layouts, and every failing copy failed:

* Floorplan check: outline, bands and chains met, 51.5% and 52.4% utilization; the final against the base's floorplan compared 20 macros, 604 pins and 559 grid shapes.
* Scan shift through every chain: chains 0 to 14 hold 2,013 to 2,014 flip-flops in the base and 2,052 to 2,053 in the final, chain 15 149 and 316; the copy with chains 3 and 7 swapped failed on 2 of 16 chains.
* Four-state reset check on the RTL and on each ECO'd netlist passed, and the one-cycle reset failed on each netlist.
* Clock report at SS: ``clk`` registers 327.5 to 368.7 ps (mean 342.2) in the base and 303.2 to 353.3 ps (mean 325.2) in the final; port registers 330.7 to 353.6 and 309.5 to 349.7 ps.
* Spare check: 128 complete groups in each, 1.56% and 1.52% of the standard-cell area, every site within 25.97 and 26.00 um of a group.
* Views checked; chip-level read passed on both, the largest differences 8.0 ps (base, ``s_axis_tuser`` hold at SS) and 11.1 ps (final, ``side_ready`` hold at SS) on inputs and down to -40.2 and -39.4 ps on outputs (AXI4-Lite at SS), within the tolerance; the copy without the arcs of ``s_axis_tvalid`` failed on both.
* Band route: 128 nets, no violation, 26,680.3 um of M7 over each block; with band 7 obstructed the router reported 9 shorts.

Not run or not checked
----------------------

* The timed cases ran at the bench's default seed; other contents with alternating sizes ran in scratch copies before the layouts, in the simulator only.
* ``make band-tracks`` and ``make signoff-routed`` were not run, and the chip-level read read SS and FF only.
* The clock insertion figures of the integration notes come from ``make clock-insertion`` run on this build after the run, not from the run itself.
