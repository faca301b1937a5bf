Release run with the clock arrival views
========================================

Run 14 is ``make signoff SIGNOFF_JOBS=6`` on a clean clone of commit a21c327 in the project's folder, with ``build/`` linked to an empty folder under ``/var/cache``, an empty ``HOME`` and ``--record``, started once in the background as one command, as run 13 was. Since run 13 (commit 8b2c1c5) the views gained a clock arrival file at each corner, and the chip-level read clocks the chip's facing registers at the mean arrival that the file gives, in place of the midpoint of the view's earliest and latest clock tree path (Integration, Views and Chip-level read). No script, setting or source of synthesis, layout, ECO or sign-off changed.

.. list-table:: Timeline on this machine (15 cores, 47 GB), 3 h 39 min in all, from the build folder's file times
   :header-rows: 1

   * - step
     - base
     - final
   * - synthesis to the routed GDS
     - 5.4 min
     - 4.6 min
   * - sign-off extraction of the routed layout
     - 16.3 min
     - 18.2 min
   * - ECO stage, final report and GDS
     - 1.2 min
     - 1.4 min
   * - whole sign-off run of the ECO'd layout
     - 68.7 min
     - 90.6 min
   * - own scripts
     - 6.1 min
     - 7.1 min

Verdicts
--------

::

    SIGNOFF PASS dvina_imd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed, since the clone stood beside the project's lock folder, and ``frozen`` passed 6 of 6 and ``goals`` passed on each. ``make signoff`` exited 0: every own script passed on both ECO'd layouts and every failing copy failed.

The same layouts as run 13
--------------------------

The run rebuilt run 13's layouts exactly. The ECO'd DEF of each revision and the Liberty views at SS are byte for byte those of run 13, the base's pictures from ``make image-final`` and the spare check are byte for byte ``runs/13_floorplan.png``, ``runs/13_routed.png`` and ``runs/13_spares.png``, and the merged GDS files differ in their bytes from run 13's; no figure read from them changed. The ECO stage's log gave the same cells (base 2,052 added and 455 resized, 26 on SRAM inputs; final 1,813 and 404, 1 on an SRAM input), ``--record`` wrote ``runs/signoff.csv`` again without a changed figure, and the tables of checks and slack (``runs/14_signoff_tables.rst``, generated from the reports) equal run 13's. Every figure of ``runs/13_release.rst`` therefore stands for run 14: hold WNS after the ECO at SS, TT and FF of +39.3, +24.8 and +16.8 ps (base) and +32.7, +24.2 and +16.2 ps (final) in both modes, setup WNS at SS of +65.6 and +37.8 ps, the SRAM input hold at FF before the ECO of +9.5 ps (base, listed in ``signoff/pending``) and +21.1 ps (final), and the spares' 1.55% and 1.53% of the standard-cell area with the farthest site 26.03 and 26.08 um from a group.

Clock arrival views
-------------------

``make views`` wrote ``TOP_SS_clocks.txt``, ``TOP_TT_clocks.txt`` and ``TOP_FF_clocks.txt`` beside the other views, and ``scripts/check_views.py`` passed on both sets. Mean clock arrival at the registers with the views' parasitics, ps, against the midpoint of the Liberty view's earliest and latest clock tree path at the chip's clock slew that the chip-level read of run 13 used:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - base, mean
     - base, midpoint (run 13)
     - final, mean
     - final, midpoint (run 13)
   * - ``clk``, SS
     - 311.7
     - 299.4
     - 315.7
     - 305.5
   * - ``clk``, TT
     - 227.7
     - not read
     - 233.3
     - not read
   * - ``clk``, FF
     - 180.0
     - 176.8
     - 186.0
     - 183.8
   * - ``axil_clk``, SS
     - 320.3
     - 320.2
     - 344.1
     - 344.0
   * - ``axil_clk``, FF
     - 168.7
     - 169.3
     - 181.7
     - 181.8

The midpoint of ``clk`` lay 12.3 and 10.2 ps below the mean at SS, because the SRAM clock pins, one level higher in the tree since release 1.2, are its earliest sinks and a spare register its latest. ``axil_clk`` clocks no SRAM, and its midpoint stayed within 0.6 ps.

Chip-level read
---------------

Largest difference of the chip's slack from the block's own at the same port, setup / hold, ``func`` at SS (``scan_shift`` gave the same at SS, and FF stays within these), ps:

.. list-table::
   :header-rows: 1

   * - ports
     - base, run 13
     - base, run 14
     - final, run 13
     - final, run 14
   * - clocks (insertion less the block's mean)
     - -12.3
     - 0.0
     - -10.2
     - 0.0
   * - resets
     - +20.1 / +4.3
     - +7.2 / +7.5
     - +17.5 / +4.5
     - +6.8 / +6.6
   * - macroblock input
     - +20.4 / +10.1
     - +7.5 / +9.6
     - +29.1 / +6.4
     - +18.4 / +7.7
   * - coefficient stream
     - +18.7 / +10.5
     - +5.8 / +8.8
     - +15.8 / +6.8
     - +5.0 / +8.2
   * - side information
     - -14.4 / +10.4
     - -2.8 / +13.8
     - +16.1 / +6.8
     - +5.4 / +8.1
   * - AXI4-Lite
     - -37.1 / -36.5
     - -37.1 / -36.5
     - -39.6 / -39.0
     - -39.5 / -39.2
   * - scan
     - -33.1 / -30.8
     - -31.9 / -30.9
     - -32.6 / -32.0
     - -32.5 / -32.2

Both revisions pass in both modes at SS and FF, within the tolerance of 25 ps for inputs and the output limits of -60.0 ps at SS and -45.4 ps (base) and -45.8 ps (final) at FF. The largest input difference is now +18.4 ps at ``s_axis_tvalid`` of the final, in setup at SS, which is the boundary term of the integration notes' tolerance table: the view's setup arc gives 147.5 ps where the block's own path from the port, with its late data and early capture clock, gives 158.7 ps. The outputs on ``axil_clk`` keep their differences, since that clock's midpoint had already stood at its mean. Each failing copy without the arcs of ``s_axis_tvalid`` failed at that port, on both revisions.

Other own scripts
-----------------

From the run's log, on both ECO'd layouts: the floorplan check met all targets, scan shift passed on every chain and its copy with two chains' inputs swapped failed, the four-state reset check passed on the RTL and on the ECO'd netlist and its one-cycle copies failed, the spare check found every group complete, tied and clocked and every site within reach, the views' check passed, and the band route passed with 128 nets and no violation while its copy with band 7 obstructed failed on 9 shorts.

Not checked
-----------

TT was not read at chip level. No fix was laid out on the spares. The SRAMs' timing, power and drop still rest on their typical views.
