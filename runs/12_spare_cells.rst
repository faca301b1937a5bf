Spare-cell groups in the tapeout layouts
=======================================

Run 12 built both revisions with the spare groups of the physical design chapter (Spare cells) and with the SRAM leaf buffers one level higher (``runs/12_sram_clock_tree.rst``), in this checkout's build, three times as faults turned up, and ran the hold ECO on each. The third build is that of commit a0785f4. The release run then built both revisions from a clean clone (``runs/13_release.rst``).

Placement
---------

``flow/spares.tcl`` runs after the timing-driven global placement. In the first build a grid point that fell on the line-buffer SRAMs at the north edge was moved to the nearest row segment that could hold a whole group, 40 um further south, and the hook stopped::

    spares: 3212 row segments, 63262 sample sites
    spares: 228 groups, 100 added beyond the grid, every sample site within 43.34 um of a group (aim 25.79 um)
    Error: global_place.tcl, 78 spares: a site is 43.34 um from every group

The channels between the facing line buffers are 3.9 um wide and 42 um deep, narrower than a group (10.91 um). A group now continues on the rows above and below where its row segment ends, so it stands in such a channel as a block of three or four rows. After that change the 16 by 8 grid alone reached every sampled site::

    spares: 128 groups, 0 added beyond the grid, every sample site within 25.72 um of a group (aim 25.79 um)
    spares: 128 groups of 21 cells placed, groups 7, 8, 6, 23 with a register on axil_clk
    spares: 2688 cells held in place

.. image:: 12_spares.png

The picture (``make check-spares``, base of the third build) shows the macros in grey, the groups' centres in red and the site farthest from every group as a cross.

Tie nets
--------

The first extraction of a routed layout with spares failed sign-off's ``parasitics`` check on the 128 tie nets::

    FAIL  parasitics   0 of 3 items passed, 901 s
      fail SS: 128 of 161920 loaded nets have no or partial parasitics (unrouted or open?): spare_000_tie, ...

The nets were routed. Each tie net had been named like its tie cell (``spare_000_tie``), and the extraction's name map gave the instance and the net one entry, so the timer found no parasitics for the net. The tie nets are now named ``spare_<group>_low``, and the check passed on the second and third builds.

Checks with spares
------------------

On the routed base of the second build, ``signoff run signoff/dvina_imd.toml --only`` with its own ``--out`` passed ``structure`` (7 of 7), ``equiv`` (6 of 6), ``placement`` (4 of 4), ``lvs`` (7 of 7), ``crossings`` (4 of 4) and ``size`` (2 of 2). No check needed a setting for the spares. The same run's ``gatesim`` and ``rtl`` were stopped unfinished to free memory, and were left to the release run. CI's layout equivalence of the placed netlist with spares against the synthesized netlist passed, as did the floorplan check with 256 spare registers left out of the chains. ``make check-floorplan`` on both routed layouts of the third build against release 1.1's routed base DEF found the 20 macros, 604 pins and 559 grid shapes unchanged.

.. list-table:: Release 1.1's routed layouts (run 11, before the ECO) and the third build of run 12
   :header-rows: 1

   * - figure
     - base, 1.1
     - base, run 12
     - final, 1.1
     - final, run 12
   * - spare groups, complete
     - none
     - 128 of 128
     - none
     - 128 of 128
   * - spare cells and area
     - none
     - 2,688, 377.0 um2
     - none
     - 2,688, 377.0 um2
   * - share of the standard-cell area
     - none
     - 1.56%
     - none
     - 1.53%
   * - greatest distance from a site to a group's centre
     - none
     - 26.03 um
     - none
     - 26.08 um
   * - spare registers on ``clk`` and ``axil_clk``
     - none
     - 252 and 4
     - none
     - 252 and 4
   * - standard-cell area, spares included
     - 23,800 um2
     - 24,110 um2
     - 24,324 um2
     - 24,580 um2
   * - utilization
     - 51.1%
     - 51.5%
     - 51.7%
     - 52.0%
   * - setup at SS, ``func``, sign-off extraction
     - +39.7 ps
     - +35.7 ps
     - +51.9 ps
     - +32.7 ps

The base's farthest site lies at (78.38, 130.01) um, between four groups of the grid, and the final's at (259.12, 1.22) um on the south edge beside the context SRAMs.

Setup at SS came out 4 to 19 ps lower than in release 1.1. The worst paths moved to ``u_qrl`` (``dq_value`` and ``q1_upper``, +29.1 ps in the second build's base), where the groups take rows in the densest logic. The ECO stage now repairs setup to 35 ps at SS by sizing in place before it repairs hold (Physical design, Hold ECO). In the third build it resized 13 cells of the final for 8 endpoints, and the base needed none.

Not checked
-----------

No fix was laid out on the spares, so the time and wire length of a real fix are estimates. The spares' leakage was not reported apart from the block's.
