Clock trees, routing and GDS
============================

Runs 04 to 07 take the RTL of commit d88bc03 (first-beat flags, QP 0 used as 1) from synthesis through clock trees, routing and fill to a merged GDS. Run 04 found two faults in the macro placement, run 05 routed clean in the provisional outline and gave the area that froze the outline, and run 06 is the same flow in the frozen outline. Run 07 repeats run 06 with the synthesis that keeps the five large units' ports for the unit-by-unit equivalence proof (commit f62da56), and is the layout of the whole sign-off run.

Run 04: pins off the track grid
-------------------------------

The first global route stopped before routing::

    [ERROR DRT-0073] No access point for u_in.u_tile_0.u_macro/rd_out[0] (fakeram7_64x256). 5121 pins have none

Every signal pin of the four SRAM types lies at 0.012 um modulo 0.048 from the macro's origin, and the M4 tracks lie at 0.012 modulo 0.048 from the die's. The core starts at 1.08 um, 22.5 pitches, so a macro placed on a row boundary had every pin half a track off. The floorplan now moves each macro's lower edge onto a multiple of 0.048 um.

With that, the detailed router ended with six M4 spacing markers, all where macros touched: two at the corner between stacked tile and coefficient buffers, and two between the back of a context store and its neighbour::

    violation type: Metal Spacing
        srcs: inst:u_bits.u_ctx_0.u_macro inst:u_ctrl.u_nstore.u_macro
        bbox = (174.6160, 15.1200) - (174.6360, 36.7200) on Layer M4

Macros side by side now keep 0.54 um apart and stacked ones 0.96 um. The sign-off timing group on run 04 read setup slack of +28.3 ps at SS and hold slack of +21.5 ps at SS and +12.3 ps at TT in ``func``. The FF corner and ``scan_shift`` were stopped unfinished, since run 05 replaced the layout.

Runs 05 and 06
--------------

Run 05 routed with no violation in the provisional outline (392.04 x 197.10 um die). Its logic, clock, repair and tie cells cover 24,175 um2 without fill and taps, which fixed the outline at a core of 412.56 x 206.28 um (specification, Outline). Run 06 is the same flow in that outline.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - core
     - 389.88 x 194.94 um
     - 412.56 x 206.28 um
   * - standard-cell area, no fill or taps
     - 24,175 um2
     - 24,004 um2
   * - utilization
     - 0.577
     - 0.514
   * - SLVT share of logic cells
     - 12.7%
     - 8.5%
   * - ``axil_clk`` root delay stages
     - 8
     - 8
   * - hold buffers, after the tree and after global route
     - 
     - 7,115 and 4,080
   * - global route edges over adjusted capacity (all with free tracks)
     - 157
     - 53
   * - detailed router violations
     - 0
     - 0
   * - synthesis to GDS, eight threads (run 05 at six)
     - 8 min 21 s
     - 7 min 40 s

Run 07 synthesizes 135,919 cells against 129,246 (the units keep logic that fed unread bits at their ports) and routes with 24,201 um2 of standard cells, 0.1% more than run 05, so the frozen outline stands. Its figures: utilization 0.516, SLVT share 8.3% of 157,389 logic cells, eight ``axil_clk`` root stages, 7,630 and 4,217 hold buffers, 30 global-route edges over adjusted capacity (all with free tracks), no router violation, and 9 min 24 s from synthesis to GDS on six threads.

Most hold buffers sit on scan paths, where the next flop's SI is a few microns away and the tree's skew between neighbouring leaves exceeds the short path. The flow's own static drop estimate at the slow corner, with default activity (368 mW), was 8.4% on VDD; the sign-off run measures it with the workload's activity at TT.

Clock figures of run 07 are in the physical design chapter, under Clock trees. The whole sign-off run on run 07 is recorded in ``signoff.rst``.
