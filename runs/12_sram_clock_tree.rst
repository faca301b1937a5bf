SRAM leaf buffers one level higher
==================================

Run 12 built both revisions with each SRAM's leaf buffer hung one level higher in the clock tree (Physical design, SRAM clock pins one level higher), together with the spare groups (``runs/12_spare_cells.rst``). The targets on the routed layout before the hold ECO, with the sign-off command's extraction, are hold of at least +10 ps at every SRAM input at FF in both modes and setup of at least +30 ps on the worst SRAM write path at SS.

The move
--------

The hook after the tree moved all 20 leaf buffers, each from its net to the one that feeds its driver, and timed the SRAM inputs at the fast corner with placement parasitics before and after::

    sram clock: worst SRAM input hold at the fast corner -16.1 ps before the move
    sram clock: u_linebuf.u_row_0_0.u_macro/clk leaf clkbuf_leaf_274_clk from clknet_5_6__f_clk to clknet_leaf_18_clk
    sram clock: 20 leaves one level higher, worst SRAM input hold at the fast corner 10.8 ps

In the final the same figures were -16.7 and -6.1 ps. A first version of the hook moved the SRAM clock pin itself and removed its leaf buffer, and stopped on the destroyed buffer while it still walked the block's instances. The review then asked for the leaf buffer to stay (design review, row 28), which the hook now does.

Three builds
------------

The second build moved the leaf buffers and left the flow's hold repair at its 10 ps margin. Its routed layouts missed the hold target at FF: +7.4 ps in the base (``u_linebuf.u_row_2_0.u_macro/wd_in[1]``) and +9.7 ps in the final. The flow's repair had aimed at 10 ps with estimated wires, which read these inputs 3 ps kinder than the extraction. The third build (commit a0785f4) gave the SRAM clock pins a hold uncertainty of 15 ps in the flow's own constraints after the tree, 5 ps above the constraints' 10 ps, so that the flow's repair aims higher there and sign-off keeps its own figure. The final then read +15.2 ps and the base +9.7 ps (``u_linebuf.u_row_0_2.u_macro/wd_in[16]``), 5.3 ps under the aim. The release commit 8b2c1c5 raises the aim to 10 ps above the constraints, the third of the attempts that the plan allows.

.. list-table:: Worst SRAM slack before the hold ECO, sign-off extraction, ps (``scripts/sram_slack.py``)
   :header-rows: 1

   * - figure
     - base, 1.1
     - base, build 2
     - base, build 3
     - final, 1.1
     - final, build 2
     - final, build 3
   * - input hold at FF, both modes
     - +4.1
     - +7.4
     - +9.7
     - +1.2
     - +9.7
     - +15.2
   * - input hold at SS, both modes
     - +54.6
     - +80.4
     - +82.0
     - +56.0
     - not kept
     - +89.6
   * - write setup at SS, ``func``
     - +136.9
     - +158.5
     - +156.7
     - +153.8
     - not kept
     - +124.0
   * - read setup at SS, ``func``
     - +757.1
     - +750.5
     - +762.7
     - +756.0
     - not kept
     - +814.4

Release 1.1's figures are those of run 11's extraction before its ECO. Write setup stays far above its target of +30 ps, and reads gain a little, since an earlier SRAM clock launches the read data earlier.

Clock arrival
-------------

``make clock-report`` at SS with the flow's own extraction:

.. list-table:: Clock arrival at SS (ps)
   :header-rows: 1

   * - sinks
     - base, 1.1 (ECO'd)
     - base, build 3 (routed)
     - final, 1.1 (ECO'd)
     - final, build 3 (routed)
   * - ``clk`` registers, min, mean, max
     - 308.6, 325.4, 347.0
     - 297.2, 319.3, 350.8
     - 293.0, 313.2, 338.5
     - 307.1, 323.0, 348.2
   * - ``clk`` port registers, spread
     - 16.8
     - 26.5
     - 36.6
     - 21.2
   * - SRAMs, min, mean, max
     - 319.2, 324.4, 334.0
     - 262.2, 284.8, 300.8
     - 306.9, 321.4, 330.9
     - 279.9, 288.2, 298.6

The SRAMs now reach their clock pins 35 ps before the registers' mean at SS, where they were with it before. The registers of build 3 include the 252 spare registers on ``clk``.

The worst SRAM hold paths at FF are still on the line buffers. With the derates taken off (``NOMINAL=1``), their SRAM clock pins arrive 0.9 to 3.4 ps after the registers behind ``u_linebuf.u_write_gate`` that launch their data, against 3 to 6 ps in release 1.1, and with the derates 19.0 to 24.3 ps after them, against 21.0 to 24.9 ps. The move thus took a stage off each SRAM's clock path, but the line buffers and their launching registers still part near the root, so sign-off's 5% derate on each separate branch sets these paths as before (design review, row 34). Their hold above +10 ps comes from the flow's repair at the aim above.

Hold ECO
--------

``make eco-endpoints`` and the ECO stage's own count give the class of endpoint that each added cell serves, following chains of added cells to the first cell that was there before:

.. list-table:: Cells added by the hold ECO
   :header-rows: 1

   * - endpoint
     - base, 1.1
     - base, build 2
     - base, build 3
     - final, 1.1
     - final, build 2
     - final, build 3
   * - SRAM inputs
     - 251
     - 108
     - 64
     - 234
     - 113
     - 34
   * - scan inputs (``SI``)
     - 1,383
     - 1,751
     - 1,476
     - 1,520
     - 1,704
     - 1,492
   * - register data
     - 417
     - 427
     - 524
     - 456
     - 367
     - 320
   * - other (clock gate enables and logic)
     - 137
     - 54
     - 49
     - 89
     - 17
     - 15
   * - all, and cells resized
     - 2,188, 483
     - 2,340, 474
     - 2,113, 480
     - 2,299, 488
     - 2,201, 414
     - 1,861, 437

SRAM inputs took a tenth of the ECO's cells in release 1.1 and take 2 to 3% now. Scan inputs take about 70%. A shift path runs from one register's ``QN`` straight to the next one's ``SI``, some 40 ps at FF, and wherever a chain passes from one leaf of the tree to another, the derate on the two separate branches and the skew between the leaves exceed it. Register data paths are the next class, for the same reason, on short paths between pipeline registers on different leaves. Neither class depends on the SRAM clock pins.

Not checked
-----------

The second build's final was overwritten before its SS and write figures were tabulated. The hold of build 3 after its ECO was not read by sign-off, since the release run reads its own.
