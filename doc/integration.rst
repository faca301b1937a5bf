Integration
===========

Dvina-IMD is delivered to the chip as one hard block in ASAP7, with its 20 SRAMs inside and a single supply. Signals enter and leave at the west, east and south edges on M4 and M5, the supply is taken from M9 straps over the whole block, and the chip's buses may cross it from north to south in reserved bands on M7. Release 1.7 hands over both revisions laid out again from the RTL of release 1.7 by the flow of release 1.2, with the scan reorder of release 1.5. The layouts carry spare-cell groups and hang the SRAM leaf buffers one level higher in the clock tree, and each has had a hold ECO that added delay cells in free sites and changed no pin, macro, grid shape, clock tree or cell place (Revisions). The outline, pins, bands, grid and port budgets are those of every earlier release. The figures of the layouts handed over are given in Revisions, Scan and Power and drop. Elsewhere a figure named for a run is from that run (runs 13 and 14 are release 1.2's layouts), and one named for no run is from run 08, the layout of the run record "Scan chains reordered after the clock tree". Every later layout keeps the floorplan, pins and grid of run 08. Coordinates are in um from the die's lower left corner with the block placed R0.

Outline
-------

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - lower left corner (um)
   * - die
     - 414.72
     - 208.44
     - 0, 0
   * - core
     - 412.56
     - 206.28
     - 1.08, 1.08

The outline is frozen, and the final revision keeps it (Revisions).

Pins
----

Signal pins are 0.024 um wide and 0.084 um deep, flush with the die edge. The north edge has no pins. The spans below are those of the pin centres along the edge, read from the LEF abstract of run 08 (``make views``). They are the spans of the specification's pin table (specification, Floorplan) moved by the core's offset of 1.08 um.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - pins
     - span along the edge (um)
   * - macroblock input (``s_axis_*``)
     - west
     - M4
     - 132
     - y 85.26 to 142.96
   * - coefficient stream (``coef_*``)
     - east
     - M4
     - 260
     - y 3.56 to 69.52
   * - side information (``side_*``)
     - east
     - M4
     - 67
     - y 128.84 to 135.18
   * - scan (``scan_*``)
     - south
     - M5
     - 33
     - x 71.05 to 138.54
   * - clocks and resets
     - south
     - M5
     - 4
     - x 197.58 to 197.87
   * - AXI4-Lite (``s_axil_*``)
     - south
     - M5
     - 106
     - x 222.16 to 276.11

The four clock and reset pins stand 0.096 um apart:

.. list-table::
   :header-rows: 1

   * - pin
     - centre x (um)
   * - ``axil_rst_n``
     - 197.580
   * - ``rst_n``
     - 197.676
   * - ``axil_clk``
     - 197.772
   * - ``clk``
     - 197.868

The 602 signal pins and the two supply pins make 604 in all. Port directions, widths and clocks are given in the interface chapter (Interface, Ports).

Supply
------

The block has one power net ``VDD`` and one ground net ``VSS``. Its only supply pins are the M9 straps of its grid, which run over the core's full height (y 1.071 to 207.369). There is no ring and no supply pin on a lower layer.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width (um)
     - first strap, x (um)
     - pitch (um)
   * - ``VDD``
     - 21
     - 1.6
     - 2.28 to 3.88
     - 20
   * - ``VSS``
     - 21
     - 1.6
     - 12.28 to 13.88
     - 20

The chip's grid must connect to every one of the 42 straps. The block's static drop was measured with each strap held at the supply over its whole shape (Power and drop), so any drop in the chip's grid up to the straps adds to the block's own. At the larger workload power of the two revisions and 0.7 V the block draws::

    I = 142.3 mW / 0.7 V
      = 203 mA, or 9.7 mA for each strap

The straps below M9 (M1 and M2 rails, M5, M6, M7 and M8) are inside the block and are derived in the physical design chapter (Physical design, Power grid).

Chip-bus bands
--------------

A third of the M7 tracks over the block is kept for the chip's buses, as 14 vertical bands over the die's full height. Each band is 10.24 um wide at a pitch of 30.72 um (10.24 / 30.72 = 1/3), and the first starts 10.24 um from the die's west edge. The last is cut to 5.12 um by the east edge.

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
   * - 1
     - 10.24 to 20.48
   * - 2
     - 40.96 to 51.20
   * - 3
     - 71.68 to 81.92
   * - 4
     - 102.40 to 112.64
   * - 5
     - 133.12 to 143.36
   * - 6
     - 163.84 to 174.08
   * - 7
     - 194.56 to 204.80
   * - 8
     - 225.28 to 235.52
   * - 9
     - 256.00 to 266.24
   * - 10
     - 286.72 to 296.96
   * - 11
     - 317.44 to 327.68
   * - 12
     - 348.16 to 358.40
   * - 13
     - 378.88 to 389.12
   * - 14
     - 409.60 to 414.72

The bands hold no wire, via or strap of the block. ``scripts/check_floorplan.py`` checks this on the routed DEF, and the views' check holds the LEF abstract's M7 obstructions clear of them. The offsets hold for the block placed R0 or MX. Mirrored about the y axis, the bands move to 414.72 um less these offsets.

M7 is vertical in the kit's technology LEF, with a pitch of 0.064 um, a width of 0.032 um and a spacing of 0.032 um, and the platform's M7 tracks start 0.016 um from the die's west edge. The band offset of 10.24 um is 160 pitches and the band pitch of 30.72 um is 480, so the wire on a band's first track has its west side on the band's west edge. A full band holds::

    10.24 um / 0.064 um = 160 tracks

The last band, cut to 5.12 um, holds 80. The 14 bands therefore offer 13 x 160 + 80 = 2,160 tracks, a third of the 414.72 / 0.064 = 6,480 M7 tracks over the block.

Bus route through the bands
---------------------------

