Physical design
===============

Dvina-IMD is laid out as one flat block in the ASAP7 kit, with its 20 SRAMs placed by rule and the standard cells around them. This chapter gives the outline, the places of macros and pins, the layers and the power grid, the scan chains, and the flow that builds them. The specification's floorplan and timing targets are not repeated here.

Outline
-------

The outline was frozen with the RTL, from the routed base design and the final drop's growth of 8%::

    core area = (macro area + routed standard-cell area x 1.08) / 0.54
              = (19,701 um2 + 24,175 um2 x 1.08) / 0.54 = 84,834 um2

The routed standard-cell area is that of run 05 (run record "Clock trees, routing and GDS"), the base RTL routed in the provisional outline: every logic, clock, repair and tie cell, without fill, decap and well taps. A 2:1 core of that area is 411.9 by 205.9 um. The height is rounded up to an even number of rows (0.54 um) and the width is twice the height, so the core is 412.56 by 206.28 um (85,103 um2) and the die, 1.08 um larger on every side, is 414.72 by 208.44 um. ``flow/floorplan.py outline`` writes these figures to ``build/flow/outline.mk`` and stops if a synthesized netlist would need a larger core at 54%.

Floorplan
---------

The outline is frozen, so ``flow/floorplan.py`` gives the places in um from the core's lower left corner. The floorplan hook reads the core and die from the database and hands them to ``flow/floorplan.py place``, which writes the ``place_macro`` and pin commands. Every macro stands flush with a core edge or at least 14 um from it, since shorter rows get no tap cells. The specification's floorplan tables give every macro, pin group and blockage as placed in the routed layout.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - 3 tile buffers (``u_in``)
     - stacked from the south edge, at x 18.414 um
     - MY, pins east
   * - 9 line buffers (``u_linebuf``)
     - against the north edge from x 108 um: one alone, then four facing pairs with 6 um channels, backs 0.54 um apart
     - R0 alone, then MY and R0 in each pair
   * - 4 coefficient buffers (``u_out``)
     - two columns of two from the south edge, 0.96 um apart in each column, a 30 um channel between them, the east column 14 um from the east edge
     - MY west, R0 east
   * - 3 context stores (``u_bits``)
     - 14 um above the south edge: a facing pair from x 184.14 um with a 6 um channel, and one 0.54 um from the back of the west coefficient column
     - MY, R0, R0
   * - neighbour store (``u_ctrl``)
     - 14 um above the south edge, 0.54 um from the back of the context-store pair
     - R0, pins west

Every SRAM pin lies on the M4 track grid relative to the macro's origin, so each macro's lower edge is moved onto that grid (a multiple of 0.048 um), up for macros in the south half and down for those at the north edge. Off the grid, the router found no access point for any macro pin. Macros side by side keep 0.54 um between them and stacked ones 0.96 um, because their edge obstructions on M4 broke the spacing rule where they touched. The three tile buffers are stacked 0.96 um apart in the same way.

