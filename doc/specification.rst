Dvina-IMD block specification
=============================

Dvina-IMD is the intra mode-decision engine of one 4K60 channel of an H.264 High 4:4:4 contribution encoder. It takes 10-bit macroblocks whose three colour planes are coded separately, decides block size and prediction modes for each plane, reconstructs the transform-coded option, costs it against lossless transform bypass as distortion plus estimated CAVLC or CABAC bits, and sends the chosen option's coefficients and side information to the entropy coder. The chip carries four of these engines.

The block is closed flat in ASAP7 at 850 MHz, with 20 SRAM macros and about 130,000 cells (Size). A final RTL drop, which adds per-macroblock QP adaptation, is closed later in the same outline. The exact function is given in the chapter on the algorithm, and the ports and registers in the chapter on the interface.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off configuration
     - ``dvina_imd`` (base), ``dvina_imd_final`` (final RTL drop)
   * - clocks
     - ``clk`` 850 MHz (1.176 ns), ``axil_clk`` 425 MHz (2.352 ns)
   * - resets
     - ``rst_n`` on ``clk``, ``axil_rst_n`` on ``axil_clk``, active low, synchronous
   * - modes
     - ``func``, ``scan_shift``
   * - unit modules
     - prefix ``imd_``
   * - sizing parameter
     - ``LANES``, 16 planned, 8 to 32 accepted

Throughput
----------

A 4K picture is 240 by 135 macroblocks, so 4K60 needs 32,400 x 60 = 1.944 M macroblocks a second. At 850 MHz a budget of 400 cycles a macroblock gives 2.125 M, a margin of 9%. Each plane-macroblock therefore has about 130 cycles in every stage, and the three planes of a macroblock share the stages in turn.

.. list-table:: Cycle budget of each unit at LANES = 16
   :header-rows: 1

   * - unit
     - module
     - work per plane-macroblock
     - cycles
   * - input
     - ``imd_in``
     - 32 beats into the tile buffer
     - 32
   * - analysis
     - ``imd_analysis``
     - sixteen forward 4x4 transforms, Hadamard of the DC terms, sums and candidates
     - 48
   * - predictor and cost
     - ``imd_pred``, ``imd_cost``
     - five candidates in each of sixteen 4x4 blocks, one block candidate a cycle, each costed by its SATD and by its lossless residual
     - 80 + decision
   * - lossless pass
     - ``imd_lossless``
     - the candidates of the blocks on the left edge again from the final left column, then the chosen residuals of every block; one job waits in front of it
     - at most 105 at 4x4 and 8x8, 79 to 153 at 16x16 beside a left neighbour (about 118 on average), from the take to the last residual beat, measured on the timed cases in the simulator
   * - loop
     - ``imd_qrl``
     - sixteen 4x4 blocks in 13-cycle steps, two plane-macroblocks interleaved, or the passes of two 8x8 plane-macroblocks interleaved
     - 208 in the loop and one out every 104 at 4x4, one out about every 129 at 8x8
   * - bit estimate
     - ``imd_bits``
     - both options costed from the context states, then the chosen option committed
     - about 100 costing, 256 + 50 commit
   * - compare and output
     - ``imd_out``
     - cost of each option, then 16 coefficient beats, one every four cycles, and 2 side beats, one every two
     - 8 + 64 + 4

The pace is set by the loop and, for 16x16 plane-macroblocks beside a left neighbour, by the lossless pass as well. The loop takes about 130 cycles a plane-macroblock with two 8x8 jobs interleaved, since they share the loop's 8x8 store, which makes 8x8 content the slowest found, and about 125 when an 8x8 and a 16x16 job share it. The lossless pass searches all four 16x16 candidates in all sixteen units again, so a 16x16 plane-macroblock beside a left neighbour takes it 103 to 147 cycles from its start to its result (simulator, run 19), of which 80 are beats and the rest the decision and the tile reads that the loop or the input's write takes first in its plane. Each of the three tile buffers, one a plane, takes one read or write a cycle under an arbiter of its own, which grants the loop, then the input's write, then the lossless pass, then the front, so readers of different planes read in the same cycle. The front predicts a plane-macroblock while the loop and the lossless pass work on earlier ones, which lie in the other planes, so its prediction reads wait only for readers of its own plane. Dispatch hands each plane-macroblock to the loop and to the lossless pass in the same cycle, and a job that the pass cannot start at once waits in its one waiting entry, so dispatch waits for the pass only when that entry is full and the pass's mean, not its longest job, sets the pace. At 4x4 the front and the predictor with five candidates set it. A plane-macroblock also waits for the compare of the one to its left in its plane, so its loop, costing and compare must together stay within about 400 cycles, which they do at every size with the costing at about 100 cycles. The testbench measures the rate on each kind of content with the input at full rate and both outputs always ready. A figure is the worse of two means of the interval between the first coefficient beats of consecutive macroblocks: from the third macroblock of the picture to its last, and from the first macroblock of its second row to its last. The rows after the first have the row above, run slower than the first, and make up 134 of the 135 rows of a 4K picture. A row's mean also grows with its length, since each row starts faster, so the rate contents are timed again in pictures of 120 x 2 macroblocks (the ``rate_wide_`` cases), whose second row came within 0.6 cycles a macroblock of a row of 240, as long as a 4K picture's, on five of these contents (simulator, run 19).

.. list-table:: Rate at LANES = 16, cycles a macroblock, the same in both revisions (sign-off bench, run 19)
   :header-rows: 1

   * - content
     - cases, CABAC and CAVLC
     - in the case's own picture
     - in a picture of 120 x 2 (``rate_wide_`` cases)
   * - full-range noise at 8x8, QP' 1
     - ``rate_8x8``, ``rate_8x8_cavlc``, 8 x 3
     - 388.2, 388.4
     - 389.8, 389.9
   * - planes at 8x8, 8x8 and 16x16, QP' 6
     - ``rate_mixed``, ``rate_mixed_cavlc``, 8 x 3
     - 374.0, 381.9
     - 374.0, 382.0
   * - planes alternating between 8x8 and 16x16 from one macroblock to the next, QP' 6
     - ``rate_alternate``, ``rate_alternate_cavlc``, 8 x 3
     - 373.1, 368.0
     - 374.9, 370.3
   * - full-range noise at 16x16, lossless option chosen
     - ``rate_16x16_lossless``, ``rate_16x16_lossless_cavlc``, 8 x 3
     - 365.9, 342.7
     - 372.7, 357.9
   * - planes flat or with noise of plus or minus 8 at 16x16, lossless option chosen in most, QP' 40, LAMBDA 0
     - ``rate_rows_16x16``, ``rate_rows_16x16_cavlc``, 30 x 5
     - 354.1, 354.3
     - 355.4, 357.8
   * - ``rate_8x8``'s content in a picture three macroblocks wide
     - ``rate_narrow``, 3 x 10, CABAC only
     - 390.0
     -
   * - 4x4 with five candidates, dense levels, lossless chosen, CABAC
     - ``workload``, 8 x 3
     - 330.7
     -