A trial top checks that a chip bus can cross the block through the bands with nothing but the LEF abstract and the kit's technology LEF. ``make band-route`` builds it from the abstract of ``make views`` as it stands, and ``make REVISION=final band-route`` from the final's. The target never rebuilds the views, and it fails if the abstract is missing.

``scripts/band_top.py`` writes the top's DEF and netlist into ``build/band_route/route/`` (``build/final/band_route/route/`` for the final). The die is 437.76 x 231.48 um, with the block placed R0 at (11.52, 11.52) um and no standard cells. The margin of 11.52 um is 180 M7 pitches, so the block's tracks fall on the top's. The bus has 128 nets, ``bus[0]`` to ``bus[127]``, each from a pin on the top's north edge to a pin on its south edge at the same x. The pins are 0.032 x 0.128 um on M7 and stand on band tracks. The nets are shared among the bands by their tracks, 10 in each of bands 1 to 6, 9 in each of bands 7 to 13 and 5 in band 14, and spread over each band from its first track to its last.

``flow/band_route.tcl`` routes the bus with global routing on M6 and M7 and detailed routing on M7 alone. It writes the routed DEF and reports the router's violations, the unrouted nets, and for each net the layers that it uses over the block's outline. Global routing needs a layer in each direction, so M6 stays in its range. The bus is held to M7 in detailed routing because the bands exist on M7 only. On the base with M6 allowed as well (``make band-route BUS_MIN_LAYER=M6``), the router moved the nets on the first track of bands 4, 7 and 10 five tracks east for part of their length, with M6 jogs over the block, and the check failed. The global routing cells are 15 tracks (0.96 um) wide, and the cell that holds a band's first track has only five of them in the band. Where the block's obstructions fill the other ten, the global route of the net on that track ran partly in the next cell, and the detailed router followed it.

``scripts/check_band_route.py`` reads the routed DEF, the router's violation report and the script's report. It fails when the router reports a violation, when a net is unrouted or its wires do not join its two pins, when a net uses a layer other than M7 over the block or does not cross it, and when a net's M7 wire over the block leaves the band under its pins. It also fails when the script's report and the DEF disagree, or when a report line is missing or not understood.

The abstracts of release 1.7 (run 19) routed the same bus with the same figures on both revisions: 128 nets, 0 violations and 26,680.3 um of M7 over the block, each net in its own band, and the copy with band 7 obstructed failed on 9 shorts.

.. list-table:: Bus route on release 1.1's abstracts (run 11), ``make band-route THREADS=4``
   :header-rows: 1

   * - figure
     - base ``dvina_imd``
     - final ``dvina_imd_final``
   * - nets
     - 128
     - 128
   * - router violations
     - 0
     - 0
   * - unrouted nets
     - 0
     - 0
   * - layers over the block
     - M7 alone, every net in its own band
     - M7 alone, every net in its own band
   * - M7 over the block
     - 26,680.3 um (128 x 208.44 um)
     - 26,680.3 um
   * - all wire
     - 29,623.3 um
     - 29,623.3 um
   * - global and detailed routing
     - 1.4 s
     - 1.3 s
   * - whole target, peak memory
     - 2.4 s, 210 MB
     - 2.2 s, 190 MB

Every net runs straight on its pins' track from edge to edge. The times vary by about half a second between runs on this machine. The check's lines on the base::

    band route: 128 nets, 0 violations, 26680.3 um of M7 over the block
    band route: nets by band 1: 10, 2: 10, 3: 10, 4: 10, 5: 10, 6: 10, 7: 9, 8: 9, 9: 9, 10: 9, 11: 9, 12: 9, 13: 9, 14: 5
    band route: pass, every net crosses the block on M7 in its own band

``make band-route-bad`` copies the abstract into ``build/band_route/bad/`` with an M7 obstruction over band 7 (x 194.56 to 204.80 um) for the block's full height, routes the same bus, and passes only when the check fails on the router's violations. On both revisions the nine nets of band 7 (``bus[60]`` to ``bus[68]``) stayed on their tracks through the obstruction, each with a short against the block, and the check failed::

    band route: the router reports 9 violations: Short 9
    band route: 128 nets, 9 violations, 26680.3 um of M7 over the block
    band route: FAIL, 1 problems

That target took 3.6 s on the base and 3.4 s on the final. ``make test-checks`` shows the same failure in about 2 s on a stand-in abstract of 81.92 x 40.96 um with three bands (``tests/cases/band_stand_in``), which routes 12 nets clean and fails on 4 shorts with its second band obstructed.

``make band-tracks`` draws a straight M7 wire from pin to pin on each of the 2,160 band tracks (``build/band_route/tracks/``) and runs the router's rule check on the wires as drawn, without routing. It found no violation on either revision, and the check passed, so every band track clears the abstract's obstructions with their spacing. The router does not fill the bands, though. On the base, ``make band-route BAND_NETS=1080`` (every other track) routed clean in 2.3 s, 1,440 nets left 735 unrouted, and with 1,800 and 2,160 nets the layout script stopped in global routing on overflow. A bus wider than about half the band tracks should be drawn straight or routed with guides of its own.

The trial does not show the following:

- crosstalk and coupling between the bus and the block's own wires on M6 and M8, or the bus's delay, since the abstract carries no nets of the block and nothing was timed
- buses on M8 or M9, which have no bands. The block's M8 straps run every 10 um across it and its M9 straps are its supply pins
- the block mirrored about the y axis, where the bands move (Chip-bus bands)
- wires of a chip router that may use M2 to M6 over the block. The abstract obstructs those layers only where the block has shapes, so such a router could place wires over the block outside the bands, and the trial keeps the bus on M7
- a sign-off check of the merged layout, since only the router's own rule check against the abstract was run

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 1.176 ns (850 MHz)
     - the chip's core clock
   * - ``axil_clk``
     - 2.352 ns (425 MHz)
     - ``clk``'s source divided by two outside the block, its rising edges on every other rising edge of ``clk``