The context stores and the neighbour store stand clear of the south edge, so the strip beneath them holds the register file beside its AXI4-Lite pins. Instances are matched to their slots by name pattern and taken in name order.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - stretch allowed (um from the core's corner)
   * - ``s_axis_*``
     - west
     - 9.823 to 196.457
   * - ``coef_*``
     - east
     - 2.456 to 122.786
   * - ``side_*``
     - east
     - 127.697 to 196.457
   * - ``scan_*``
     - south
     - 63.849 to 137.52
   * - ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``
     - south
     - 196.457 to 216.103
   * - ``s_axil_*``
     - south
     - 221.014 to 275.04

Pins are on M4 on the west and east edges and on M5 on the south edge. Once placed, macros and pins are fixed.

Keep-outs
~~~~~~~~~

Each SRAM input needs about 50 ps of hold at every corner, which takes about five hold buffers. A soft placement blockage in front of each pin edge keeps that room free of other logic, and repair may fill it. Its depth is::

    depth = inputs x 5 x 0.0875 um2 / (edge length x 0.5)

for a buffer of 0.0875 um2 at half density, which is 1.6 um for ``fakeram_256x64`` and 5.0 um for ``fakeram7_64x256``. The rows are cut 1 um around every macro.

Two soft strips, one in the middle of the analysis region and one in the middle of the loop region, between the context stores and the line buffers, hold 8% of the standard-cell area free for the final drop.

Layers
------

Signals are routed on M2 to M7. The chip-bus bands on M7 are 10.24 um wide at a pitch of 30.72 um, the first starting 10.24 um from the die's west edge. Each band is a routing blockage on M7 over the full die height, and the grid puts no M7 strap or via there.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of one net (um)
     - note
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - also across the SRAMs, joined to their M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     -
   * - M7
     - vertical
     - 0.544
     - two in each 20.48 um gap between bands
     - 2.56 um inside the ends of each gap, VDD and VSS alternating
   * - M8
     - horizontal
     - 1.6
     - 10
     -
   * - M9
     - vertical
     - 1.6
     - 20
     - the block's supply pins

Vias between M6 and M7 use a cut pitch of 0.078 um, and between M8 and M9 0.114 um, which keep the via spacing rules.

Static drop
~~~~~~~~~~~

The placed netlist (run 02) draws 634 mW of logic power at TT with 10% input activity, before a clock tree (``make report``, ``placed_power.txt``). With about 60 mW for the tree and 3 mW for each of the 20 SRAMs the block takes about 750 mW, or 1.07 A at 0.7 V over the core of 111,400 um2, a mean of j = 9.6 uA/um2. The activity is a default, not the workload's, whose power the sign-off run measures.

A strap of one net at pitch p carries i = j x p per um of its length. Fed from the layer above at points L apart, its largest drop is i x R x L^2 / 8, with R its resistance per um. The sheet resistances are those of the platform's wire values at minimum width (0.40 ohm per square from M6 up).

.. list-table::
   :header-rows: 1

   * - layer
     - R (ohm/um)
     - i (uA/um)
     - L (um)
     - drop (mV)
   * - M1 and M2 rails together
     - 27.9
     - 5.2
     - 5.4 (M5)
     - 0.5
   * - M5
     - 3.9
     - 52
     - 5.4 (M6)
     - 0.7
   * - M6
     - 1.3
     - 52
     - 20.5 (M7, widest gap)
     - 3.6
   * - M7
     - 0.74
     - 147
     - 10 (M8)
     - 1.4
   * - M8
     - 0.25
     - 96
     - 20 (M9)
     - 1.2
   * - vias M6 to M9
     -
     -
     -
     - about 1.3

The sum is 8.7 mV, 1.2% of the supply, against the limit of 3% (21 mV), so a hot spot at twice the mean density still passes. M7 sets the reach of M6, because the bands leave gaps of 20.48 um. With one M7 pair in each gap the M6 drop alone would be 8.1 mV and the sum about 15 mV, so each gap holds two pairs.

The sign-off run on run 07 measured the workload's power and drop, fed over the 21 M9 supply pins of each net at TT:

.. list-table::
   :header-rows: 1

   * - figure
     - hand estimate
     - sign-off, run 07
   * - power
     - 750 mW (default activity)
     - 141 mW (the ``workload`` run)
   * - worst static drop
     - 8.7 mV, 1.2%
     - VDD 11.0 mV (1.57%), VSS 13.4 mV (1.91%)

At a fifth of the power the measured drop is larger than the estimate, so the estimate misses most of the grid's resistance per unit of current, by about a factor of seven. It assumed feeds on every M9 strap and uniform current, while the sign-off analysis feeds each net at its pin shapes only and sees the cells' real spread. The grid pitch stands, because the drop stays under the 3% limit with a margin of 1.1 points. The limit would be reached near 220 mW, well above the final drop's expected growth of 8% in logic.

Clock trees
-----------

The tree builder runs on the placed design with clock wires estimated on M5, and the clock nets are routed on M5 to M7, where a wire has about a third of the resistance per um that the platform assumes for clocks. Its buffers are LVT (``BUFx4`` to ``BUFx12``). The SRAM clock pins hang on the register tree, and the tree balances the branches behind the 402 clock gates against the rest.

The ``axil_clk`` tree reaches its 148 registers about 80 ps after the port, against about 320 ps for the 29,948 sinks of ``clk``. Paths between the two clocks would then need hold buffers for the whole difference, so the hook after the tree (``flow/cts_repair.tcl``) inserts ``BUFx4`` stages at the ``axil_clk`` root until the mean arrival of its registers at the slow corner is within 12 ps of that of ``clk``. Eight stages of about 31 ps were needed in runs 06 and 07. The constraints are then read again, so that port budgets count from the mean arrival of the built tree, and setup and hold are repaired at both corners with 10 ps of hold margin.

``make clock-report`` gives the latency of each clock pin, midway between early and late arrival, at the slow corner with the final parasitics. Port registers are those that a data port reaches or that drive one, scan aside.

.. list-table:: Run 07, slow corner, extracted
   :header-rows: 1

   * - clock
     - sinks
     - pins
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - ``clk``
     - registers
     - 29,928
     - 307.3
     - 325.2
     - 348.0
     - 40.8
   * - ``clk``
     - port registers
     - 430
     - 313.2
     - 321.3
     - 331.4
     - 18.2
   * - ``clk``
     - SRAMs
     - 20
     - 318.4
     - 324.1
     - 334.3
     - 15.9
   * - ``axil_clk``
     - registers (all on port paths but one)
     - 148
     - 324.2
     - 324.9
     - 325.7
     - 1.6

Tree settings
~~~~~~~~~~~~~

The flow sets only the buffer list and M5 as the lowest clock layer. The tree builder's other settings are its defaults, and each suits this block for the reason below. The figures are those of the base's tree in run 09 (``4_1_cts.log`` and ``make clock-report``), and of the tapeout tree of run 12 where it differs. That tree also balances the 256 spare registers, and at SS its registers span 297.2 to 350.8 ps (53.6 ps) in the base and 307.1 to 348.2 ps in the final, the port registers 26.5 and 21.2 ps.

.. list-table::
   :header-rows: 1

   * - setting
     - default
     - why it stands
   * - leaf size and slew aim
     - leaves drive at most 64 pins, and aim at a slew of 37.5 ps at the registers
     - The largest leaf drives 45 pins and the largest register slew is 38.3 ps at SS, against the sign-off limit of 60 ps at TT. Smaller leaves would add buffers and insertion delay for slew that is not needed.
   * - distance between buffers
     - long clock wires are buffered while the tree is built
     - The core is 413 um wide, and the tree reaches every sink within 7 to 9 levels.
   * - skew bound
     - none given
     - The tree came out with 33.1 ps of skew over 29,948 sinks (38.4 ps extracted at SS), and the port registers lie within 16.8 ps, inside the port-skew limit of 30 ps about the mean. A tighter bound would buy nothing that sign-off asks for.
   * - useful skew
     - none
     - Setup closes without it (+39.7 ps at SS). Skew spent on setup would widen the spread that hold repair must cover.
   * - latency for late inputs
     - none (the tree is not delayed)
     - Port budgets count from the tree's mean arrival (Constraints), so a later tree gains the inputs nothing and costs insertion delay.
   * - non-default rules
     - double spacing on the upper half of the levels
     - Those nets routed clean, and the leaf nets keep plain rules, which leaves the rows' tracks to the logic.
   * - macro sinks
     - each SRAM clock pin on a leaf buffer of its own (``BUFx12``), balanced to the tree's mean arrival
     - An SRAM clock pin loads 25 fF, as much as a few dozen register clock pins, so a leaf of its own keeps its slew. The builder balances the SRAMs to the registers' mean (324.4 against 325.4 ps at SS in release 1.1), and their views give no internal clock delay, so there is nothing for it to take off. The hook after the tree then hangs each leaf buffer one level higher (SRAM clock pins one level higher), which brings the SRAMs to 284.8 ps against the registers' 319.3 ps at SS in the base (run 12).
   * - clock gates
     - branches behind gates balanced against the rest, gates not copied
     - Copies of the 402 gates would only add cells that the equivalence check must pair, and the gated branches already land within the tree's spread.

The one change that the SRAM analysis below supports is made after the tree is built (SRAM clock pins one level higher).

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

The thinnest hold margins of release 1.0 were on the SRAMs' write data at FF (+4.1 ps in the base), where the SRAM clock pin reads 21 to 25 ps later than the clock of the register that launches the data. ``make sram-clock-paths`` lists the ten worst SRAM hold paths at SS and FF with both clock paths cell by cell, and the leaf of each SRAM clock pin (run record "SRAM hold paths of the routed base"). In the routed layout of run 09 each side has seven buffers. The registers that launch the line buffers' write data (``u_linebuf.write_row``) hang behind the write gate ``u_linebuf.u_write_gate`` at the seventh level, and each SRAM pin on its own ``BUFx12`` leaf, also at the seventh level. Both paths share only the port, the root buffer and the first level (about 45 ps at FF) and part after the second of seven levels.

The lateness is mostly on-chip variation and not the tree. With the 5% derates removed the same ten SRAM pins arrive only 3 to 6 ps after their launching registers at FF (13 to 17 ps at SS), and the worst SRAM hold slack is +18.3 ps instead of +4.8 ps. Sign-off times the launch early (0.95) and the capture late (1.05), and credits back only the common 45 ps, so about 150 ps of separate path on each side turns into about 15 ps at FF (about 30 ps at SS). Against that stands a short data path (clock to output, one inverter and the wire, about 80 ps at FF) and the SRAM's hold time of 50 ps from its typical-only view. SS keeps more margin (+54.5 ps on the same pins) because the data path slows with the corner while the SRAM's hold time does not.

The SRAM clock pins can hang one level higher, on the net that feeds their leaf buffer, by moving each pin after the tree (the tree builder balances macro pins to the mean and takes no latency target for them). That removes the leaf stage of about 30 ps at FF and 57 ps at SS from the capture path, so the SRAM inputs would gain about 30 ps of hold at FF and need no hold cells, the read paths would gain about 57 ps at SS (their worst setup slack is +757 ps), and the write paths would lose the same 57 ps at SS (their worst is +136.6 ps, on ``u_bits.u_ctx_0``). The cost is a new clock tree, a full layout and sign-off run, and a slightly larger load on 20 level-6 nets.

SRAM clock pins one level higher
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts from release 1.2 make that change in a form that keeps each SRAM's own leaf buffer. After the tree is built, the hook after the tree (``flow/cts_repair.tcl``) finds every SRAM's clock pin by query (the clock pins of block masters). Its net must have that pin as its only sink, and its driver, the leaf buffer, and the buffer that drives the leaf buffer must both be buffers of the tree's list. The leaf buffer's input then moves from its net to the net that feeds its driver, so the SRAM skips one stage of the tree and still has a ``BUFx12`` beside it. The level it left loses one load, and the one it joins gains a buffer input of about 1 fF and a wire. The hook stops the flow unless all 20 leaves move. It runs after the tree builder's own repair of clock nets, and before the ``axil_clk`` root delay, the scan reorder and the repair, so all of them see the tree as it is handed over. It prints the worst hold at the SRAM inputs at the fast corner, with placement parasitics, before and after the move.

Moving the SRAM pin itself to the net above its leaf buffer would also skip a stage, but would hang its 25 fF on a net that reaches other leaves, slowing them and the SRAM's own edge. The SRAMs' views do not show a slow clock edge, since their delays do not change with clock slew.

The tree builder has no setting for this. It balances a macro's clock pin to the registers' mean arrival like any other sink, and takes an insertion delay for a macro pin only from the macro's timing view, which the SRAMs' views do not give. A negative internal clock delay written into a copy of the views would move the SRAMs by the same amount, but would make the flow's timing disagree with sign-off's, which reads the kit's views.

The targets on the routed layout before the hold ECO, with the sign-off command's extraction, are:

* hold at every SRAM input of at least +10 ps at FF, in ``func`` and ``scan_shift``
* setup of the worst SRAM write path of at least +30 ps at SS (release 1.1's base had +136.6 ps on ``u_bits.u_ctx_0``, so about +80 ps is expected)

After the hold ECO both revisions must meet release 1.1's ECO goals, hold of at least +10 ps at SS, TT and FF in both modes and setup of at least +30 ps at SS. ``make sram-clock-paths`` is run on the routed layouts of release 1.1 and 1.2 before their ECOs, and the ECO's added cells are counted by the class of endpoint that they serve. The clock report gives the SRAMs' new insertion delay. The SRAM pins are not port registers, so the port-skew limit of the specification does not bind them.

The flow's hold repair works on estimated wires, which read the SRAM inputs 3 to 5 ps kinder at FF than sign-off's extraction (run 12). After the constraints are read again, the hook therefore gives the SRAM clock pins a hold uncertainty of 20 ps, 10 ps above the constraints, so that the flow's repair after the tree and after global routing leaves that much more at the SRAM inputs. The figure stays in the flow's own constraints (``4_cts.sdc`` and after), and sign-off, the ECO and the views read the project's constraints with their 10 ps.

In run 12 the move alone raised the worst SRAM input hold at the fast corner from -16.1 to +10.8 ps in the base and from -16.7 to -6.1 ps in the final, with placement parasitics and before any repair (run record "SRAM leaf buffers one level higher"). The SRAMs now reach their clock pins about 35 ps before the registers' mean at SS. The move removes one stage from the SRAM's side, but the launching registers and the SRAM still part near the root, so most of the derate on the separate branches stays. In run 13 the worst SRAM input before the ECO held +21.1 ps at FF in the final, and +9.5 ps in the base (``u_linebuf.u_row_2_2.u_macro/wd_in[21]``), where the flow's repair had left it at +20.3 ps or more on its estimated wires. That 0.5 ps under the target stays open in ``signoff/pending`` after the three attempts of run 12 and 13, and the ECO takes it to +17.3 ps. Hanging each SRAM leaf on the branch of its launching registers (for the line buffers, the net ahead of ``u_linebuf.u_write_gate``) would share more of the path, but it depends on each SRAM's logic and is not done.

Routing
-------

Global routing with repair follows the tree, and the detailed router then works within M2 to M7 with the M7 bands blocked. In run 07 global routing left 30 gcell edges over their adjusted capacity, all with free tracks, and the detailed router ended with no violation. Every row is then filled, the final report extracts parasitics and writes the DEF, netlist and SPEF, and the GDS is merged with KLayout. The final database drops the M7 routing obstructions, so the M7 check on the routed design (``make check-floorplan CHECKED=.../6_final``) reads every routed wire and via instead.

Final revision
--------------

The final drop is laid out by the same flow and settings (``make REVISION=final finish``) from the patched copy of the sources. Its floorplan is the base's: the same outline, the same slots of ``flow/floorplan.py`` for the SRAMs (matched by instance name), the same bands and grid. Pins are placed from the base's pin placement (``build/flow/.../3_2_place_iop.tcl``) by ``flow/frozen_pins.tcl`` just before the timing-driven placement, because the pin step of the flow follows the new netlist and writes its database before its own hook. ``make REVISION=final check-floorplan FROZEN=<base 6_final.def>`` compares every macro's place and orientation, every pin's layer, shape and place, and every grid shape on M5 to M9 with the base's routed DEF, and fails on any difference (``tests/cases/floorplan_frozen``). The sign-off command's ``frozen`` check compares pins, pin order and outline with the same DEF, read under the final's top name.

Hold ECO
--------

From release 1.1 each revision's routed layout is handed over after a hold ECO (``make eco``, ``flow/eco_hold.tcl``). The flow's own hold repair works on estimated wires after global routing, which read about 10 ps kinder than the extracted layout on the SRAM inputs (run record "Scan chains reordered after the clock tree"), so hold closed with only +4.1 ps (base) and +1.2 ps (final) at FF. The ECO repairs hold on the routed database against the extracted layout instead, and changes nothing else:

#. The sign-off command extracts the routed layout with its release 1.0 configuration (``--only parasitics``), into ``pre_eco/parasitics``.
#. The ECO stage reads the routed database, times ``func`` and ``scan_shift`` at SS, TT and FF, each corner with its own libraries and that extraction (``flow/eco_scenes.tcl``), and removes the fill.
#. ``repair_timing -setup`` brings every endpoint to 35 ps of setup at SS by sizing in place and by swapping to a faster flavour, where the extracted layout leaves less. That is the goal of 30 ps with 5 ps for the final extraction.
#. ``repair_timing -hold`` aims every endpoint at 15 ps of hold at every scene, while setup keeps 30 ps. It may use the ``HB1xp67`` to ``HB4xp67`` delay cells (RVT and LVT), which the flow otherwise bars, and it moves no cell, swaps no pins and rebuilds no logic.
#. Every unchanged cell is locked while the detailed placer legalizes the new and resized ones into free sites.
#. The wires of every net on an added, resized or moved cell are removed, the incremental global route and the detailed router route those nets again, and the rows are refilled with the fill cells that they had.
#. The database goes to the flow's final report and GDS merge as the variant ``eco`` (``build/flow/results/asap7/dvina_imd/eco``), which writes the DEF, netlist, SPEF and GDS.

The margin of 15 ps is 10 ps, the ECO's target, with 5 ps for what the final extraction and the router's detours add. The ECO stage's own timing of the routed base read hold 0.6 ps kinder at FF than sign-off's (+4.8 against +4.1 ps) and setup the same within 0.1 ps.

``signoff/dvina_imd_eco.toml`` and ``signoff/dvina_imd_final_eco.toml`` include the same limits as release 1.0. Their ``[frozen]`` table compares the ECO'd layout with the routed one before the ECO and keeps the logic (sizes and buffers may change), the placement of every cell of the routed layout, the clock trees, the pins, the pin order and the outline, with nothing excepted. Their goals are the ECO's targets, hold slack of at least 10 ps and setup slack of at least 30 ps at every mode and corner. The final's ECO'd DEF is also held to the base's routed DEF in every macro, signal pin and grid shape by ``scripts/check_floorplan.py --frozen``.

In run 11 the ECO added 2,188 cells to the base and 2,299 to the final, resized 483 and 488, moved none and routed 4,569 and 4,875 nets again. Hold at FF rose from +4.1 to +16.5 ps and from +1.2 to +13.0 ps in both modes, setup at SS stayed at +39.6 and +51.6 ps, and standard-cell area grew by 0.5% (run record "Release run of the hold ECO").

In run 13, on the tapeout layouts of release 1.2, the ECO added 2,052 cells to the base and 1,813 to the final and resized 455 and 404, of which one in the final for setup. Only 26 and 1 of the added cells serve SRAM inputs, against 251 and 234 in run 11, and the rest serve scan inputs (1,477 and 1,425) and register data (503 and 367), whose short paths between leaves of the tree the derates make thin (run record "Release run of the tapeout layouts").

Metal-only ECO
--------------

Release 1.3 laid the lossless option's wrapped ``mb_qp_delta`` out on each revision's hold-ECO'd layout of release 1.2 with metal and vias alone. A script derived the patch from the layout netlist and the patched RTL's netlist, each patch gate took the nearest free spare of its kind within two group pitches, and the touched nets were routed again on M2 to M5 with every nearby wire held. The paths from the shadow's QP' through the patch needed two cycles to meet setup. The fix was tried and not released, and release 1.4 carries it in the RTL instead (specification, Release 1.4). The stage runs at commit 10f5029 (``git checkout 10f5029 && make signoff``), and its method and figures are given in the run record "Metal-only fix of release 1.3, trial".

Spare cells
-----------

The tapeout layouts of both revisions carry groups of spare cells, so that a functional fix found after the base layers are released can be made by changing metal and via masks only. The groups are placed over the whole core, the channels beside the SRAMs included, and every standard-cell site lies within 30 um (Manhattan) of the centre of a complete group.

.. list-table:: One spare group (``flow/spare_group.txt``)
   :header-rows: 1

   * - members
     - cell
     - use in a fix
   * - ``inv0`` to ``inv2``
     - ``INVx2``
     - inversion, the second input of an AND or OR made from a NAND or NOR, a constant 1 from the tie
   * - ``buf0``
     - ``BUFx4``
     - a repeater on a long fix wire, or a delay on a short path
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - ``NAND2x1``, ``NOR2x1``
     - two-input logic, enables and masks
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - compound logic in one stage, carry terms
   * - ``mux0``, ``mux1``
     - ``AO22x1``
     - a 2:1 select with one inverter on the select, since the library has no mux
   * - ``xor0``, ``xnor0``
     - ``XOR2x1``, ``XNOR2x1``
     - compares and single sum bits
   * - ``sum0``, ``sum1``
     - ``FAx1``
     - adder and incrementer bits, with inverted sum and carry outputs
   * - ``flop0``, ``flop1``
     - ``SDFHx1``
     - a new register or a retimed one
   * - ``tie``
     - ``TIELOx1``
     - holds every input of the group low

The gates are LVT, because a late fix usually lands on a path that was closed without it, such as the header sum of ``imd_bits_cost`` (+80.9 ps at SS in the final), and the flavour cannot change after the base layers. The 128 groups' 2,304 LVT gates add leakage of no account against the block's. The registers are RVT, the flavour of 95% of the design's registers, so a spare register has the timing of the ones beside it. The tie cell is RVT. A group holds 18 gates, two registers and the tie cell in 10.91 um of row (2.95 um2).

Size of a group
~~~~~~~~~~~~~~~

The groups were sized for the three likeliest late fixes of the final drop's ``mb_qp_delta`` costing: two of its known limits (specification, Final RTL drop, Known limits) and the lossless option's wrap, which release 1.4 carries in the RTL. Each is local to ``imd_bits_cost``, and their logic was estimated from the registers that the RTL already has (``delta_bits`` and ``delta_rate`` of each option).

.. list-table::
   :header-rows: 1

   * - fix
     - logic
     - gates
     - registers
   * - no ``mb_qp_delta`` cost for a 4x4 or 8x8 plane-macroblock without a nonzero level
     - an OR of the four coded-block-pattern bits and the 16x16 flag, and an AND on each of the 5-bit ``delta_bits`` of both options
     - about 14
     - none
   * - lossless option wrapped to ``64 - QP'`` above QP' 32
     - a compare with 32 and a 6-bit two's complement of QP' in front of the existing bit-count table, with a select
     - about 26, 12 of them sum bits or selects
     - none, ``delta_bits[1]`` stays the register
   * - unary CABAC bins of ``mb_qp_delta``
     - ``m + 1`` bins at a fixed rate added into the 9-bit ``delta_rate``
     - about 45, of which about 18 sum bits
     - none to two

A fix then takes 14 to 45 gates, with sum and select terms, and rarely a register. A group gives four sum cells (two full adders, an XOR and an XNOR) and two selects, so the smallest fix fits the nearest group and its neighbour, and the largest draws on the four or five groups nearest the logic, within about two group pitches. A larger group would put most of its cells where no fix of this kind will reach them. Two registers a group give 256 spare registers over the block, for a retimed path or a small state machine.

Number and pitch
~~~~~~~~~~~~~~~~

The groups stand on a square grid of 16 columns and 8 rows over the core (a pitch of 25.785 um in both directions), each at the centre of its grid cell, so that no site of a cell lies more than 25.8 um from its centre. The remaining 4.2 um of the 30 um limit cover the moves of legalization. A grid point that falls on a macro or its halo is moved to the nearest row site outside it, into the channel beside the macro. Where the row there is shorter than a group, as in the 3.9 um channels between the line-buffer SRAMs, the group continues on the rows above and below, so it stands as a block of a few rows. Points are then added at the site farthest from every group until every sampled site is within 25.8 um of one, which the grid already gives. This makes 128 groups, 2,688 cells and 377 um2, about 1.5% of the standard-cell area.

Ties, clock and scan
~~~~~~~~~~~~~~~~~~~~

Every input of a group's gates and the ``D``, ``SI`` and ``SE`` pins of its registers are on the net of the group's own tie cell. The tie net then stays within the group, a fix cuts one input from it on M1 or M2 beside the cell, and no input reaches a supply rail directly. Inputs are held low, which leaves every output at a fixed level.

The spare registers' ``CLK`` is connected before the tree is built, so the tree builder balances them as ordinary sinks. A fix then uses a register with a clock arrival that sign-off has already timed, because a metal-only fix cannot add a branch to the tree. ``flop1`` of the four groups nearest the mean place of the ``axil_clk`` registers is on ``axil_clk``, so that a fix in the AXI4-Lite registers (``imd_regs``, 315 registers in the final) finds a register of its own clock, and every other spare register is on ``clk``. The registers have no reset pin, like the design's own (synthesis maps every register to ``DFFHQN``, whose scan twin is ``SDFH``), and a fix that needs a reset builds it with a spare gate ahead of ``D``, as the design's registers do.

The spares join no scan chain. An unused spare register holds 0 and drives nothing, so in a chain it would only test itself, and the chains keep their stitching and lengths. A fix that takes a spare register must stitch it on metal, with ``SE`` on ``scan_en`` and ``SI`` and ``QN`` between two neighbours of a chain of its clock, or list its logic's faults as untested. The chain checks leave out instances named ``spare_*``, fail on any other scan register outside a chain, and fail on a spare register in a chain.

Placement and protection
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` runs after the timing-driven global placement of each revision (the flow's hook after global placement) and places the groups as above. It finds the rows, macros and clock nets by query, lays each group's cells side by side at its point, ties their inputs, connects the spare registers' clocks and the supplies, and names every instance ``spare_<group>_<member>``. The detailed placement then puts them on legal sites, and its hook (``flow/spares_fix.tcl``) makes every spare FIRM, so that no later legalization moves it, the hold ECO's included. The gates, the tie cells and the tie nets are marked don't-touch, so that repair, resizing and buffer removal leave them alone. The registers are marked only after the tree is built, because the tree builder stops on a don't-touch sink. The same script, with the same grid, serves the final revision, whose macros, pins and grid are the base's.

Spare check
~~~~~~~~~~~

``scripts/check_spares.py`` (``make check-spares``, on ``CHECKED``) reads a placed or routed DEF with the kit's LEFs and ``flow/spare_group.txt``. It lists the spares by cell with their count and area, and gives their total as a share of the standard-cell area, which counts logic, clock, repair and tie cells without fill, decap and taps, the spares included. A group is complete when every member of ``flow/spare_group.txt`` is present under the name ``spare_<group>_<member>`` with its cell and is placed or fixed, and its place is the centre of the bounding box of its members. The sites are those of every row whose centre lies outside each macro's outline grown by the rows' halo of the flow (1 um). The distance of a site is the Manhattan distance from its centre to the nearest complete group. The check finds the greatest distance exactly by sweeping each row in both directions, reports it with its site, and fails above 30 um. It also fails on a layout without spares, on an incomplete group, on a spare whose name names no member of the group, on a gate input or a register's ``D``, ``SI`` or ``SE`` that is not on its own group's tie net, and on a register whose ``CLK`` is unconnected, on a tie net, or not reached from a clock port through buffers, inverters and clock gates. ``make test-checks`` shows it failing on the layouts in ``tests/cases/spares_bad`` and passing the one in ``tests/cases/spares_good``. Once a fix takes a spare, its group no longer passes, so the check serves the layouts before any fix.

Scan
----

Synthesis maps every register to ``DFFHQN``, whose scan twin ``SDFH`` has the same inverted output. After the floorplan, ``flow/scan_swap.tcl`` rebuilds each flop as ``SDFH`` under its own name, with ``SE`` on ``scan_en``. After a first global placement, ``flow/scan_stitch.tcl`` orders the flops of each clock in a snake over strips of 5.4 um and stitches them:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
   * - 0 to 14
     - ``clk``
     - equal to within one flop
   * - 15
     - ``axil_clk``
     - all its flops

The chains invert at every flop. ``scan_out`` leaves its tie-off for the last flop's output, and the timing-driven placement that follows builds the ``scan_en`` buffer tree through repair.

Once the clock tree stands, ``flow/scan_reorder.tcl`` restitches each chain so that flops on one leaf of the tree follow each other. It walks the chain from ``scan_in`` through any repeaters that timing repair put on a shift path (every cell whose signal pins are ``A`` and ``Y``, clock inverters included), groups its flops by the net on their clock pin, and takes the leaf with a flop nearest the last one placed, nearest flop first within a leaf. The repeaters of the old shift paths are removed. Each chain keeps its flops and its last flop, so the lengths stay as above and no chain ends on a synchronizer. The snake order had put neighbours on different leaves, whose skew exceeded the short shift path, and the reorder halved the hold buffers (run record "Scan chains reordered after the clock tree").

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - files
   * - ``func``
     - ``constraints/func.sdc``, ``constraints/func_case.sdc``
   * - ``scan_shift``
     - ``constraints/scan_shift.sdc``

The flow times ``constraints/func.sdc`` alone, with ``scan_en`` free, so that shift paths get hold repair. Port budgets count from the mean clock arrival through the sign-off command's procedure, so the SDC must be sourced again once the clock tree is built.

Flow
----

.. list-table::
   :header-rows: 1

   * - target
     - result under ``build/``
   * - ``synth``
     - ``synth/dvina_imd.v`` for layout, and ``synth/dvina_imd_units.v`` with the five large units kept, for the equivalence check
   * - ``floorplan``
     - outline, macros, pins, bands, keep-outs, taps, scan swap and grid: ``2_floorplan``
   * - ``global-place``
     - first placement, scan stitching, timing-driven placement and the spare groups: ``3_3_place_gp``
   * - ``place``
     - repair, detailed placement and timing repair: ``3_6_place_repair_timing``
   * - ``report``, ``images``
     - placed timing at both corners, Vt mix, a trial global route, and pictures
   * - ``check-floorplan``, ``early``
     - the checks below, on ``CHECKED`` (the placed stage by default)
   * - ``equivalence-rtl``, ``equivalence-layout``, ``equivalence``
     - the synthesized netlist against the RTL unit by unit and then flat, the netlist of ``CHECKED`` against the synthesized one, both
   * - ``cts``
     - clock trees, the ``axil_clk`` root delay and repair: ``4_cts``
   * - ``global-route``, ``route``
     - global routing with repair: ``5_1_grt``; detailed routing and fill: ``5_route``
   * - ``finish``
     - final report, DEF, netlist, SPEF and the merged GDS: ``6_final``
   * - ``eco``
     - the sign-off command's extraction of ``6_final`` and the hold ECO on it, then the final report and GDS: ``eco/6_final``
   * - ``eco-endpoints``
     - the ECO's added cells by the class of endpoint that they serve, against ``6_final``
   * - ``clock-report``, ``scan-shift``, ``path-report``, ``sram-clock-paths``
     - clock figures, the scan shift simulation, the worst endpoints and the SRAM hold paths with both clock paths, on the layout handed over (``eco/6_final``; ``HANDOFF_VARIANT=base`` takes ``base/6_final``)
   * - ``views``, ``clock-insertion``
     - the hand-off views of the layout handed over in ``views/``, and clock arrival at the registers at SS and FF, as the integration notes give them
   * - ``chip-read``
     - the views read in a chip of one instance and set beside the block's own port timing, in ``chip_read/`` (Integration, Chip-level read)
   * - ``band-route``, ``band-route-bad``
     - a chip bus routed through the M7 bands of the views' abstract, and the same with one band obstructed, which must fail, in ``band_route/`` (Integration, Bus route through the bands)
   * - ``check-spares``
     - the spare check of ``CHECKED``
   * - ``signoff``
     - the ECO'd layout built, the whole sign-off run with the ECO's configuration recorded in ``runs/signoff.csv``, then the project's own checks on it, the spare check, the views, the chip-level read and the band route included
   * - ``signoff-routed``
     - release 1.0's configurations on the routed layouts before the ECO, on request
   * - ``ci-layout``
     - synthesis through global placement, ``equivalence-layout``, ``check-floorplan`` and ``early``, as CI runs it

Each stage writes its database and a DEF in ``build/flow/results/asap7/dvina_imd/base`` (the ECO in ``eco`` beside it), and a stage is redone only when its inputs change. The settings that steer synthesis and layout are kept in ``build/settings.txt``, which changes only with them.

The flow takes about 8 to 10 minutes from synthesis to GDS on six to eight threads at about 157,000 logic cells (runs 06 and 07), of which detailed routing takes under one.

Checks
------

``scripts/check_floorplan.py`` holds a placed or routed DEF and the flow's settings to the targets of this chapter: the frozen outline, with room for the synthesized area, utilization at most 62% without fill and taps, macro groups, orientations and edge distances, pin edges facing no other macro, the hold room at most 60% full, ports on their edges and layers, the M7 bands blocked before routing and free of supply shapes and of routed wires and vias, signals on M2 to M7 at the slow and fast corners, and the chains traced from each ``scan_in`` to its ``scan_out``. ``scripts/count_vt.py`` fails when SLVT cells pass 32%. ``make test-checks`` shows both failing on the cases in ``tests/cases``.