The slowest, ``rate_narrow``, gives 2.18 M macroblocks a second at 850 MHz against the 1.944 M of 4K60, and the slowest in rows of 120, ``rate_wide_8x8_cavlc``, 389.9. A picture boundary adds 375 cycles in the base and 371 in the final to the interval between the macroblocks on either side of it (``boundary_cycles``).

At LANES = 8 each candidate takes two cycles. The design's rate at that setting is at most 600 cycles a macroblock over the rows after the first, with the input at full rate and both outputs ready, in both revisions. The figure is measured, not proven: the slowest contents measured, 16x16 planes, flat or with full-range noise, with the lossless option chosen or not, in CAVLC and CABAC, take 565.4 to 565.9 cycles a macroblock in pictures of 120 x 3 and 120 x 5 macroblocks, 34.1 cycles within it, and 4x4, 8x8, mixed and random block sizes take 449.5 to 533.6 (run 19, simulator). That is within the requirements' 800 cycles at 8 lanes but over 400. LANES = 16 is the smallest setting that meets 400 cycles.

Reconstruction loop
-------------------

The loop has eight lanes at every ``LANES`` setting, so a 4x4 block passes each stage in two beats. A block depends on the reconstruction of the block before it, and the path from neighbour fetch back to the predictor is exactly 13 cycles:

.. list-table::
   :header-rows: 1

   * - cycles
     - step
   * - 0
     - neighbour fetch
   * - 1
     - prediction and residual
   * - 2 to 5
     - forward transform, row and column passes
   * - 5 to 7
     - quantization
   * - 7 and 8
     - dequantization
   * - 8 to 11
     - inverse transform, row and column passes
   * - 11 and 12
     - rounding, reconstruction and clipping into the neighbour register

The next block's fetch is in cycle 13. There is no spare cycle, and an assertion in the RTL holds the fetch-to-fetch latency at 13. Two plane-macroblocks are interleaved, one block of each in every 13-cycle step, so the loop finishes a plane-macroblock about every 104 cycles.

At 8x8 and 16x16 the two jobs share the loop's transform units, and the older job is served first. A 16x16 main-pass block books them for a whole 13-cycle step, so while an older 8x8 job is in the other slot a younger 16x16 main pass takes its blocks only at its slot's phase of the frame, as 4x4 blocks do, and the frame's other steps are left to the 8x8 passes. Booked wherever they fit, its blocks would hold the older job back. A younger 16x16 job's DC pass, which sends a beat every other cycle and so keeps the selection unit booked, waits in every cycle in which the older job has an 8x8 beat to send. An older 16x16 job books its blocks wherever they fit. On planes that alternate between 8x8 and 16x16, an 8x8 job then takes about 245 cycles in the loop and a 16x16 job about 220.

The plane-macroblock to the right in the same plane needs the left one's final reconstruction, so it enters only after the left one's compare. Because three planes share the loop, that wait falls in the time of the other two planes.

Mode decision is open loop. Candidates are costed against original samples inside the macroblock and to its left and against the reconstructed row above, because costing five candidates and then quantizing the winner does not fit a 13-cycle loop. The loop then predicts only the chosen mode, from reconstructed neighbours, so the transform option's distortion and bits are exact.

Pipeline
--------

Every plane-macroblock passes the stages in input order: analysis, predictor and cost, then the loop and the lossless pass side by side, then the bit estimate and the compare. The sequencer (``imd_ctrl``) admits a macroblock from its tile slot, and dispatches each plane-macroblock from the front to the loop and the lossless pass when a third of a coefficient slot is free for its plane. It fetches the row above from the line buffer and the above macroblock's modes from the neighbour store, and holds three dependencies:

* the loop and the lossless pass of a plane-macroblock start only after the compare of the plane-macroblock to its left in the same plane;
* a macroblock is issued only after the macroblock above and to its right has been compared, which only a picture narrower than three macroblocks waits for long enough to slow the rate (Interface, Throughput);
* the first macroblock of a picture waits until the previous picture has been compared and committed, and the shadows and CABAC contexts are then loaded.

The coefficient buffers hold two macroblocks, or six plane-macroblocks. Each plane takes its part of a slot at dispatch and gives it back once that plane's beats have been sent and its commit engine has read them. A part is never overwritten before its beats are sent. Output backpressure fills the buffers, which then stop dispatch and, once the front and the tile slots are full, ``s_axis_tready``. The estimator's coefficient fifo holds eight beats, so the four beats of the next 8x8 group are read while a group is costed.

The lossless option's neighbours equal the open-loop ones for every block that does not touch the macroblock's left edge, since inside the macroblock both are the original samples and the row above comes from the line buffer in both. The front therefore costs each candidate's lossless residual beside its SATD, from the same prediction, and decides the lossless modes of those blocks. The lossless pass, which must wait for the left compare, searches only the blocks on the left edge again (4x4 blocks 0, 2, 8 and 10, 8x8 blocks 0 and 2, the whole 16x16) and then writes the chosen residuals. It has prediction lanes of its own, because it runs while the front works on later plane-macroblocks.

Memories
--------

.. list-table::
   :header-rows: 1

   * - count
     - kit macro
     - wrapper
     - contents
     - accesses a plane-macroblock
   * - 9
     - ``fakeram_256x64``
     - ``imd_sram_256x64``
     - row above, three a plane side by side: 16 samples of 10 bits in a 192-bit word for each of 240 macroblock columns
     - 1 read, 1 write
   * - 3
     - ``fakeram7_64x256``
     - ``imd_sram_64x256``
     - input tiles, one a plane: a 4x4 block a word, four macroblock slots
     - 16 writes, 48 reads (analysis, loop, lossless pass)
   * - 4
     - ``fakeram7_64x256``
     - ``imd_sram_64x256``
     - coefficients, two options times two macroblock slots, 48 words a macroblock
     - 16 writes, up to 48 reads
   * - 3
     - ``fakeram7_128x64``
     - ``imd_sram_128x64``
     - CABAC contexts of one plane, 8 a word, 171 in use
     - 22 reads, 22 writes
   * - 1
     - ``fakeram_256x128``
     - ``imd_sram_256x128``
     - final size and edge modes of all planes, a word for each column
     - 1 read, 1 write

The SRAMs have one port, a clock-to-output time of 218 ps in a typical-only view (240 ps with a 10% derate) and 50 ps of setup and hold. Each read is registered next to its macro, so read data is used two cycles after its address. The project writes its own models of the four macros in ``sram/``, because the kit ships none for two of them and the others merge each write into the old word.

Clocks and resets
-----------------

``axil_clk`` is divided by two from the core clock's source outside the block, and its rising edges coincide with every other rising edge of ``clk``. It enters on its own port and is a generated clock of ``clk`` in the constraints, so paths between the two domains are timed with one core period and need no synchronizer. The clock tree balances the two trees at their crossing registers, and the ``axil_clk`` root gets inserted delay to match the larger core tree.

