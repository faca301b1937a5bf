Release run of the hold ECO
===========================

Run 11 is ``make signoff SIGNOFF_JOBS=6`` on a clean clone of commit 1f5efef, with ``build/`` linked to an empty folder under ``/var/cache`` and an empty ``HOME``, started once in the background as one command. For each revision, the base first, it built the routed layout from synthesis, had the sign-off command extract it (``--only parasitics`` with release 1.0's configuration), ran the hold ECO on it and the flow's final report and GDS merge, ran the whole sign-off run of the ECO'd layout with the ECO's configuration and ``--record``, and then every own script on the ECO'd layout. The routed layouts before the ECO were those of run 09: the same netlists, the same timing before the ECO to 0.1 ps, and the same ten worst SRAM hold paths.

Timeline on this machine (15 cores, 47 GB), 3 h 26 min in all:

.. list-table::
   :header-rows: 1

   * - step
     - base
     - final
   * - synthesis to the routed GDS
     - 4.5 min
     - 4.6 min
   * - sign-off extraction of the routed layout
     - 15.4 min
     - 15.1 min
   * - hold ECO, final report and GDS
     - 1.4 min
     - 1.3 min
   * - whole sign-off run of the ECO'd layout
     - 74.6 min
     - 80.2 min
   * - own scripts
     - 4.2 min
     - 4.5 min

Verdicts
--------

::

    SIGNOFF PASS dvina_imd_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare because the clone stood in ``/tmp``, where the command finds no lock folder beside the checkout. From the project's checkout, ``signoff run signoff/NAME_eco.toml --only lock`` passed for both configurations (1 of 1 each) with the limits of commit 1f5efef, which are unchanged since release 1.0, and CI runs the same check on every landing. ``antenna`` has nothing to judge because the kit has no antenna rules, ``levels`` and ``faults`` because the block has no hardened partition and no listed fault, ``rebuilt`` because no view is committed, and ``record`` because the run writes its figures to ``runs/signoff.csv``. ``frozen`` passed 6 of 6 on each (logic, placement, clock tree, pins, pin order and outline against the routed layout before the ECO), and ``goals`` passed 4 of 4 on each, the ECO's hold and setup goals among them. ``make signoff`` exited 0. ``runs/11_signoff_tables.rst`` gives every check and the slack by mode and corner.

Cause and fix
-------------

Hold at FF was thinnest on SRAM write data, where the SRAM clock reads 21 to 25 ps later than the launching register's. The tree places both within 3 to 6 ps of each other, but their clock paths part after the second of seven levels, so the 5% early and late derates on about 150 ps of separate path make the difference (``runs/10_sram_hold.rst``, Physical design, SRAM clock arrival). The flow's hold repair could not see it on its wire estimates. The ECO repairs hold on the routed database against the sign-off command's extraction, with delay cells in free sites, and routes only the changed nets again (Physical design, Hold ECO). The ECO stage's log of the base::

    before the ECO (ps)
      func       FF  setup    366.3  hold      4.8
    [INFO RSZ-0046] Found 611 endpoints with hold violations.
    [INFO RSZ-0132] Resized 483 instances.
    [INFO RSZ-0032] Inserted 2188 hold buffers.
    ECO cells: 2188 added, 483 resized, 0 moved, 0 removed; 4859 nets to route again
    [INFO DRT-0199]   Number of violations = 142.
    [INFO DRT-0199]   Number of violations = 0.

and of the final::

      func       FF  setup    387.7  hold      1.6
    [INFO RSZ-0046] Found 581 endpoints with hold violations.
    ECO cells: 2299 added, 488 resized, 0 moved, 0 removed; 5202 nets to route again
    [INFO DRT-0199]   Number of violations = 162.
    [INFO DRT-0199]   Number of violations = 0.

Before and after
----------------

Before is release 1.0's whole sign-off run of the same routed layouts (run 09), after is run 11's run of the ECO'd layouts. Slack is in ps, extracted, with 5% derates and 10% on the SRAMs. The hold figures of ``scan_shift`` equal those of ``func`` at every corner, before and after.

.. list-table::
   :header-rows: 1

   * - figure
     - base before
     - base after
     - final before
     - final after
   * - hold WNS, ``func`` and ``scan_shift``, SS
     - +24.2
     - +41.7
     - +22.2
     - +25.7
   * - hold WNS, ``func`` and ``scan_shift``, TT
     - +15.6
     - +27.0
     - +14.8
     - +19.4
   * - hold WNS, ``func`` and ``scan_shift``, FF
     - +4.1
     - +16.5
     - +1.2
     - +13.0
   * - setup WNS, ``func``, SS
     - +39.7
     - +39.6
     - +51.9
     - +51.6
   * - worst SRAM input at FF, ``func``
     - +4.8, ``u_linebuf.u_row_1_1`` ``wd_in[11]``
     - +16.7, ``u_in.u_tile_0`` ``wd_in[81]``
     - +1.6, ``u_linebuf.u_row_2_2`` ``wd_in[23]``
     - +16.0, ``u_out.u_coef_1_0`` ``wd_in[0]``
   * - tenth worst SRAM input at FF, ``func``
     - +8.9
     - +18.3
     - +9.6
     - +17.0
   * - cells added, resized, moved, removed (``frozen``)
     -
     - 2,188, 483, 0, 0
     -
     - 2,299, 488, 0, 0
   * - nets rerouted (``frozen``)
     -
     - 4,569
     -
     - 4,875
   * - placed cells
     - 151,652
     - 153,840
     - 155,282
     - 157,581
   * - standard-cell area (um2)
     - 23,800
     - 23,924
     - 24,324
     - 24,455
   * - utilization (``check_floorplan``)
     - 51.1%
     - 51.3%
     - 51.7%
     - 51.9%
   * - power at the workload, TT (mW)
     - 141.08
     - 141.12
     - 141.58
     - 141.61
   * - static drop, worst rail
     - 1.91%
     - 1.91%
     - 1.90%
     - 1.90%

The SRAM rows come from ``make sram-clock-paths`` in the layout tool's timer with the same extractions, which reads these paths up to 0.6 ps apart from sign-off's (``runs/11_sram_hold.rst`` lists the ten worst of each layout with both clock paths). On the ECO'd base the worst hold endpoint is again an SRAM input (``u_linebuf.u_row_1_2``, +16.5 ps at sign-off). On the ECO'd final it is the input port ``scan_in[6]`` to the first flop of chain 6 (+13.0 ps), then ``rst_n`` to the first stage of the reset pipeline (+15.0 ps), and the SRAM inputs follow from +15.5 ps. Among the 50 worst hold endpoints at FF after the ECO are 43 scan inputs and 7 SRAM inputs in the base, and 30 and 20 in the final. The ten worst setup endpoints at SS are unchanged in kind, register to register in ``u_qrl`` and ``u_bits``.

The ECO cost 0.5% of standard-cell area and 0.03 mW, and no setup. Hold now meets the ECO's goal of +10 ps at every corner in both modes on both revisions, and setup its goal of +30 ps. No endpoint class fell short, so ``signoff/pending`` stays empty.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - base
     - final
   * - floorplan, M7 bands, chains, utilization (``make check-floorplan``)
     - all targets met, utilization 0.513
     - all targets met, utilization 0.519
   * - frozen floorplan against the base's routed DEF
     -
     - 20 macros, 604 pins and 559 grid shapes equal
   * - SLVT share (``scripts/count_vt.py``)
     - 8.8%
     - 8.0%
   * - clock report
     - as in release 1.0 (``clk`` port registers 314.5 to 331.3 ps at SS)
     - as in release 1.0 (299.2 to 335.8 ps)
   * - scan shift, and the copy with two chains' inputs swapped
     - every chain shifts; the copy fails on chains 3 and 7
     - the same
   * - four-state reset on the RTL and on the ECO'd netlist, and the one-cycle reset on each
     - pass; the one-cycle resets fail
     - pass; the one-cycle resets fail

Not run
-------

Release 1.0's configurations were not run on the routed layouts in this run (``make signoff-routed`` does that on request). The views were not built by ``make signoff``. ``make views`` and ``make REVISION=final views`` built and checked them from the ECO'd layouts of run 10, which run 11 repeated cell for cell (the same counts of added, resized and rerouted, the same slack).