The two clocks are related. Paths between them are timed with one core period and have no synchronizer (specification, Clocks and resets). The chip must bring the two clock ports within 50 ps of each other, in function and on the tester. The constraints add those 50 ps to the uncertainty of every crossing, which is 85 ps for setup and 60 ps for hold against 35 ps and 10 ps inside each clock.

The chip's tree should reach the block's clock ports early by the block's insertion delay, so that the block's registers and the chip's registers that face them are clocked together. The port budgets (Port budgets) count from that mean arrival. The table gives the arrival at the clock pins, midway between early and late arrival, from the port edge. It was measured by ``make clock-insertion`` on the ECO'd base of run 18, the release run of release 1.6, with the sign-off run's parasitics, one corner in each session. Port registers are those that a data port reaches or that drive one, scan aside. The registers include the spare registers, 252 on ``clk`` and 4 on ``axil_clk``.

.. list-table:: Clock arrival in the base, run 19, extracted
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - count
     - mean (ps)
     - min (ps)
     - max (ps)
     - spread (ps)
   * - ``clk``
     - registers
     - SS
     - 31,048
     - 324.6
     - 304.5
     - 352.7
     - 48.2
   * - ``clk``
     - on ports
     - SS
     - 434
     - 316.0
     - 307.8
     - 332.2
     - 24.4
   * - ``clk``
     - SRAMs
     - SS
     - 20
     - 293.2
     - 273.5
     - 301.7
     - 28.2
   * - ``axil_clk``
     - all
     - SS
     - 153
     - 339.2
     - 337.7
     - 340.8
     - 3.1
   * - ``clk``
     - registers
     - FF
     - 31,048
     - 191.7
     - 176.1
     - 211.8
     - 35.8
   * - ``clk``
     - on ports
     - FF
     - 434
     - 187.6
     - 179.6
     - 202.8
     - 23.1
   * - ``clk``
     - SRAMs
     - FF
     - 20
     - 176.2
     - 160.6
     - 187.3
     - 26.7
   * - ``axil_clk``
     - all
     - FF
     - 153
     - 180.9
     - 179.1
     - 182.6
     - 3.5

148 of the ``axil_clk`` registers are on ports. The ``axil_clk`` root has delay stages that match its mean arrival to that of ``clk`` at SS (Physical design, Clock trees), here 14.6 ps later. At FF these stages are faster than the deeper ``clk`` tree, so ``axil_clk`` reaches its registers 10.8 ps before ``clk`` reaches its own. Sign-off timed the crossings with this difference, and it is inside the block. The SRAMs reach their clock pins about 31 ps before the registers' mean at SS and 16 ps at FF, since their leaf buffers hang one level higher than the tree builder put them (Physical design, SRAM clock pins one level higher). The chip's tree balances the ports to the figure of each clock. The final's arrival is given in Revisions.

Resets
------

``rst_n`` resets the core on ``clk`` and ``axil_rst_n`` resets the registers on ``axil_clk``. Both are active low and synchronous to their own clock. Each is registered at its port and passes a pipeline of registers before it acts, and the interface chapter gives the cycles that this takes and the full behaviour (Interface, Resets). The clocks must run while a reset is asserted, because the reset moves through registers and every clock gate opens while its unit's reset is asserted. Each reset may be asserted alone and in any order, and a reset of one domain leaves the other working.

.. list-table::
   :header-rows: 1

   * - reset
     - while asserted
     - after it is released
   * - ``rst_n``
     - ``s_axis_tready``, ``coef_valid`` and ``side_valid`` are low, the work in flight is dropped, and ``MB_COUNT`` (and ``AQ_LOADS`` in the final revision) clear. The registers keep their values.
     - ``s_axis_tready`` rises if ``CTRL.ENABLE`` is 1, and beats are discarded until a beat 0 with ``s_axis_tuser`` high.
   * - ``axil_rst_n``
     - The AXI4-Lite port accepts nothing and gives no response, and every register returns to its reset value, so ``CTRL.ENABLE`` is 0. A picture in flight finishes with its own settings once input resumes.
     - The ready outputs rise, and software must set ``CTRL.ENABLE`` again.

The handshakes of each reset are held low from the first cycle after its port is sampled low, so a pulse as short as one cycle takes or sends no transfer that the reset then drops or cuts (specification, Clocks and resets). Each reset port has the input budget of its clock (Port budgets).

Port budgets
------------

The block is signed off with the budgets below (``[[timing.port]]`` of ``signoff/dvina_imd.limits.toml``, and ``constraints/func.sdc`` and ``constraints/scan_shift.sdc``). Each delay counts from the mean arrival of the port's clock at the block's registers, not from the clock port. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. A weaker driver or a larger load than these must be timed again with the views.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - input delay, min to max (ns)
     - output delay, min to max (ns)
   * - ``func``
     - ``s_axis_*``, ``coef_*``, ``side_*``, ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to ``scan_out[14]``
     - ``clk``
     - 0 to 0.470
     - 0 to 0.530
   * - ``func``
     - ``s_axil_*``, ``axil_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``axil_clk``
     - 0 to 1.18
     - 0 to 1.18
   * - ``scan_shift``
     - every port but the clocks, on the clock of the same port in ``func``
     - ``clk`` or ``axil_clk``, 10 ns each
     - 0 to 4.0
     - 0 to 4.0

The paths that these budgets leave inside the block are derived with the timing targets (specification, Timing targets). A minimum delay of 0 means that an input must hold, and an output holds, until the mean arrival. In ``func``, ``scan_en`` is held at 0 by case analysis, so the chip must tie it low or drive it low outside test. Thirteen AXI4-Lite input bits are read by no logic (``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``s_axil_wdata[31:24]`` and ``s_axil_wstrb[3]``), because the registers are words at word addresses with no bit above 23.

Scan
----

