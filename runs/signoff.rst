Whole sign-off run
==================

The whole sign-off run (``signoff run signoff/dvina_imd.toml -j 8 --record``, version 1.6d) judged run 07: the RTL of commit d88bc03, the synthesis of commit f62da56 and the layout in the frozen outline. It started at commit fbbbd13 and took 1 h 46 min on eight cores, with about 35 GB at its peak. ``runs/signoff.csv`` holds its figures.

An earlier whole run on run 06 was lost after 2 h 45 min, when the terminal that had started it closed its output and the command stopped on the next line it wrote. Its partial reports agreed with run 07's (setup +38.6 ps at SS, hold +3.3 ps at FF, 141 mW, drop 1.57% and 1.90%).

Verdict
-------

::

    PASS  routing      6 of 6 items passed, 6136 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_cycles_per_mb=384 bench_boundary_cycles=371 synth_cells=1.359e+05 die_area_um2=86444 core_area_um2=85103
      cell_area_um2=24201 wire_length_um=1.2866e+06 power_mw=141.09 period_ns=1.176 setup_slack_ns=0.021188 hold_slack_ns=0.003122
    SIGNOFF FAIL dvina_imd (not signed off): 27 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing check, ``structure``, was a missing list in the configuration, added after the run (below). No check fails on the design itself.

Results by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - result
   * - function
     - ``lock``, ``design``, ``bench`` (11 runs), ``coverage`` (99.2% of lines, 99.1% of branches), ``mutants`` (28 of 30, control 20 of 20), ``gatesim`` (every run on the synthesized and final netlists from three random starts and all ones)
     - pass
   * - logic
     - ``size``, ``equiv``, ``rtl``, ``crossings`` (clocks declared related)
     - pass
   * - logic
     - ``structure``
     - fail: 13 unread AXI4-Lite input bits not listed; fixed after the run, see below
   * - timing
     - ``parasitics``, ``corners``, ``slack`` (36 items: setup and hold in ``func`` and ``scan_shift`` at SS, TT and FF), ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``
     - pass
   * - layout
     - ``placement``, ``macros``, ``grid``, ``power`` (141 mW), ``ir`` (VDD 1.57%, VSS 1.91%)
     - pass
   * - decks
     - ``drc`` (177 of 882 windows, no marker outside the rules that stock blocks break), ``lvs`` (GDS traced to the cells' pins; the kit has no LVS deck)
     - pass
   * - not applicable
     - ``antenna`` (no rules in the kit), ``frozen``, ``rebuilt``
     - N/A
   * - layout
     - ``routing`` (the router's checker afresh, opens, shorts, wires inside the die, signals on M2 to M7), ``goals`` (``bench_cycles_per_mb`` 384 against 400)
     - pass
   * - not applicable
     - ``levels`` (no hardened block), ``faults`` (none listed), ``record`` (figures written, none compared)
     - N/A

.. list-table:: Slack (ns), extracted, clocks propagated
   :header-rows: 1

   * - mode
     - corner
     - setup ``clk``
     - setup ``axil_clk``
     - hold
   * - ``func``
     - SS
     - 0.0212
     - 0.5969
     - 0.0195
   * - ``func``
     - TT
     - 0.2637
     - 0.7568
     - 0.0134
   * - ``func``
     - FF
     - 0.3558
     - 0.8327
     - 0.0031
   * - ``scan_shift``
     - SS
     - 5.3847
     - 5.4249
     - 0.0195
   * - ``scan_shift``
     - TT
     - 5.5577
     - 5.6016
     - 0.0134
   * - ``scan_shift``
     - FF
     - 5.6498
     - 5.6877
     - 0.0031

Notes of the run worth keeping: ``rtl`` rested 2,284 of 93,486 compare points (the held values of entry 36 of each plane's context cache) on 20,000 random cycles rather than a proof; ``drc`` judged a seeded draw of 177 windows; the SRAM views are typical only, so paths through them, power and drop are estimates.

Fixed after the run
-------------------

``structure`` failed on 13 unread inputs that the configuration did not list: the two byte-offset bits of each AXI4-Lite address, and write data and strobe above bit 23, which no register holds (interface, Registers). The list with its reason was added (commit de8bc63), and ``signoff run ... --only structure`` then passed 7 of 7. No pending row stands for it.

Own checks on run 07
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.py`` on the routed DEF
     - all targets met: frozen outline, utilization 0.516, 14 M7 bands free of wires, vias and straps, chains 1,995 to 1,996 and 148
   * - ``scripts/count_vt.py``
     - SLVT 8.3%, LVT 14.5%, RVT 77.2% of 157,389 logic cells
   * - ``make clock-report``
     - ``clk`` 307.3 to 348.0 ps at its registers (mean 325.2), port registers 313.2 to 331.4, SRAMs 318.4 to 334.3; ``axil_clk`` 324.2 to 325.7
   * - ``make scan-shift``
     - every chain shifts, 0 wrong bits; the swapped-chain copy fails on chains 3 and 7 as it must
   * - ``make -f tools/sim.mk xreset``
     - XRESET PASS