The two clock ports are reached by different routes from the divider, so their edges are not exactly together at the block. The integration must keep the arrival of ``axil_clk`` at its port within 50 ps of that of ``clk``, and the tester must do the same in scan. Every path between the two clocks is timed with that skew added to its uncertainty, 85 ps for setup and 60 ps for hold, in both modes.

Both resets are synchronous to their own clock, so no flip-flop has an asynchronous reset and every flip-flop can become a scan flop. Each reset is registered at its port and passes a pipeline of registers, and it lasts as long as the port was low:

.. list-table::
   :header-rows: 1

   * - reset
     - pipeline
     - acts after
     - handshakes held low
   * - ``rst_n``
     - port register, two stages, a copy register for each unit (``imd_reset`` in ``imd_ctrl``)
     - 4 ``clk`` edges
     - ``s_axis_tready``, ``coef_valid``, ``side_valid``
   * - ``axil_rst_n``
     - port register, one copy register (``imd_reset`` in ``imd_regs``)
     - 2 ``axil_clk`` edges
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid``

A pulse shorter than its pipeline has ended at the port before it reaches the units. Each pipeline therefore has a hold register, set from the first cycle after the port is sampled low until the units' reset has acted, which holds the handshakes of the table low. A short pulse then takes or sends nothing that the reset drops or cuts. A synchronous reset needs a clock edge, so every clock gate opens while its unit's reset is asserted.

Clock gates are ``ICGx1`` cells behind the wrapper ``imd_clock_gate``, with the test enable on ``scan_en``. Each unit is gated when it has no work, and wide register banks are gated by their load enables.

Test
----

In ``scan_shift`` both clock ports run at 100 MHz from the tester with ``scan_en`` high, and the same constraints time capture at 100 MHz. In ``func``, ``scan_en`` is held low by case analysis. Sixteen chains are stitched by placement: chains 0 to 14 on ``clk``, balanced to within one flip-flop, and chain 15 on ``axil_clk``. The kit's scan flip-flop has only an inverted output, so the chains invert.

Capture pulses one clock at a time: a capture edge of ``clk`` with ``axil_clk`` held, then one of ``axil_clk`` with ``clk`` held. A register that crosses between the domains then never changes in the same capture as the register that reads it, so tester skew between the two clock ports cannot corrupt a capture.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock
     - 850 MHz at SS, 0.63 V, 100 C with 5% OCV; hold also at FF
   * - uncertainty
     - 35 ps setup, 10 ps hold
   * - input delay on ``clk``
     - 470 ps, so 1,176 - 470 - 35 = 671 ps remain for the input register path
   * - output delay on ``clk``
     - 530 ps, leaving 611 ps from the clock to the port
   * - AXI4-Lite input and output delay
     - 1.18 ns on ``axil_clk``
   * - scan shift
     - 100 MHz
   * - Vt mix
     - SLVT at most 32% of cells

Size
----

The planned size was about 50,000 cells. The first synthesis of the complete RTL at ``LANES`` = 16 gave 242,084 cells and 62,007 registers, far over the plan, because whole macroblocks and job records were held in registers and read through wide multiplexers. Area passes that stream samples in coding order, share datapaths between block sizes, and cost the lossless residual in the front brought the block to 129,766 cells, 30,072 registers and 38,984 um2 with unchanged outputs (run records "Synthesis size of the complete RTL" and "Placement of the reduced RTL"). The kit's only scan flip-flop has an inverted output, and registers keep their polarity, so each register costs a flip-flop and an inverter, and registers make up about 60,000 of the cells. The planned size is therefore corrected to about 130,000 cells. ``LANES`` stays at 16, because 8 lanes miss the rate (Throughput).

Outline
-------

The outline is a 2:1 rectangle with its long axis from west to east. It was fixed at the base RTL freeze so that the final netlist sits at 54% utilization::

    core area = (macro area + base standard-cell area x (1 + growth)) / 0.54

The macros total 19,701 um2 and the planned growth of the final drop is 8%. Utilization counts every placed standard cell except fill, decap and well taps, plus the macros. At the freeze the base RTL, routed in the provisional outline, had 24,175 um2 of standard cells (run 05, run record "Clock trees, routing and GDS"), so::

    core area = (19,701 + 24,175 x 1.08) / 0.54 = 84,834 um2

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
   * - core
     - 412.56
     - 206.28
   * - die
     - 414.72
     - 208.44