The block has 16 scan chains with a common ``scan_en``. Chains 0 to 14 hold the flip-flops of ``clk``, balanced to within one flip-flop, and chain 15 holds those of ``axil_clk``. The kit's scan flip-flop has only an inverted output, so the data is inverted at every flip-flop of a chain, and a bit that enters ``scan_in`` leaves ``scan_out`` inverted when the chain's length is odd.

.. list-table::
   :header-rows: 1

   * - revision
     - chains
     - clock
     - flip-flops each
     - ``scan_out`` against ``scan_in``
   * - base
     - the shorter of 0 to 14
     - ``clk``
     - 2,053
     - inverted
   * - base
     - the longer of 0 to 14
     - ``clk``
     - 2,054
     - true
   * - base
     - 15
     - ``axil_clk``
     - 149
     - inverted
   * - final
     - the shorter of 0 to 14
     - ``clk``
     - 2,091
     - inverted
   * - final
     - the longer of 0 to 14
     - ``clk``
     - 2,092
     - true
   * - final
     - 15
     - ``axil_clk``
     - 316
     - true

The chain order changes with every layout, so the length of each chain and its order are read from each revision's netlist. The tester drives both clock ports at 100 MHz during shift with ``scan_en`` high and must keep them within 50 ps of each other. A full load takes as many shift cycles as the longest chain holds flip-flops, about 20 us. Capture pulses one clock at a time, a ``clk`` edge with ``axil_clk`` held and then an ``axil_clk`` edge with ``clk`` held (specification, Test).

Power and drop
--------------

The figures come from the sign-off command's ``power`` and ``ir`` checks on the layouts handed over, at TT with the activity of the workload test. The static drop is computed with every M9 strap held at the supply over its whole shape (Supply).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - limit
   * - power at the workload
     - 141.1 mW
     - 140.8 mW
     -
   * - static drop of the worst rail
     - 1.91%
     - 1.90%
     - 3%

Any drop in the chip's grid up to the straps adds to the block's own. Against the limit of 3%, the worst rail of either revision leaves 1.10 points, or 7.7 mV at 0.7 V, for the chip's grid.

Spare cells
-----------

Both revisions carry 128 groups of spare cells for metal-only fixes (Physical design, Spare cells). Each group holds 18 LVT gates (three ``INVx2``, a ``BUFx4``, two each of ``NAND2x1``, ``NOR2x1``, ``AO22x1`` and ``FAx1``, and one each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``XNOR2x1``), two RVT ``SDFHx1`` registers and a ``TIELOx1``, 2.95 um2 in all. The groups stand on a grid of 16 by 8 over the core, moved off the macros, so that every row site lies within 30 um of the centre of a group. The spares take 377 um2, about 1.5% of the standard-cell area.

Every spare is named ``spare_<group>_<member>`` at the top of the netlist, with the members of ``flow/spare_group.txt``. Every gate input and each register's ``D``, ``SI`` and ``SE`` is on the group's tie net ``spare_<group>_low``, and every output is open. The registers' ``CLK`` is on the clock tree, ``axil_clk`` for ``flop1`` of the four groups nearest the AXI4-Lite registers and ``clk`` for the rest, so a register that a fix takes is already balanced. The spares are in no scan chain. The spares are placed FIRM, and the gates, tie cells and tie nets are marked don't-touch, so a chip-level flow that reads the block's database must keep those marks.

A fix disconnects a spare's inputs from its tie net on M1 or M2 beside the cell, connects the new drivers and loads, and leaves the base layers as they are. On a layout after a fix, ``make check-spares`` reports the spares taken by kind and group, the spares left by kind and the farthest site from a free spare of each kind instead of failing on the taken groups. A fix that takes a spare register must stitch it into a chain of its clock, or list its logic's faults as untested.

Revisions
---------

The base ``dvina_imd`` and the final ``dvina_imd_final`` differ in their logic and registers only. The final adds adaptive quantization, with its registers at 0x040 to 0x06C (Interface, Registers), and its ``ID`` register reads 0x494D_0200 against 0x494D_0100 in the base. Software tells the revisions apart by bits 15:8 of ``ID``.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - final
   * - outline, pins and pin order, SRAM places, M7 bands and grid
     - as in this chapter
     - the same, held to the base's routed layout by sign-off and by the floorplan check
   * - port budgets and constraints
     - as in this chapter
     - the same
   * - registers at 0x040 to 0x06C
     - reserved
     - ``AQ_CTRL``, ``AQ_MAP0`` to ``AQ_MAP5``, ``TH1_UP``, ``TH1_DOWN``, ``TH2_UP``, ``TH2_DOWN`` and ``AQ_LOADS``
   * - ``clk`` insertion at the registers, mean (spread), SS and FF
     - 324.6 (48.2) ps at SS, 191.7 (35.8) ps at FF
     - 320.2 (49.2) ps at SS, 191.0 (37.4) ps at FF
   * - ``axil_clk`` insertion, mean (spread), SS and FF
     - 339.2 (3.1) ps at SS, 180.9 (3.5) ps at FF
     - 320.1 (3.3) ps at SS, 169.3 (2.9) ps at FF
   * - SRAM clock pins, mean, SS and FF
     - 293.2 ps at SS, 176.2 ps at FF
     - 291.8 ps at SS, 178.4 ps at FF
   * - spare groups
     - 128, 256 spare registers (4 on ``axil_clk``)
     - the same, placed by the same grid
   * - scan chains, power and static drop
     - as in Scan and Power and drop
     - as in Scan and Power and drop
   * - hold ECO
     - 1,787 cells added, 360 resized, 3,755 nets routed again (run 19)
     - 1,753 added, 300 resized, 3,657 nets (run 19)
   * - worst slack after the ECO, SS, TT, FF, both modes
     - hold +26.4 / +25.6 / +17.1 ps, setup in ``func`` +32.9 / +235.7 / +344.4 ps
     - hold +37.6 / +25.5 / +17.5 ps, setup in ``func`` +35.2 / +241.8 / +349.6 ps
   * - views
     - ``make views``
     - ``make REVISION=final views``

