Hold ECO tried on the routed layouts of release 1.0
===================================================

Run 10 tried the hold ECO (``make eco``, ``flow/eco_hold.tcl``) on the routed layouts of run 09, rebuilt from the same commits into this checkout's build. It decided the ECO's margin and its sign-off configurations. Release 1.1 then ran the same ECO from a clean checkout (``runs/11_release.rst``).

Cause
-----

In run 09 hold closed at FF with +4.1 ps in the base and +1.2 ps in the final, on the SRAMs' write data. ``make sram-clock-paths`` on the base showed the line buffers' data launched by registers behind the write gate ``u_linebuf.u_write_gate`` at 176 to 181 ps, and the SRAM clock pins, each on a leaf buffer of its own, at 198 to 202 ps. Both clock paths have seven buffers and share only the root and the first level. With the 5% derates taken off (``NOMINAL=1``), the SRAM pins arrive only 3 to 6 ps after the registers, and the worst SRAM hold slack at FF is +18.3 ps instead of +4.8 ps. Most of the lateness is thus sign-off's early and late derate on about 150 ps of separate clock path on each side, against a data path of about 80 ps and the SRAM's hold time of 50 ps (Physical design, SRAM clock arrival).

The flow's hold repair after global routing could not see this, because its wire estimate read about 10 ps kinder than the extraction there (``runs/08_scan_reorder.rst``). The ECO therefore repairs on the routed database against the sign-off command's own extraction.

Steps
-----

The base's routed layout was extracted by ``signoff run signoff/dvina_imd.toml --only parasitics`` (967 s, most of it in the check's timing sessions; the files were written after 2 minutes). For the final, run 09's sign-off extraction of the same layout was copied instead, to save that time. The release run extracts both afresh.

The ECO stage then timed both modes at three corners, repaired hold to 15 ps with setup kept at 30 ps, legalized the new and resized cells with every other cell locked, removed the wires of their nets, routed those nets again and refilled the rows (Physical design, Hold ECO). The base's log::

    before the ECO (ps)
      func       SS  setup     39.6  hold     19.3
      func       TT  setup    286.4  hold     15.6
      func       FF  setup    366.3  hold      4.8
    [INFO RSZ-0046] Found 611 endpoints with hold violations.
        final |     483 |    2188 |            0 |    +0.3% |  15.017 |   0.000 | u_out.u_coef_1_0.u_macro/wd_in[185]
    [INFO RSZ-0032] Inserted 2188 hold buffers.
    ECO cells: 2188 added, 483 resized, 0 moved, 0 removed; 4859 nets to route again
    [INFO DRT-0199]   Number of violations = 142.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.

The stage took 49 s on eight threads, and the final report and GDS merge 40 s more. The final's repair found 581 endpoints under the margin, added 2,299 cells and resized 488, and its router reached 0 violations in its sixth pass. The ECO stage's own timing before the repair agreed with sign-off's within 0.6 ps at FF and 0.1 ps for setup, and read hold 5 ps harsher at SS. A timing of the repaired layout inside the same session, with sign-off's old extraction read again over the changed nets, showed setup at +18.5 ps at SS. That figure came from stale parasitics on the rerouted nets, since the sign-off run below read +39.6 ps, and it was dropped from the script.

Results
-------

A sign-off run of each ECO'd layout with its ECO configuration checked ``parasitics``, ``slack``, ``frozen`` and ``placement`` (the base) and ``parasitics``, ``slack`` and ``frozen`` (the final), with ``--only`` and its own ``--out``. Both ended SIGNOFF FAIL on ``goals`` alone, because the bench was not run and its figure ``bench_cycles_per_mb`` was missing, so the ECO's goals were read from the slack figures instead. ``frozen`` passed 6 of 6 on both (logic, placement, clock tree, pins, pin order, outline). Routing, DRC, LVS, power and the rest were left to the release run.

.. list-table:: Before (run 09, whole sign-off runs) and after the ECO (run 10, sign-off ``slack`` and ``frozen``)
   :header-rows: 1

   * - figure
     - base before
     - base after
     - final before
     - final after
   * - hold WNS at SS, TT, FF, ``func`` (ps)
     - +24.2, +15.6, +4.1
     - +41.7, +27.0, +16.5
     - +22.2, +14.8, +1.2
     - +25.7, +19.4, +13.0
   * - hold WNS at SS, TT, FF, ``scan_shift`` (ps)
     - +24.2, +15.6, +4.1
     - +41.7, +27.0, +16.5
     - +22.2, +14.8, +1.2
     - +25.7, +19.4, +13.0
   * - setup WNS at SS, ``func`` (ps)
     - +39.7
     - +39.6
     - +51.9
     - +51.6
   * - cells added, resized, moved, removed
     -
     - 2,188, 483, 0, 0
     -
     - 2,299, 488, 0, 0
   * - nets rerouted
     -
     - 4,569
     -
     - 4,875
   * - placed cells
     - 151,652
     - 153,840
     - 155,282
     - 157,581
   * - standard-cell area (um2), utilization (``check_floorplan``)
     - 23,800, 51.1%
     - 23,924, 51.3%
     - 24,324, 51.7%
     - 24,455, 51.9%
   * - SLVT share
     - 9.0%
     - 8.8%
     - 8.1%
     - 8.0%

The ECO cost 0.5% of cell area and kept setup within 0.3 ps. Each revision met the ECO's targets of +10 ps of hold and +30 ps of setup, and the final's ECO'd DEF still matched the base's routed DEF in all 20 macros, 604 pins and 559 grid shapes (``scripts/check_floorplan.py --frozen``). Power was not measured in this run.

On the ECO'd base the own scripts passed (``make signoff-scripts`` with this run's parasitics): floorplan and bands, SLVT share, clock report, scan shift with its failing copy, and the four-state reset check on the RTL and on the ECO'd netlist with its failing one-cycle reset. ``make views`` built and checked the views of both ECO'd revisions, the new ``scan_shift`` views included, in 64 s and 70 s.

Decision
--------

The margin of 15 ps stays, since it left 6.5 and 3.0 ps above the target at FF. ``make signoff`` now builds and signs off the ECO'd layouts, and the release 1.0 configurations run from ``make signoff-routed``.