The core height is rounded up to an even number of rows and the width is twice the height, which gives 85,103 um2. The die is 1.08 um larger than the core on every side. The routed base then sits at 51.6% with 24,201 um2 of standard cells (run 07, whose synthesis keeps the units' ports for the equivalence proof), and the final drop must fit the same outline, pins, SRAM places and M7 bands.

Floorplan
---------

The data flow runs west to east. Macroblocks enter on the west edge into the three tile buffers, the analysis and the predictor sit in the middle under the nine line buffers of the north edge, the loop and the estimator lie east of them with the context stores and the neighbour store on the south edge, and the four coefficient buffers stand as two facing columns by the east edge, where the coefficient and side streams leave. The AXI4-Lite port, clocks, resets and scan ports are on the south edge, beside the register file.

Macros keep orientation R0 or MY so that their M4 pins are reached along the preferred direction, and every pin edge faces the logic that uses it. The line buffers stand as one single and four facing pairs with channels of 6 um. The farthest is about 90 um from the neighbour registers, one registered hop. Each SRAM input needs about 50 ps of hold at every corner, so a soft blockage in front of each pin edge keeps room for about five hold buffers an input. Macros lie flush with the core edge or at least 14 um from it, because shorter rows get no tap cells. Two soft strips in the analysis and the loop keep 8% of the standard-cell area free for the final drop. The tables below are generated from the routed layout, and the final revision keeps every macro, pin and grid shape of them.

.. include:: floorplan_placed.rst

Two paths are known risks. The neighbour samples of a line-buffer read are registered at the macros and again in the predictor, and drive the lanes from one copy of the neighbour registers for each group of four lanes. The 256-bit coefficient write path runs from the loop to the east column through register stages about 80 um apart.

Layers and power
----------------

Signals use M2 to M7, and M8 and M9 carry power only. One third of the M7 tracks is reserved for chip buses that cross the block from north to south, as vertical bands 10.24 um wide at a pitch of 30.72 um, at fixed offsets from the die's west edge and free of every shape. The grid has M1 and M2 rails, M5 and M7 vertical straps (M7 outside the bands), M6 and M8 horizontal straps, and M9 vertical straps that are the block's power pins. Macro grids cross the SRAMs' M4 supply pins with M5. Static IR drop is at most 3% of the supply on each rail, with 3 mW for each SRAM. The chapter on the physical design derives the strap pitch and compares it with the drop measured at sign-off.

Final RTL drop
--------------

The final revision adds per-macroblock QP adaptation. An activity measure from AC1 and AC2 is mapped to a QP offset, TH1 and TH2 are recomputed from the adapted QP, and the loop gets a second quantizer scale path, because the two plane-macroblocks that it interleaves can then have different QPs. The adapted QP' of the transform option is clamped to at least 1, so only the lossless option carries QP' 0. Its registers use the addresses that the base reserves (0x040 to 0x07C). It is a set of patches applied to a copy of the base's RTL and testbench, and its layout starts from the base's floorplan, so outline, pins, SRAM places, M7 bands and grid are the base's.

This section is the plan of that drop. The exact rules are in the algorithm chapter (Adaptive quantization), the registers in the interface chapter, and the reference model computes the final behaviour, with cases ``final_*`` in ``tests/cases`` for its testbench. Each plane-macroblock is adapted on its own, since each plane is coded as a macroblock of its own. With the new registers at their reset values every offset is 0 and the final gives the base's streams bit for bit. The case ``final_neutral`` writes them and reproduces ``two_pictures``.

Activity and offset
~~~~~~~~~~~~~~~~~~~

``imd_analysis`` already forms both sums. AC2 is summed block by block in ``ac2_sum``, and AC1 from the ten weighted Hadamard terms in FINISH steps 1 to 11, in two 12-bit halves. Step 12 compares them with ``TH1`` and ``TH2``. The final derives these quantities from them:

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - width
   * - activity ``A``
     - ``AC1 + AC2``
     - 22 bits, at most 2,226,048 (AC1 at most 1,702,272 in 21 bits, AC2 at most 523,776 in 19 bits)
   * - class ``C``
     - ``2 floor(log2 A)`` plus the bit below the leading one, 0 for ``A`` < 2
     - 6 bits, 0 to 42
   * - map entry ``K``
     - ``min(15, max(0, C - AQ_CTRL.BASE))``
     - 4 bits
   * - offset ``o``
     - ``AQ_MAP[K]``
     - 6 bits signed, -32 to 31
   * - adapted QP' ``QP'a``
     - ``min(63, max(1, QP' + o))``, QP' the register's with 0 used as 1
     - 6 bits, 1 to 63
   * - difference ``d``
     - ``QP'a - QP'``, between 0 and ``o``
     - 6 bits signed, -32 to 31

A class is half an octave of activity, found by a leading-one detector, so the sixteen entries span eight octaves from ``BASE`` up, and activities outside take entry 0 or 15. The base's test contents fall in classes 0 (flat), 22 to 25 (ramps), 25 to 27 (the workload's noise) and 30 to 34 (stripes, texture, full-range noise), which the reset ``BASE`` of 20 puts in entries 0 to 14. The map is a table, not a formula, so that the customer's qualification can shape it freely, as a ramp, a step or a dead zone, without a change of RTL, for 96 register bits.

Thresholds
~~~~~~~~~~

The reference thesis, "Fast intra prediction algorithm and design for H.264/MPEG-4 AVC scalable extension", fits both thresholds as quadratic functions of QP (section 4.3, Eq. 4-3 and 4-6). The final moves each threshold along a line from the register's value, with a slope of its own on each side of the register's QP', and saturates it to 24 bits::

    TH1a = min(2^24 - 1, max(0, TH1 + d * TH1_UP))      when d >= 0
         = min(2^24 - 1, max(0, TH1 - |d| * TH1_DOWN))  when d < 0

and ``TH2a`` the same with ``TH2``, ``TH2_UP`` and ``TH2_DOWN``. Software sets the steps with the thresholds for each picture, as the chords of its own threshold curve between the register's QP' and the largest offsets of the map on each side. On a convex curve like the thesis's, chords meet the curve at both ends, where a single tangent slope misses the threshold six steps below H.264 QP 16 by 38% for ``TH1`` and 54% for ``TH2``, and low QPs are where a contribution encoder works. ``d`` is taken after the clamp, so the thresholds follow the QP' that is used. With a step of 0, or with ``d`` = 0, a threshold is the register's value. The rule costs a 2:1 step select on the sign of ``d``, two 16 x 6 multipliers and two saturating adders, with no QP-indexed table.

Registers
~~~~~~~~~

The final revision uses twelve of the sixteen reserved words. The eleven setting registers are read and written over AXI4-Lite and reset by ``axil_rst_n``, and the engine reads them through shadows, except ``AQ_CTRL.HOLD``, which it reads live. ``AQ_LOADS`` is a count on ``clk`` that software reads. No register holds a bit above 23, so the same AXI4-Lite input bits stay unread as in the base. The rest of the block stays reserved (0x070 to 0x07C, read as 0, writes ignored), and ``ID`` reads 0x494D_0200 so that software can tell the revisions apart.

.. list-table:: Registers of the final revision
   :header-rows: 1

   * - address
     - name
     - reset
     - fields
     - register bits
   * - 0x040
     - ``AQ_CTRL``
     - 0x0000_0014
     - 5:0 ``BASE``, class of map entry 0, and 8 ``HOLD``, which keeps the new shadows at a picture start
     - 7
   * - 0x044 to 0x054
     - ``AQ_MAP0`` to ``AQ_MAP4``
     - 0x0000_0000
     - offsets of entries 3w, 3w + 1 and 3w + 2 in 5:0, 13:8 and 21:16, signed
     - 5 x 18
   * - 0x058
     - ``AQ_MAP5``
     - 0x0000_0000
     - 5:0 offset of entry 15
     - 6
   * - 0x05C
     - ``TH1_UP``
     - 0x0000_0000
     - 15:0 rise of ``TH1`` for each step of ``d`` above 0
     - 16
   * - 0x060
     - ``TH1_DOWN``
     - 0x0000_0000
     - 15:0 fall of ``TH1`` for each step of ``d`` below 0
     - 16
   * - 0x064
     - ``TH2_UP``
     - 0x0000_0000
     - 15:0 rise of ``TH2`` for each step above
     - 16
   * - 0x068
     - ``TH2_DOWN``
     - 0x0000_0000
     - 15:0 fall of ``TH2`` for each step below
     - 16
   * - 0x06C
     - ``AQ_LOADS``, read only
     - 0x0000_0000
     - 7:0 picture starts that loaded the new shadows, modulo 256
     - 8, in ``imd_ctrl``

The map's reset value of 0 in every entry makes the reset state neutral. ``BASE`` resets to 20 only so that a map written without it covers the range of the test contents.

Second quantizer scale path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop (``imd_qrl``) holds two jobs in its slots 0 and 1 and interleaves a block of each in every 13-cycle step, and in the final the two can differ in QP'. In the base one set of registers follows the picture's QP'. It holds ``qp``, then ``qp_div`` (QP'/6) and ``qp_mod`` (QP'%6), and then the multiplier rows ``multiplier4`` and ``multiplier8`` and the scale rows ``scale4`` and ``scale8``, which ``qp_mod`` picks from the tables. The final keeps one such set for each slot, loaded from the job's ``QP'a`` when the slot takes the job, and every QP-dependent operand is then chosen by the slot of the beat:

.. list-table::
   :header-rows: 1

   * - operand
     - base
     - final
   * - QP', QP'/6, QP'%6
     - 13 bits from the shadow
     - 13 bits a slot, from the job record, one cycle after the take (stage L1)
   * - multiplier rows, 3 x 14 and 6 x 15 bits
     - one set
     - one set a slot, from the slot's QP'%6, a cycle later (stage L2)
   * - scale rows, 3 x 5 and 6 x 6 bits
     - one set
     - one set a slot, in stage L2
   * - ``q_multiplier``, ``q1_shift`` and the rounding bias, picked at Q0 from ``q1_next``
     - by position class
     - by position class and ``q1_next.slot``
   * - ``dq_scale``, picked from ``q2_tag``
     - by position class
     - by position class and ``q2_tag.slot``
   * - shift by QP'/6 in DQ
     - reads ``qp_div``
     - reads a new 4-bit register ``dq_shift``, picked with ``dq_scale``

The 16x16 DC terms take the same picks (``multiplier4`` class 0 at Q0, scale class 0 in DQ), so ``imd_qrl_dc16`` and ``imd_qrl_dcy`` are unchanged. The multipliers, the shifter and the transforms stay single, since one beat passes each stage in a cycle.

A slot's set is written in L1 in the cycle after the take and in L2 a cycle later. The take must therefore come after the last beat tagged with the slot has left dequantization, 16x16 DC beats included, and at least 3 cycles before the next job's first quantizer beat, whose pick at Q0 reads L1 and L2. The cycles below count from the neighbour fetch of the slot's last 4x4 block, as in the 13-cycle table (Reconstruction loop). The next job's first block is fetched 13 cycles later, which is back-to-back operation at 208 cycles a job.

.. list-table::
   :header-rows: 1

   * - cycle
     - last block of the old job
     - first block of the new job
   * - 4 and 5
     - Q0 picks the multiplier rows and QP'/6 for the two beats
     -
   * - 6 and 7
     - Q2 picks the scale rows and ``dq_shift``
     -
   * - 8
     - the second beat leaves dequantization
     -
   * - 9
     -
     - earliest take, which is also the latest that lets the block be decided in cycle 10
   * - 10 and 11
     -
     - L1 written, then L2
   * - 13
     -
     - neighbour fetch
   * - 14
     -
     - latest take
   * - 17 and 18
     -
     - Q0 picks from the new set

The take may thus lie in cycles 9 to 14. At back-to-back operation it lies in cycle 9, with five cycles to spare before Q0. The window exists, so each slot needs no pending set (about 196 more register bits), and the sets add no step to the 13-cycle schedule. Jobs of the other sizes leave more room. A 16x16 job's first quantizer beats are its DC terms, which follow sixteen DC-pass tile reads after the take, and an 8x8 job's first ones follow its forward pass. An old 16x16 job quantizes its DC terms before its main pass, so its last beats are main-pass beats as above.

The base admits a job to a slot only when the slot's previous job has been reconstructed, its distortion summed and its result handed to the bit estimate, which is in cycle 17 at the earliest. The new job's first block is then fetched in cycle 26 and picked at Q0 in cycle 30, so this take lies in the window too. A slot whose next job is already waiting therefore spends one idle step a job (221 cycles). The final keeps that admission. At 4x4 the front's pace (Throughput) leaves each slot more than 221 cycles between two of its jobs, so the step is hidden.

An assertion in ``imd_qrl`` holds that a slot's set never changes while a beat tagged with that slot lies between Q0 and the end of dequantization. The final bench reports ``FIGURE loop_idle_steps`` on ``final_workload``, whose plane-macroblocks are all 4x4. It is the mean number of 13-cycle steps in which a slot decides no block between two of its jobs. A job that is waiting when its slot comes free may lose one step to the base's admission and none to the sets.

QP' range and mb_qp_delta
~~~~~~~~~~~~~~~~~~~~~~~~~

``QP'a`` is clamped to 1 to 63, the QP'Y range of 10-bit video, and never reaches 0, because QP' 0 marks transform bypass to the decoder (the QP' 0 case of the second design review). Only the lossless option carries QP' 0. Side beat 0 carries ``QP'a`` in bits 5:0 when the transform option is chosen, from the job record instead of the shadow (``imd_out``). The ``mb_qp_delta`` of the transform option is ``d``, its adapted QP' against the register's QP', as the algorithm chapter defines it, where the base costs it as 0. ``imd_bits_cost`` costs it in both estimates. CAVLC counts ``2 floor(log2(2|d|)) + 1`` bits, 1 when ``d`` is 0, and CABAC counts bin 0 in context 170 and ``2 floor(log2(m + 1)) + 1`` bypass bins with ``m = 2|d| - (d > 0)``. ``imd_bits_commit`` commits bin 0 as 1 when the chosen option's difference is not 0, which always holds for the lossless option, whose difference is ``-QP'`` taken into -32 to 31 modulo 64 and never 0. The CABAC contexts still initialize from the register's QP' (``imd_bits``), since the slice QP does not change.

Register writes and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The new settings join ``settings_t`` and are loaded into the shadows of ``imd_ctrl`` by the same ``load_shadow``, when the first macroblock of a picture is about to enter analysis after the previous picture has been compared and committed. A write therefore takes effect at the next picture, and a write in the cycle of the load is not seen by that picture.

``BASE``, the map and the steps take eleven writes, and a picture that started between two of them would use a mix. The new shadows therefore have a clock gate of their own, enabled by ``load_shadow`` while ``AQ_CTRL.HOLD`` is 0. While ``HOLD`` is 1 a picture start loads the base's settings as before and leaves the new shadows as they are, so that picture uses the set already in them. Software sets ``HOLD``, writes the map and the steps, and clears ``HOLD``, and the first picture that starts after the clear uses the new set. ``HOLD`` has no shadow, since it only gates the load.

``HOLD`` keeps every picture's set whole but does not show whether a set has been used. Software cannot tell which picture took a set, and a second change that set ``HOLD`` again before any picture had started would replace the first unseen. ``AQ_LOADS`` therefore counts the picture starts that loaded the new shadows. Software reads it before it clears ``HOLD``, and the new set is in use from the picture whose start moves the count on. The count sits beside the shadows in ``imd_ctrl`` and follows the reset rules of ``clk``, so ``rst_n`` clears it, as it clears ``MB_COUNT``, and ``axil_rst_n`` leaves it. ``imd_regs`` reads it through its read select like ``MB_COUNT``, on an ``axil_clk`` edge that coincides with a ``clk`` edge, so the path is timed with one core period and needs no synchronizer.

The 167 new register bits (the 166 settings and ``HOLD``) cross from ``axil_clk`` to ``clk`` like the base's settings, and the 8 bits of ``AQ_LOADS`` cross back, all timed with one core period.

.. list-table::
   :header-rows: 1

   * - event
     - new registers
     - shadows
     - adapted QP' in flight
   * - ``rst_n`` alone
     - Keep their values. ``AQ_LOADS`` clears.
     - Cleared like the base's, which gives no offset, and loaded again at the next picture start with ``HOLD`` at 0. A picture that starts with ``HOLD`` at 1 is coded without offsets.
     - Dropped with every plane-macroblock in flight. The analysis stages and the loop's slots are emptied, and a slot's set is written again at its next take.
   * - ``axil_rst_n`` alone
     - Return to their reset values (no offset, steps 0, ``BASE`` 20, ``HOLD`` 0). ``CTRL.ENABLE`` is 0, so input stalls until software sets it again.
     - Keep their values, so the picture in flight keeps its set.
     - Unchanged. The next picture loads whatever the registers hold when it starts, the reset values unless software has written others since.

Pipeline stages and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's worst setup slack at sign-off, at SS in ``func``, is +21.2 ps at ``u_bits.u_cost.terms[70]`` (logic depth 23). The ``u_qrl`` paths to ``d1_sum``, ``s_plane``, ``q1_upper`` and ``g_dc_value.dc`` follow at +31.7 to +40.4 ps (run 07, reproduced). With the scan-chain change of run 08 the same classes read +39.6 ps at ``u_bits.u_cost.terms[70]`` and +47.3 to +47.9 ps at ``u_qrl.p_error`` and ``u_qrl.s_plane``. The final drop lengthens none of these paths. ``terms`` holds the bin costs of the coefficient lanes in the costing, which read no QP. ``d1_sum``, ``s_plane``, ``p_error`` and ``g_dc_value.dc`` are the distortion, plane prediction, residual and 16x16 DC value, which read no QP either. ``q1_upper`` starts at the Q0 registers (``q_in``, ``q_multiplier`` and the rounding bias), and the slot select lies in the pick ahead of them. Every new function has a register stage of its own, so the added logic ends at a register before any of these paths begins.

Four existing paths grow, each by a select or an operand that comes straight from a register:

* The Q0 pick from ``q1_next`` into ``q_multiplier``, ``q1_shift`` and the rounding bias gains ``q1_next.slot`` in its select.
* The Q2 pick from ``q2_tag`` into ``dq_scale`` and the new ``dq_shift`` gains ``q2_tag.slot``.
* The header sum of ``imd_bits_cost`` (``header_fixed`` in CABAC, the header bits in CAVLC) adds B1's registered count for the transform option's ``d``, up to 13 bits, where the base adds a constant.
* Bin 0 of ``mb_qp_delta`` in ``imd_bits_commit`` takes B1's registered ``d`` not 0 for the transform option, where the base has 0, through a 2:1 select on the lossless flag.

In both picks the slot bit comes from a tag register as early as the select bits the pick already has, and it chooses between two row registers that hold still for a whole plane-macroblock, beside the position-class decode, so the picks keep their depth. None of the four is among the worst classes above, and the final's sign-off report must show them. The delays below are estimates from the kit's cell delays at SS, against about 1,000 ps left of the 1,176 ps period after clock-to-output, setup, uncertainty and derating.

.. list-table::
   :header-rows: 1

   * - stage
     - unit, place
     - logic
     - new register bits
     - estimate at SS
   * - A1
     - ``imd_analysis``, FINISH step 12
     - ``A = AC1 + AC2``
     - 22
     - 250 ps
   * - A2
     - step 13
     - leading one and the bit below it, ``C``
     - 6
     - 200 ps
   * - A3
     - step 14
     - ``C - BASE``, clamp, 16:1 select of the offset
     - 6
     - 350 ps
   * - A4
     - step 15
     - ``QP' + o``, clamp, ``d``
     - 12
     - 350 ps
   * - A5
     - step 16
     - step select on the sign of ``d``, ``|d|`` x step for both thresholds
     - 44
     - 550 ps
   * - A6
     - step 17
     - threshold plus or minus the product, saturated
     - 48
     - 350 ps
   * - A7
     - step 18
     - the base's compare of step 12, against ``TH1a`` and ``TH2a``
     - none
     - as the base
   * - L1, L2
     - ``imd_qrl``, one and two cycles after a slot's take
     - QP'/6 and QP'%6, then the table rows
     - 2 x 196, less the base's 196
     - as the base's
   * - B1
     - ``imd_bits_cost``, at a job's start
     - bit counts of ``d`` for both options, and ``d`` not 0 for the commit
     - 23
     - 200 ps

The analysis thus ends 6 cycles later and holds its result until the predictor takes it, as in the base. The stages go in the strip that ``flow/floorplan.py`` keeps free in the analysis, centred at x 95.2 um of the frozen core, the slot sets in the one in the loop, centred at x 236.4 um, and the registers in the south strip by the AXI4-Lite pins. The per-job fields (6 bits of ``QP'a`` in the record from the analysis to the output) are added to existing record registers.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - work
     - base
     - final
   * - analysis of a plane-macroblock
     - about 37 cycles of the 48 budgeted
     - about 43. It starts when the predictor takes the one before, which then works 80 cycles or more, so the 6 cycles are hidden.
   * - predictor, loop, lossless pass, bit estimate, output
     - as in Throughput
     - Unchanged. No stage enters the 13-cycle loop, each slot takes its set inside the window given above, and the bit counts of ``d`` are ready before the costing reads them.
   * - slowest content, at most 400 cycles a macroblock
     - as in Throughput
     - 392.5 (``rate_8x8``; the other timed cases 342.1 to 392.2)
   * - 4x4 workload (``workload``)
     - as in Throughput
     - 342.1, and 344.4 on ``final_workload``
   * - picture boundary (``boundary_cycles``)
     - as in Throughput
     - 354
   * - latency from a macroblock's first input beat to its last coefficient beat
     - at most 2,000 cycles, 3,000 for the first four macroblocks of a picture after another (Interface, Throughput)
     - the same bound

QP' changes no schedule. The front and the loop take fixed steps a plane-macroblock, the costing takes eight scan positions a cycle, and the commit reads levels as codes of at most 15, so a lower QP' can only add nonzero levels, as the workload's lossless residuals at QP' 12 already do. The final bench times the base's cases and ``final_workload``, whose plane-macroblocks mix QP' 1, 6 and 12, in one run, and its ``cycles_per_mb`` is the worst of them.

Size
~~~~

The estimate counts a register as a scan flip-flop and an inverter (0.408 um2) and other cells at 0.12 um2, the base's mean.

.. list-table::
   :header-rows: 1

   * - part
     - register bits
     - other cells
     - cells
     - um2
   * - ``imd_regs``, 12 registers, decode and read select
     - 167
     - 370
     - 704
     - 113
   * - shadows in ``imd_ctrl``
     - 166
     -
     - 332
     - 68
   * - ``AQ_LOADS`` in ``imd_ctrl``
     - 8
     - 20
     - 36
     - 6
   * - ``imd_analysis``, stages A1 to A6
     - 138
     - 950
     - 1,226
     - 170
   * - ``QP'a`` in the job records
     - 60
     -
     - 120
     - 24
   * - ``imd_qrl``, second slot set, ``dq_shift``, slot selects
     - 200
     - 300
     - 700
     - 118
   * - ``imd_bits``, ``imd_out``
     - 26
     - 100
     - 152
     - 23
   * - synthesized
     - 765
     - 1,740
     - about 3,300
     - about 520
   * - layout: hold buffers on the 175 crossings and new scan paths, repair
     -
     -
     - about 700
     - about 100

That is about 139,200 synthesized cells against the ceiling of 150,000 (base 135,919) and about 24,800 um2 of standard cells routed, 2.6% over the base's 24,201 um2, so the final would sit near 52.3% in the frozen core of 412.56 x 206.28 um with its 19,701 um2 of macros. The outline was sized for the requirement's 8% (26,137 um2, 53.9%), and 54% is reached at 26,255 um2, so the estimate may grow by a factor of three before it meets the outline. Scan chain 15 grows from 148 to about 315 flip-flops and chains 0 to 14 by about 40 each.

Delivery
~~~~~~~~

The final drop is a set of patches on the base's sources in ``eco/``, which ``make`` applies to a copy. A change of the base's RTL, model, cases or testbench, as in release 1.4, is carried into both revisions by making the patches again against the changed base. The patches hold the RTL with top module ``dvina_imd_final`` (``eco/rtl.patch``), its unit benches (``eco/unit.patch``), the four-state reset check (``eco/xreset.patch``) and a testbench with the runs below (``eco/tb.patch``), which keeps every test of the base in eight grouped runs. The workload tests run together as ``+test=workload,final_workload``, so that one run prints ``cycles_per_mb``.

.. list-table::
   :header-rows: 1

   * - plusarg
     - cases
     - checks
   * - ``+test=final_cases``
     - ``final_neutral``, ``final_map``, ``final_clamps``, ``final_interleave``, ``final_knife``, ``final_rate_knife``
     - streams, with random ready patterns
   * - ``+test=final_regs``
     - ``final_hold``
     - reset values, read and write of the new addresses, picture 1 coded with the set of picture 0 under ``HOLD`` and picture 2 with the new set once ``HOLD`` is cleared, and ``AQ_LOADS`` at 1, 1 and 2 after the first side beat of each picture
   * - ``+test=final_workload``
     - ``final_workload``, with the cases of the base's ``+test=workload``
     - streams with both outputs always ready and no input gaps, figures ``cycles_per_mb`` (at most 400) and ``loop_idle_steps``
   * - ``+test=final_resets``
     - ``final_resets``
     - ``axil_rst_n`` alone while picture 0, with an offset in every map entry, is in flight. Picture 0 keeps its ``QP'a``, input stalls until ``CTRL.ENABLE`` is set again, ``AQ_MAP0`` is written in the first cycle after the reset completes, picture 1 uses the registers' values after the reset, and ``AQ_LOADS`` keeps its count. Then ``rst_n`` alone in picture 2 while both loop slots hold plane-macroblocks of different ``QP'a``. The registers keep their values, ``AQ_LOADS`` clears, and picture 2, sent again whole, uses the stored map.

``final_knife`` decides plane-macroblocks exactly at the class steps and at the adapted thresholds, and ``final_rate_knife`` at a cost margin of 0 or -1 with a nonzero ``mb_qp_delta``, so an off-by-one there changes the streams. Every run also holds the assertions of the RTL, the loop's set rule among them. The layout of the final drop starts from the base's floorplan. Its sign-off configuration includes the same limits file (``signoff/dvina_imd.limits.toml``), has a ``[frozen]`` table that keeps the base's outline, pins and pin order from the base's routed database, and its own targets, which are ``bench_cycles_per_mb`` at most 400, the die area of the base and a size of at most 150,000 cells. ``scripts/check_floorplan.py`` checks the M7 bands as for the base, and with ``--frozen`` (``make check-floorplan FROZEN=...``) compares the macros, pins and grid with the base's floorplan DEF.

As built
~~~~~~~~

The final drop synthesizes to 139,259 cells and 32,058 registers in release 1.7, 1,375 cells (1.0%) more than the base's 137,884, against the planned growth of 8%. Routed in the base's floorplan it has 25,014 um2 of standard cells, 1.8% over the base's 24,582 um2, and sits at 52.5% utilization against the 54% that the outline allows. After the hold ECO the worst setup slack at SS in ``func`` is +35.2 ps, in the loop (``u_qrl.q1_upper[5][17]`` at +35.0 ps in the path table), and the worst hold slack is +17.5 ps at FF, on a scan input of the bit estimate (``u_bits.u_cost.lossless[3]``) (run 19). The header sum of the bit estimate, the tightest of the paths that the drop lengthens, is not among the ten worst setup paths at SS; its own slack was not reported in run 19.

Hold ECO
~~~~~~~~

Both revisions are handed over after a hold ECO on their routed databases, a script run by ``make`` after routing (Physical design, Hold ECO). It changes no RTL, test, clock tree, pin or cell place. Its sign-off configurations (``signoff/dvina_imd_eco.toml``, ``signoff/dvina_imd_final_eco.toml``) include the same limits, freeze logic, placement, clock trees, pins, pin order and outline against the routed layout, and have the ECO's own targets of at least +10 ps of hold and +30 ps of setup at every mode and corner.

Release 1.4
~~~~~~~~~~~

Release 1.4 lays both revisions out again from changed RTL. The lossless option's ``mb_qp_delta`` is costed as ``-QP'`` taken into -32 to 31 modulo 64, since H.264 derives QP'Y modulo 64 (semantics of ``mb_qp_delta``, clause 7.4.5), in CAVLC as se(v) and in CABAC by the estimate of its mapped value (algorithm chapter, Bit estimate). The block takes at most 400 cycles a macroblock on every block size but for planes that alternate between 8x8 and 16x16, which release 1.5 brings within the budget (Throughput, Pipeline), and the port handshakes are held through a reset shorter than its pipeline (Clocks and resets). The transform option's delta, the final's CABAC unary-bin limit and every other rule are unchanged.

.. list-table:: What changes
   :header-rows: 1

   * - item
     - release 1.4
   * - RTL, both revisions
     - ``qp_delta_bits`` and ``qp_delta_bypass`` of ``imd_bits_pkg`` take the magnitude of the wrapped delta, ``64 - QP'`` above QP' 32. The base reads them from the shadow's QP' into the header sum and the rate of the lossless option, and the final into ``delta_bits[1]`` and ``delta_bypass[1]``, its registers of B1. Each plane takes and returns its own third of a coefficient slot, a 16x16 main pass beside an 8x8 job keeps to its slot's phase of the loop's frame, the estimator's coefficient fifo holds eight beats, and each reset has a hold register for every unit with ports. Each reset pipeline drives a hold register on the port handshakes.
   * - model, cases and testbench
     - the model costs the wrapped delta, the knife-edge cases are searched again under it, and ``meco_wrap`` is a case of both bench lists. The workload run times the ``rate_*`` cases, whose worst figures sign-off's goals hold to their limits, and the resets run pulses each reset for one to four cycles (``reset_pulse``).
   * - layout
     - both revisions laid out again by release 1.2's flow: synthesis, floorplan, placement, clock trees, routing and the hold ECO, the final in the base's floorplan, outline, pins and grid
   * - constraints
     - unchanged, with no two-cycle paths
   * - sign-off
     - ``signoff/dvina_imd_eco.toml`` and ``signoff/dvina_imd_final_eco.toml``, on the hold-ECO'd layouts that ``make signoff`` builds
   * - targets
     - release 1.2's: +10 ps of hold at SS, TT and FF in ``func`` and ``scan_shift`` and +30 ps of setup after the hold ECO, and at most 400 cycles a macroblock on the slowest content

The model tests check the lossless option's bit count at QP' 0 (the register's 0, used as 1), 1, 31, 32, 33, 40 and 63 in both revisions and both entropy modes against counts worked from the Exp-Golomb code. ``meco_wrap`` holds plane-macroblocks whose decision turns on the wrapped delta. The metal-only ECO of release 1.3 runs at commit 10f5029 (``git checkout 10f5029 && make signoff``) and is not part of the build.

Release 1.5
~~~~~~~~~~~

Release 1.5 lays both revisions out again with one change to the loop's grants (Reconstruction loop). A younger 16x16 job's DC pass waits in every cycle in which the older job has an 8x8 beat to send, and a 16x16 main pass keeps to its slot's phase only beside an older 8x8 job, where release 1.4 kept it there beside an 8x8 job of either age. Planes that alternate between 8x8 and 16x16 then take 374.4 cycles a macroblock in the base and 375.0 in the final, and the slowest timed content is ``rate_8x8`` at 391.7 in both (run 17). Ports, registers, model, cases, testbench, constraints, floorplan, flow and the ECO's targets are those of release 1.4, and the final's patches were made again against the changed base.

Release 1.6
~~~~~~~~~~~

Release 1.6 lays both revisions out again with one change to the lossless pass (Throughput): it holds one waiting job, so dispatch no longer waits for a 16x16 lossless pass to end. 16x16 plane-macroblocks that take the lossless option with CAVLC then take 377.6 cycles a macroblock in the base and 388.3 in the final over the rows after a picture's first (``rate_rows_16x16_cavlc``), and the slowest timed content is ``rate_8x8`` at 392.5 in both (run 18). The testbench times every rate case over the rows after the first as well, and two 30 x 5 pictures of that content were added to the timed cases. Ports, registers, model, constraints, floorplan, flow and the ECO's targets are those of release 1.5, and the final's testbench patch was made again against the changed base.

Release 1.7
~~~~~~~~~~~

Release 1.7 lays both revisions out again with one change to the input unit (Throughput): each plane's tile buffer has an arbiter of its own, and each reader its own read data, so readers of different planes read in the same cycle. The front's prediction reads no longer wait for the lossless pass's reads of another plane. 16x16 full-range noise with the lossless option and CABAC then takes 372.7 cycles a macroblock over the second row of a picture of 120 x 2 macroblocks in both revisions (``rate_wide_16x16_lossless``), and the slowest timed content is ``rate_narrow`` at 390.0 (run 19). The testbench times the rate contents in both entropy modes in pictures of 120 x 2 macroblocks as well. Ports, registers, model, constraints, floorplan, flow and the ECO's targets are those of release 1.6, and the final's patches were made again against the changed base.

Known limits
~~~~~~~~~~~~

* ``LAMBDA`` and ``LAMBDA_MODE`` stay per picture, so a plane-macroblock with a large offset is costed with the picture's rate weight.
* ``mb_qp_delta`` is costed against the register's QP', as the algorithm chapter defines it. The entropy coder codes it against the previous macroblock's QP in the plane, so the estimate can differ from the coded bits where neighbours have different offsets.
* The activity is measured per plane, so the three planes of a macroblock can get different QP's.
* The map is indexed by the plane-macroblock's own activity only, with no average over the picture, so a map that suits one kind of content may shift the mean QP' of another.
* ``mb_qp_delta`` is costed at every size, as in the base, although H.264 sends it only for 16x16 or a nonzero ``coded_block_pattern``. This keeps the neutral state equal to the base bit for bit. A 4x4 or 8x8 plane-macroblock without a nonzero level is overcharged by the code of ``d``, at most 13 bits in CAVLC at ``d`` = -32 (1 bit at ``d`` = 0, as in the base).
* The CABAC estimate of ``mb_qp_delta`` counts bin 0 in context 170 and ``2 floor(log2(m + 1)) + 1`` bypass bins. H.264 codes the mapped value ``m`` in unary, ``m + 1`` bins, all of them context coded. At ``d`` = +1, -6 and -32 the estimate counts 1 + 3, 1 + 7 and 1 + 13 bins against 2, 13 and 65.

Change record
-------------

.. list-table::
   :header-rows: 1

   * - release
     - change
   * - 1.0
     - the base and the final RTL drop, each laid out and signed off in the same outline
   * - 1.1
     - a hold ECO on both routed layouts, with +10 ps of hold and +30 ps of setup at every mode and corner
   * - 1.2
     - both revisions laid out again for tapeout with 128 spare-cell groups and the SRAM clock pins one level higher in the tree, then the hold ECO; the views carry the mean clock arrival at the registers
   * - 1.3
     - the lossless option's ``mb_qp_delta`` taken into -32 to 31 modulo 64 as a metal-only fix on the spare cells, laid out and tried on release 1.2's layouts and not released
   * - 1.4
     - both revisions laid out again from RTL that carries the wrapped ``mb_qp_delta`` of the lossless option, reaches 400 cycles a macroblock on every order of block sizes but one and holds the port handshakes through a short reset, then the hold ECO (Release 1.4)
   * - 1.5
     - both revisions laid out again with the loop's grants changed, so that planes alternating between 8x8 and 16x16 also take at most 400 cycles a macroblock, then the hold ECO (Release 1.5)
   * - 1.6
     - both revisions laid out again with one waiting job in front of the lossless pass, so that 16x16 plane-macroblocks with the lossless option also take at most 400 cycles a macroblock in the rows after a picture's first, then the hold ECO (Release 1.6)
   * - 1.7
     - both revisions laid out again with an arbiter for each plane's tile buffer, so that 16x16 plane-macroblocks with the lossless option and CABAC also take at most 400 cycles a macroblock in the rows of a picture 120 or more macroblocks wide, then the hold ECO (Release 1.7)