The chip's floorplan, supply and bus routing therefore need no change between the revisions. The views, the insertion delays and the chain lengths differ and must be taken from each revision's own build. The insertion figures come from ``make clock-insertion`` and ``make REVISION=final clock-insertion`` on the ECO'd layouts handed over, with their sign-off parasitics. The hold ECO adds cells on data nets only, so the clock trees, scan chains, spares, pins and grid of the routed layouts stand for the ECO'd ones. The chip must take the timing views of the ECO'd layouts, in which every hold path inside the block keeps at least 10 ps at every corner.

Release 1.4
~~~~~~~~~~~

Release 1.4 replaces the layouts of release 1.2 with new ones of both revisions (specification, Release 1.4). For the chip the following changes:

* No port, pin, pin shape or SRAM place changes, and the outline, bands, grid and port budgets stay as above. The constraints are those of release 1.2, with no two-cycle paths.
* Every cell place, the clock trees, the scan order and the signal wires change, so the GDS changes on the cell and signal layers, while the grid and the bands stay. The chip must take every view again from the layouts handed over (Views). The chip-level read of these views passed on both revisions in run 16, with the largest input differences +8.0 ps (base, ``s_axis_tuser``, hold at SS) and +11.1 ps (final, ``side_ready``, hold at SS) and outputs down to -40.2 and -39.4 ps (AXI4-Lite at SS), and the band route on their abstracts laid 128 nets on M7 with no violation, 26,680.3 um of M7 over each block.
* The port handshakes are held low through a reset shorter than its pipeline, so a short pulse on ``rst_n`` or ``axil_rst_n`` takes or sends no transfer that the reset then drops or cuts (Interface, Resets). The block takes a macroblock in at most 400 cycles on average on every block size, except planes that alternate between 8x8 and 16x16, which take up to 401.1 in release 1.4 (Interface, Throughput).
* The lossless option's ``mb_qp_delta`` is costed as ``-QP'`` taken into -32 to 31 modulo 64, so at QP' above 32 the block can choose lossless bypass where release 1.2 chose transform coding.
* The ``ID`` register is unchanged, so software cannot tell release 1.4 from release 1.2 by it.

Release 1.5
~~~~~~~~~~~

Release 1.5 replaces the layouts of release 1.4 with new ones of both revisions, from RTL with one change to the loop's grants (specification, Release 1.5). For the chip the following changes:

* No port, pin, pin shape, SRAM place, constraint or register changes, and the outline, bands, grid and port budgets stay as above.
* Every cell place, the clock trees, the scan order and the signal wires change again, so the chip must take every view again from the layouts handed over (Views). The chip-level read of these views passed on both revisions in run 17 (Chip-level read, Results), and the band route on their abstracts laid 128 nets on M7 with no violation.
* The block takes a macroblock in at most 400 cycles on average on every timed content, planes that alternate between 8x8 and 16x16 included, and the slowest found takes 391.7 (Interface, Throughput).
* The ``ID`` register is unchanged, so software cannot tell release 1.5 from release 1.4 by it.

Release 1.6
~~~~~~~~~~~

Release 1.6 replaces the layouts of release 1.5 with new ones of both revisions, from RTL with one change to the lossless pass (specification, Release 1.6). For the chip the following changes:

* No port, pin, pin shape, SRAM place, constraint or register changes, and the outline, bands, grid and port budgets stay as above.
* Every cell place, the clock trees, the scan order and the signal wires change again, so the chip must take every view again from the layouts handed over (Views). The chip-level read of these views passed on the final in run 18 and failed on the base, whose views give five AXI4-Lite address inputs up to 27.2 ps less setup slack at SS than the block has, outside the tolerance of 25 ps and on the safe side (Chip-level read, Results). The band route on their abstracts laid 128 nets on M7 with no violation.
* The block takes a macroblock in at most 400 cycles on average on every timed content, 16x16 plane-macroblocks that take the lossless option with CAVLC in the rows after a picture's first included, and the slowest found takes 392.5 (Interface, Throughput). The interface chapter now gives the measured spans between macroblocks, the input's wait for a picture's fifth macroblock and the latency of one-macroblock pictures sent back to back, which the chip's input buffering may need.
* The ``ID`` register is unchanged, so software cannot tell release 1.6 from release 1.5 by it.

Release 1.7
~~~~~~~~~~~

Release 1.7 replaces the layouts of release 1.6 with new ones of both revisions, from RTL with one change to the input unit's tile buffers, which are arbitrated plane by plane (specification, Release 1.7). For the chip the following changes:

* No port, pin, pin shape, SRAM place, constraint or register changes, and the outline, bands, grid and port budgets stay as above.
* Every cell place, the clock trees, the scan order and the signal wires change again, so the chip must take every view again from the layouts handed over (Views). The chip-level read of these views passed on both revisions in run 19 (Chip-level read, Results). The band route on their abstracts laid 128 nets on M7 with no violation.
* The block takes a macroblock in at most 400 cycles on average on every timed content, in the rows of pictures 120 macroblocks wide as well, and the slowest found takes 390.0 (Interface, Throughput). The interface chapter states that single intervals between macroblocks, the input's wait for a picture's fifth macroblock and the latency of one-macroblock pictures sent back to back are not bounded, with the figures measured, which the chip's input buffering may need.
* The ``ID`` register is unchanged, so software cannot tell release 1.7 from release 1.6 by it.

Views
-----

``make views`` builds the hand-off views of the base from its ECO'd database (``make eco``) into ``build/views/``, and ``make REVISION=final views`` those of the final into ``build/final/views/``. Views are built, never committed. On run 08 the target took 68 s on four threads (``THREADS=4``), with 1.5 GB at its peak, and with the two ``scan_shift`` views it took 64 s on eight threads on the ECO'd base of run 10.

