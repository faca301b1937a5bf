Release run of the tapeout layouts
==================================

Run 13 is ``make signoff SIGNOFF_JOBS=6`` on a clean clone of commit 8b2c1c5 in the project's folder, with ``build/`` linked to an empty folder under ``/var/cache`` and an empty ``HOME``, started once in the background as one command. For each revision, the base first, it synthesized the RTL, built the routed layout with the spare groups and the SRAM leaf buffers one level higher, had the sign-off command extract it (``--only parasitics``), ran the ECO stage (setup to 35 ps at SS by sizing, then hold to 15 ps) and the flow's final report and GDS merge, ran the whole sign-off run of the ECO'd layout with the ECO's configuration and ``--record``, and then every own script on the ECO'd layout: floorplan and chains, clock report, scan shift with its failing copy, the four-state reset check on the RTL and the netlist with their failing copies, path tables, SRAM hold paths before and after the ECO, pictures, the spare check, the views, the chip-level read with its failing copy, the band route with its failing copy, and the ECO's cells by endpoint.

.. list-table:: Timeline on this machine (15 cores, 47 GB), 3 h 26 min in all
   :header-rows: 1

   * - step
     - base
     - final
   * - synthesis to the routed GDS
     - 4.8 min
     - 4.1 min
   * - sign-off extraction of the routed layout
     - 16.2 min
     - 16.7 min
   * - ECO stage, final report and GDS
     - 1.5 min
     - 1.3 min
   * - whole sign-off run of the ECO'd layout
     - 73.4 min
     - 76.7 min
   * - own scripts
     - 5.2 min
     - about 6 min

Verdicts
--------

::

    SIGNOFF PASS dvina_imd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed, since the clone stood beside the project's lock folder. ``antenna`` has nothing to judge because the kit has no antenna rules, ``levels`` and ``faults`` because the block has no hardened partition and no listed fault, ``rebuilt`` because no view is committed, and ``record`` because the run writes its figures to ``runs/signoff.csv``. ``frozen`` passed 6 of 6 on each (logic, placement, clock tree, pins, pin order and outline against the routed layout before the ECO), and ``goals`` passed on each, the ECO's hold and setup goals among them. ``runs/13_signoff_tables.rst`` gives every check and the slack by mode and corner.

Before the ECO
--------------

The routed layouts carry 128 spare groups each, and the hook after the tree moved the 20 SRAM leaf buffers in both (``runs/12_spare_cells.rst``, ``runs/12_sram_clock_tree.rst``). The flow's hold repair aimed 10 ps above the constraints at the SRAM clock pins. Sign-off's extraction of the routed layouts, worst SRAM slack by ``scripts/sram_slack.py``, ps:

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.1 (run 11)
     - base, run 13
     - final, 1.1 (run 11)
     - final, run 13
   * - SRAM input hold at FF, ``func`` and ``scan_shift``
     - +4.1
     - +9.5
     - +1.2
     - +21.1
   * - SRAM input hold at SS
     - +54.6
     - +83.8
     - +56.0
     - +106.3
   * - SRAM write setup at SS
     - +136.9
     - +172.4
     - +153.8
     - +102.1
   * - SRAM read setup at SS
     - +757.1
     - +759.3
     - +756.0
     - +819.2
   * - setup WNS at SS, ``func``
     - +39.7
     - +63.2
     - +51.9
     - +34.2

The final meets both targets of the plan. The base's worst SRAM input, ``u_linebuf.u_row_2_2.u_macro/wd_in[21]``, holds +9.5 ps at FF, 0.5 ps under the plan's +10 ps. The flow's repair after global routing had ended with every hold endpoint at +10.3 ps or more under its aim, so that input read at least +20.3 ps there with the project's constraints, and the extraction took 10.8 ps or more off it. A third aim of the flow would meet the same gap, so the shortfall is listed in ``signoff/pending`` with its three attempts, and the ECO takes the input to +17.3 ps. The write paths keep over +100 ps.

The hold ECO
------------

The ECO stage's log of the base::

    before the ECO (ps)
      func       SS  setup     63.2  hold     24.5
      func       FF  setup    381.1  hold      4.5
    [INFO RSZ-0046] Found 530 endpoints with hold violations.
    [INFO RSZ-0132] Resized 455 instances.
    [INFO RSZ-0032] Inserted 2052 hold buffers.
    ECO cells: 2052 added, 455 resized, 0 moved, 0 removed; 4599 nets to route again
    ECO cells by endpoint: SRAM inputs 26, scan inputs 1477, register data 503, output ports 0, other 46
    [INFO DRT-0199]   Number of violations = 73.
    [INFO DRT-0199]   Number of violations = 0.