.. list-table:: Views of the ECO'd base, run 10
   :header-rows: 1

   * - file
     - content
     - size (MB)
   * - ``dvina_imd.odb``
     - the ECO'd database, a copy of ``eco/6_final``
     - 365
   * - ``dvina_imd.gds``
     - the merged GDS, a copy
     - 220
   * - ``dvina_imd.lef``
     - LEF abstract with the outline, signal pins, M9 supply pins and the obstructions of each layer, the M7 bands left open
     - 6.2
   * - ``dvina_imd.v``
     - the ECO'd netlist, a copy
     - 20.0
   * - ``dvina_imd_SS.lib``, ``dvina_imd_TT.lib``, ``dvina_imd_FF.lib``
     - a timing view of mode ``func`` at each corner
     - 1.5 each
   * - ``dvina_imd_scan_shift_SS.lib``, ``dvina_imd_scan_shift_FF.lib``
     - a timing view of mode ``scan_shift`` at SS and FF, for the chip's timing of shift at the block's ports
     - 1.5 each
   * - ``dvina_imd_SS.spef``, ``dvina_imd_TT.spef``, ``dvina_imd_FF.spef``
     - parasitics
     - 180 each
   * - ``dvina_imd_func.sdc``, ``dvina_imd_scan_shift.sdc``
     - the constraints of each mode with every value resolved
     - 0.25 each
   * - ``dvina_imd_SS_clocks.txt``, ``dvina_imd_TT_clocks.txt``, ``dvina_imd_FF_clocks.txt``
     - the mean clock arrival of ``clk`` and ``axil_clk`` at the block's registers at each corner, from which the port budgets count (added in run 14)
     - under 0.001 each

The final's views carry the name ``dvina_imd_final``.

Each timing view is written in a session with its corner's libraries alone, because a session with several corners gives every view the slow corner's clock-to-output, which hides hold at the chip. The views are written from a copy of each mode's constraints without ``set_driving_cell``, because the view would otherwise count the clock port's driving cell into every arc. The clock tree of each view is given as its minimum and maximum clock tree path. At zero input slew the maximum path of ``clk`` in the views of run 08 is 339.0 ps at SS, 250.1 ps at TT and 199.1 ps at FF, and the same in the ECO'd views of run 10, in both modes.

The parasitics come from one extraction in the layout tool with the kit's RC rules (``rcx_patterns.rules``) and the platform's via resistances. The kit's rules hold one corner, so the three files are equal, as are those of the sign-off run. This extraction reads about 9% more capacitance than the sign-off run's own (Tools, Notes), so the views are slightly slower than the sign-off timing of the same layout.

The constraints source a procedure of the sign-off command that finds the register nearest the mean clock arrival. A hand-off SDC must read no file outside the project, so each mode's SDC is written from a session that read the constraints on the routed design with propagated clocks. Each port budget then stands as a ``-reference_pin`` to that register. The file sources nothing and names no library, so it reads at every corner.