and of the final, whose setup repair found one endpoint under 35 ps::

      func       SS  setup     34.2  hold     23.8
      func       FF  setup    389.1  hold      6.9
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 1 down, 0 VT
    [INFO RSZ-0046] Found 517 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1813 hold buffers.
    ECO cells: 1813 added, 404 resized, 0 moved, 0 removed; 4094 nets to route again
    ECO cells by endpoint: SRAM inputs 1, scan inputs 1425, register data 367, output ports 0, other 20
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Cells added by the hold ECO, release 1.1 (run 11) and 1.2 (run 13)
   :header-rows: 1

   * - endpoint
     - base, 1.1
     - base, 1.2
     - final, 1.1
     - final, 1.2
   * - SRAM inputs
     - 251
     - 26
     - 234
     - 1
   * - scan inputs (``SI``)
     - 1,383
     - 1,477
     - 1,520
     - 1,425
   * - register data
     - 417
     - 503
     - 456
     - 367
   * - other (clock gate enables and logic)
     - 137
     - 46
     - 89
     - 20
   * - all added
     - 2,188
     - 2,052
     - 2,299
     - 1,813
   * - resized
     - 483
     - 455
     - 488
     - 404
   * - nets routed again
     - 4,569
     - 4,599
     - 4,875
     - 4,094

The SRAM inputs now take 1% or less of the ECO's cells, against a tenth in release 1.1. The remaining cells serve scan inputs (72% and 79%) and register data (25% and 20%). A shift path runs from one register's ``QN`` straight to the next one's ``SI``, about 40 ps at FF, and where a chain passes from one leaf of the tree to another the 5% derate on the two separate branches and the skew between the leaves exceed it. Register data paths between pipeline registers on different leaves are short for the same reason. Neither class depends on the SRAM clock pins, and the tree's spread at the registers (55.3 ps at SS in the base, against 38.4 ps in release 1.1, the spare registers included) sets their number.

After the ECO
-------------

Slack in ps, extracted, with 5% derates and 10% on the SRAMs, from the whole sign-off runs of run 11 (release 1.1) and run 13:

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.1
     - base, 1.2
     - final, 1.1
     - final, 1.2
   * - hold WNS, ``func``, SS, TT, FF
     - +41.7, +27.0, +16.5
     - +39.3, +24.8, +16.8
     - +25.7, +19.4, +13.0
     - +32.7, +24.2, +16.2
   * - hold WNS, ``scan_shift``, SS, TT, FF
     - +41.7, +27.0, +16.5
     - +39.3, +24.8, +16.8
     - +25.7, +19.4, +13.0
     - +32.7, +24.2, +16.2
   * - setup WNS, ``func``, SS
     - +39.6
     - +65.6
     - +51.6
     - +37.8
   * - worst SRAM input hold at FF (``make sram-clock-paths``)
     - +16.7
     - +17.3
     - +16.0
     - +23.2
   * - spare groups, greatest distance
     - none
     - 128, 26.03 um
     - none
     - 128, 26.08 um
   * - spares' share of the standard-cell area
     - none
     - 1.55%
     - none
     - 1.53%
   * - standard-cell area, spares included (um2)
     - 23,924
     - 24,252
     - 24,455
     - 24,703
   * - utilization (``check_floorplan``)
     - 51.3%
     - 51.6%
     - 51.9%
     - 52.2%
   * - placed cells, SLVT share
     - 153,840, 8.8%
     - 155,570, 7.1%
     - 157,581, 8.0%
     - 158,029, 7.0%
   * - power at the workload, TT (mW)
     - 141.12
     - 142.24
     - 141.61
     - 141.96
   * - clock arrival at the registers, SS, min, mean, max (``make clock-report``)
     - 308.6, 325.4, 347.0
     - 295.8, 319.8, 351.1
     - 293.0, 313.2, 338.5
     - 307.4, 323.4, 347.9

Both revisions meet the ECO's goals of +10 ps of hold at every corner in both modes and +30 ps of setup at SS. Among the 50 worst hold endpoints at FF after the ECO (``make path-report``) are 49 scan inputs and one SRAM input in the base, and 50 scan inputs in the final. Power at the workload rose by 1.1 mW in the base and 0.4 mW in the final with the spares and the new trees, which were not measured apart, and the static drop stays at 1.91% and 1.90%.

Own scripts
-----------

From the run's log: on both ECO'd layouts the floorplan check met all targets, scan shift passed on every chain and its copy with two chains' inputs swapped failed, the four-state reset check passed on the RTL and on the ECO'd netlist and its one-cycle copies failed, the spare check found every group complete, tied and clocked and every site within reach, the views' check passed, the band route passed with no violation and its copy with band 7 obstructed failed on 9 shorts. The chip-level read passed on the base, whose failing copy without the arcs of ``s_axis_tvalid`` failed there, and failed on the final at ``s_axis_tvalid`` (+29.1 ps in setup at SS, in both modes), which made ``make signoff`` exit with an error; the final's failing copy therefore did not run. The own scripts took 5.2 min on the base and about 6 min on the final.

Not checked
-----------

No fix was laid out on the spares. The SRAMs' timing, power and drop still rest on their typical views.