The port budgets count from the mean clock arrival at the block's registers (Port budgets), and the chip's registers that face the block must be clocked at that arrival. A Liberty view gives the clock tree only as its minimum and maximum clock tree path, and their midpoint is no stand-in for the mean. In release 1.2 the SRAM clock pins, one level higher in the tree, are its earliest sinks (254.7 ps at SS in the final's views of run 13, with the 5% derate), and a spare register is its latest (359.8 ps), so on run 13's views the midpoint lay 10.2 ps (final) and 12.3 ps (base) below the mean at SS. Each corner's ``TOP_CORNER_clocks.txt`` therefore gives the mean as one line for each clock, ``clock clk mean 315.728`` in ps. ``flow/write_clock_arrival.tcl`` writes it in a session of its own from the views' database and parasitics of the corner and the block's constraints of ``func``, with the sign-off command's own procedure for the mean, the one that places the budgets. ``scan_shift`` has the same tree, and the block's own timing of both modes gave the same mean on run 13's views.

The target ends with ``scripts/check_views.py``. It fails when a view is missing or empty, when an SDC sources or reads another file, when the abstract has an M7 obstruction in a band, when the views' clock tree delays do not fall from SS to TT to FF (from SS to FF in ``scan_shift``), or when a clock arrival file lacks a clock, holds a line it cannot read, puts ``clk`` outside the minimum and maximum clock tree path of its corner's view, or does not fall from SS to TT to FF. ``make test-checks`` shows it failing on a bad set.

Chip-level read
---------------

``make chip-read`` times the hand-off views in a chip and sets the result beside the block's own timing at the same ports, in both modes at SS and FF. ``make REVISION=final chip-read`` does the same for the final. Results go to ``build/chip_read/`` and ``build/final/chip_read/``. The target reads the views as they were handed over and never builds them, so it does not depend on the view targets.

The chip is a top with one instance ``u_block`` of the block and a port on each signal pin, written by ``scripts/chip_top.py`` from the pins of the LEF abstract. It is read with the abstract, the Liberty view of the mode and corner (``TOP_SS.lib`` and ``TOP_FF.lib`` in ``func``, ``TOP_scan_shift_SS.lib`` and ``TOP_scan_shift_FF.lib`` in ``scan_shift``), the clock arrival file of the corner (``TOP_SS_clocks.txt`` or ``TOP_FF_clocks.txt``) and the kit's RVT buffer library, which holds the driver of the inputs. Each mode and corner is timed in a session of its own. The constraints are ``constraints/chip_func.sdc`` and ``constraints/chip_scan_shift.sdc``:

.. list-table::
   :header-rows: 1

   * - item
     - chip constraint
   * - clocks
     - ``clk`` at 1.176 ns and ``axil_clk`` as ``clk`` divided by two in ``func``, both at 10 ns in ``scan_shift``, at the chip's pins and propagated
   * - registers facing the block
     - virtual clocks ``clk_io`` and ``axil_clk_io`` of the same periods, with 0.95 and 1.05 times the block's insertion delay as early and late source latency
   * - port budgets
     - the input and output delays of Port budgets, on the facing clock of each port's clock
   * - drivers and loads
     - ``BUFx4_ASAP7_75t_R`` on every input, 10 fF on every output
   * - uncertainty
     - 35 ps setup and 10 ps hold, 85 ps and 60 ps between the two clocks
   * - variation
     - 5% early and late on cell and net delays
   * - case analysis
     - ``scan_en`` at 0 in ``func``

The insertion delay is the mean clock arrival at the block's registers that the views' clock arrival file of the corner gives (Views). ``constraints/block_insertion.tcl`` reads it from the file that ``flow/chip_read.tcl`` names, and fails if the file or the clock's line is missing. The facing registers then stand where the block's budgets count from. Each session also reports the earliest and latest arrival that the view's minimum and maximum clock tree paths give at the slew of the chip's clock pin.

Up to run 13 the chip clocked its facing registers at the midpoint of that earliest and latest arrival, since the view holds nothing closer to the mean. On release 1.1's views the midpoint lay within 4.0 ps of the mean. On release 1.2's it lay 12.3 ps (base) and 10.2 ps (final) below it at SS, and the final failed the check at ``s_axis_tvalid`` (+29.1 ps at SS in run 13). Of that difference 17.6 ps came from the facing register's late arrival, 320.7 ps at the chip against 338.3 ps at the register of the budgets in the block, and 11.2 ps from the view's setup arc, 147.5 ps against the block's 158.7 ps from its port through its late data path and early capture clock; the latter is the boundary term of the tolerance table below.

The view's delays through the block are nominal, without the block's 5% derate, while its setup and hold checks include it. The chip's own 5% therefore falls on the block's delays and not on its checks. At ``coef_data[0]`` of the base at SS the view gives 519.8 ps from ``clk`` to the pin, which the chip's derate makes 545.7 ps, and the block's own late path takes 545.3 ps without its clock port's driver.

Block timing and extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's own timing runs on the views' copy of its database with the block's constraints (``constraints/func.sdc`` with ``constraints/func_case.sdc``, or ``constraints/scan_shift.sdc``) and the views' parasitics of the same corner. The parasitics are read before the constraints, so that the register of the budgets is chosen with them, as it was for the views' SDC.

The views' parasitics are used, not those of the sign-off run, because the Liberty views were written from them. The difference then holds only what the view loses. The two extractions differ by about 9% in capacitance (Tools, Notes), and the clock arrival moves with them. In one read of each revision against the sign-off run's parasitics (``make chip-read CHIP_READ_PARASITICS=signoff``) the block's mean ``clk`` arrival was 326.2 ps at SS and 195.0 ps at FF in the base (313.3 and 184.4 ps in the final), against 316.7 and 184.5 ps (305.5 and 175.3 ps) with the views' parasitics. The largest differences grew to +25.1 and +25.6 ps (``scan_in[12]`` hold at SS, base and final) and -46.4 ps (``scan_out[15]`` setup at SS, base), and that read failed the tolerance at ``scan_in[12]`` in both revisions. The views' insertion delay is 3.8 to 10.4 ps smaller than the sign-off figures of Clocks, so a chip tree balanced to the views reaches the block's clock ports that much later.

Checks
~~~~~~

The difference is the chip's slack less the block's slack at the same port, so a negative difference means that the chip reads the port more pessimistically. ``scripts/chip_read.py`` compares the two reports of each mode and corner, tabulates the largest difference of each port class of the interface chapter, and fails on any of these:

.. list-table::
   :header-rows: 1

   * - case
     - rule
   * - a view or the chip's constraints do not read, or a session stops
     - fail, since its report lacks its last line
   * - a pin of the abstract without a pin in the timing view, or a port of the chip or the block without its match
     - fail
   * - a data port without setup or hold slack at the chip
     - fail, unless the block leaves it untimed too and it is listed as untimed
   * - untimed ports
     - ``scan_en`` in ``func``, held by case analysis, and the 13 AXI4-Lite input bits that no logic reads (Port budgets), in both modes
   * - an input
     - difference within -25 ps to +25 ps
   * - an output
     - difference within -(25 ps + 10% of the view's latest clock tree path) to +25 ps
   * - a clock port
     - the chip's insertion delay within 25 ps of the block's mean clock arrival

Clock ports carry no setup or hold figure. Their row in the tables gives the chip's insertion delay less the block's mean arrival, which shifts every port of the clock alike.

The tolerance of 25 ps covers what the views cannot hold exactly. The sizes below were measured on release 1.1's views (run 11), except where a row names another run.

.. list-table::
   :header-rows: 1

   * - source
     - effect at the chip
     - size
   * - reference arrival
     - The budgets count from the register nearest the mean arrival, and the chip takes the mean from the views' clock arrival file. Up to run 13 the midpoint of the view's earliest and latest clock tree path stood in for the mean.
     - 0 with the clock arrival file (clock rows); with the midpoint +0.2 to +4.0 ps on release 1.1's views, -12.3 and -10.2 ps on release 1.2's of run 13
   * - early and late arrival of that register
     - The chip puts exactly 5% either side of the midpoint. The block's derates also act on slews, so its early arrival lies a little earlier and its late arrival a little later.
     - up to 7 ps, in hold at SS (input medians +9.0 and +10.9 ps)
   * - slew and load at the boundary
     - The view's arcs start at an ideal port and its pin load is one lumped capacitance, while in the block the buffer drives the port's wire.
     - up to 11 ps from the class median (``s_axis_tvalid`` setup in the final, +14.4 ps against +3.0)
   * - table interpolation
     - The view's tables change by under 2 ps between neighbouring points at the chip's slews.
     - under 1 ps
   * - extraction
     - none, as both sides read the same parasitics
     - 0

Summed at their worst, with the 4.0 ps that the midpoint cost on release 1.1's views, these reach about 24 ps, and the tolerance is 25 ps. With the clock arrival file they reach about 20 ps, and the tolerance is left at 25 ps. The largest input difference of run 11's views is +17.7 ps (``scan_in[2]`` hold at SS, final). Known faults of a timing view fall outside it. A view written with several corners loaded gives the slow corner's clock-to-output at FF, which here would add over 200 ps of hold slack at the outputs. One that counts the clock port's driver into every arc reads about 23 ps more hold slack at every input, on top of hold medians of +4 to +11 ps.

Outputs may read slower by a further 10% of the view's latest clock tree path. The block credits the pessimism on the clock path that an output's register shares with the register of the budget (clock reconvergence), which is at most the 10% between the late and early derates of the whole tree. The view gives clock-to-output from the clock pin and cannot hold that path. The limit is -59.7 ps at SS and -45.3 ps at FF for the base. The largest output differences are -37.0 ps (``scan_out[15]``) and -31.8 ps (AXI4-Lite), both on ``axil_clk``, whose registers share the delay stages of its root.

Results
~~~~~~~

On release 1.7's views of run 19 (run record "Release run of release 1.7"), with the clock arrival files, both revisions passed in both modes: every input lies within the tolerance of 25 ps, and every output within the lower bound that the tolerance gives outputs, -60.4 ps at SS and -45.5 ps at FF for the base and -59.5 and -44.8 ps for the final. The largest input differences are +12.9 ps in the base and +16.4 ps in the final (``side_ready`` hold at SS). The largest output differences are -31.9 ps in the base (``s_axil_arready`` and ``scan_out[15]`` setup at SS) and -30.1 ps in the final (``s_axil_wready`` setup at SS). The AXI4-Lite address inputs that release 1.6's base views read up to 27.2 ps short fall within the tolerance on these views; the cause of that error inside the timing model was not traced. The clock rows read 0.0 ps, since the chip takes the mean that the block's budgets count from. The largest differences are the same in both modes, since they come from the clock tree and the ports' paths, which the modes share.

.. list-table:: Largest difference of chip from block slack, setup / hold (ps), release 1.7's base views (run 19)
   :header-rows: 1

   * - ports
     - ``func`` SS
     - ``func`` FF
     - ``scan_shift`` SS
     - ``scan_shift`` FF
   * - clocks
     - +0.0 / +0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
   * - resets
     - +5.6 / +7.5
     - +2.6 / +4.1
     - +5.6 / +7.5
     - +2.6 / +4.1
   * - macroblock input
     - -9.3 / +10.1
     - +3.4 / +6.8
     - -9.3 / +10.1
     - +3.4 / +6.8
   * - coefficient stream
     - +5.7 / +7.4
     - -6.1 / -6.3
     - +5.7 / +7.4
     - -6.1 / -6.3
   * - side information
     - -4.5 / +12.9
     - -10.1 / -10.4
     - -4.5 / +12.9
     - -10.1 / -10.4
   * - AXI4-Lite
     - -31.9 / -31.2
     - -19.7 / -19.8
     - -31.9 / -31.2
     - -19.7 / -19.8
   * - scan
     - -31.9 / -31.0
     - -15.9 / -15.7
     - -31.9 / -31.0
     - -15.9 / -15.7

.. list-table:: Largest difference of chip from block slack, setup / hold (ps), release 1.7's final views (run 19)
   :header-rows: 1

   * - ports
     - ``func`` SS
     - ``func`` FF
     - ``scan_shift`` SS
     - ``scan_shift`` FF
   * - clocks
     - +0.0 / +0.0
     - -0.0 / -0.0
     - +0.0 / +0.0
     - -0.0 / -0.0
   * - resets
     - +4.6 / +9.0
     - +1.9 / +5.8
     - +4.6 / +9.0
     - +1.9 / +5.8
   * - macroblock input
     - -10.9 / -10.4
     - +3.9 / +7.3
     - -10.9 / -10.4
     - +3.9 / +7.3
   * - coefficient stream
     - +5.6 / +7.6
     - -5.4 / -5.4
     - +5.6 / +7.6
     - -5.4 / -5.4
   * - side information
     - -4.3 / +16.4
     - -5.5 / +10.5
     - -4.3 / +16.4
     - -5.5 / +10.5
   * - AXI4-Lite
     - -30.1 / -29.4
     - -18.6 / -18.6
     - -30.1 / -29.4
     - -18.6 / -18.6
   * - scan
     - -29.8 / -29.4
     - -15.1 / -14.9
     - -29.8 / -29.4
     - -15.1 / -14.9

Each class gives the difference of largest size, so a class with inputs and outputs shows whichever is larger. The port of each figure is in ``differences.txt`` beside the table.

``make chip-read`` ends with ``make chip-read-bad``, which takes the two timing groups of ``s_axis_tvalid`` out of a copy of the ``func`` view at SS and reads it again. That read must fail at ``s_axis_tvalid``, and it failed there for both revisions. ``make test-checks`` shows the comparison failing on cut reports in ``tests/cases/chip_read_cut``. TT was not read, and no chip-level tool other than the layout tool's timer has read the views.

Estimates
---------

The SRAMs have a typical view only. At SS and FF their delays are the typical ones derated by 10% late and early, so every path into or out of an SRAM is an estimate, in sign-off and in the timing views alike. Their clock-to-output time is 218 ps in the typical view and 240 ps derated. Their power is what the typical view and the sign-off configuration's 3 mW for each macro give, so the SRAMs' 108.5 mW, most of the block's 141.1 to 140.8 mW (run 19), is an estimate, and so is the static drop, whose currents follow that power. The chip's own power and drop analysis inherits these estimates from the block.
