Interface
=========

Dvina-IMD takes macroblocks on an AXI4-Stream port on the west edge and sends coefficients and side information to the entropy coder on two valid/ready streams on the east edge. Its settings are written over AXI4-Lite on the south edge. All ports except the AXI4-Lite ones are on ``clk``. The mode decision itself is defined in the chapter on the algorithm.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - core reset, active low, synchronous
   * - ``axil_clk``
     - 1
     - in
     -
     - register clock, 425 MHz, ``clk`` divided by two, rising edges on every other ``clk`` rising edge
   * - ``axil_rst_n``
     - 1
     - in
     - ``axil_clk``
     - register reset, active low, synchronous
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - eight samples
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - 1, 1
     - in, out
     - ``clk``
     - handshake
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a macroblock (beat 95)
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk``
     - first beat of a picture
   * - ``coef_data``
     - 256
     - out
     - ``clk``
     - sixteen signed 16-bit values
   * - ``coef_valid``, ``coef_ready``
     - 1, 1
     - out, in
     - ``clk``
     - handshake
   * - ``coef_first``
     - 1
     - out
     - ``clk``
     - beat 0 of a plane-macroblock
   * - ``coef_last``
     - 1
     - out
     - ``clk``
     - beat 15 of a plane-macroblock
   * - ``side_data``
     - 64
     - out
     - ``clk``
     - side information
   * - ``side_valid``, ``side_ready``
     - 1, 1
     - out, in
     - ``clk``
     - handshake
   * - ``side_first``
     - 1
     - out
     - ``clk``
     - beat 0 (the header) of a plane-macroblock
   * - ``s_axil_*``
     - AXI4-Lite
     -
     - ``axil_clk``
     - 12-bit address, 32-bit data, ``wstrb``, ``bresp``, ``rresp``
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     -
     - scan chains 0 to 15 (chain 15 on ``axil_clk``)

Every stream follows the AXI4-Stream rules: a transfer happens in a cycle in which valid and ready are both high, valid never waits for ready, and data and valid hold until the transfer. A core reset is the one exception, since ``coef_valid`` and ``side_valid`` fall one cycle after ``rst_n`` falls whether or not their beats were taken (Resets).

Macroblock input
----------------

A macroblock is 96 beats: plane 0, then 1, then 2, each as its sixteen 4x4 blocks in raster order, two beats a block. Beat ``2r`` of a plane carries rows 0 and 1 of raster block ``r`` and beat ``2r + 1`` rows 2 and 3. Lane ``n`` of a beat is bits ``16n + 15`` to ``16n``, lanes 0 to 3 hold the first row from left to right and lanes 4 to 7 the second. The sample is in bits 9 to 0 of its lane.

``s_axis_tlast`` is high on beat 95 and ``s_axis_tuser`` on beat 0 of the first macroblock of a picture. Macroblocks come in raster order, and after ``WIDTH_MB`` times ``HEIGHT_MB`` of them the next one starts a new picture whether or not ``s_axis_tuser`` is high. ``s_axis_tuser`` high on beat 0 of any macroblock starts a new picture.

A format error sets ``STATUS.FORMAT_ERROR``: a lane whose bits 15 to 10 are not zero (the sample keeps bits 9 to 0), ``s_axis_tlast`` high on another beat than 95, or low on beat 95. Beats are counted regardless, so the macroblock is processed as received. ``s_axis_tuser`` on a beat other than beat 0 of a macroblock is ignored.

``s_axis_tready`` is low while ``CTRL.ENABLE`` is 0, while ``rst_n`` is low, and while the engine has no free tile slot.

Coefficient stream
------------------

Each plane-macroblock gives sixteen beats, in the layout that the chapter on the algorithm gives, with ``coef_first`` on the first and ``coef_last`` on the sixteenth. Plane-macroblocks leave in input order: macroblock ``n`` planes 0, 1 and 2, then macroblock ``n + 1``.

Side information
----------------

Each plane-macroblock gives two side beats, in the same order as the coefficient stream. ``side_first`` is high on beat 0 and low on beat 1. ``coef_first``, ``coef_last`` and ``side_first`` are qualified by their stream's valid and hold with the data until the transfer.

.. list-table:: Beat 0
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - QP' of the plane-macroblock (0 when lossless); in the final revision the adapted QP' of the transform option
   * - 6
     - lossless
   * - 8:7
     - block size: 0 4x4, 1 8x8, 2 16x16
   * - 10:9
     - plane
   * - 18:11
     - macroblock column
   * - 26:19
     - macroblock row
   * - 27
     - first macroblock of the picture
   * - 28
     - entropy mode (``CTRL.ENTROPY`` of the picture)
   * - 31:29
     - zero
   * - 47:32
     - bit ``k`` set when coefficient beat ``k`` has a nonzero value
   * - 56:48
     - number of nonzero values, 0 to 256
   * - 63:57
     - zero

Beat 1 holds sixteen 4-bit mode codes, code ``k`` in bits ``4k + 3`` to ``4k``: at 4x4 the mode of block ``blkIdx = k``, at 8x8 codes 0 to 3 for the four 8x8 blocks, at 16x16 code 0. Unused codes are zero.

Two streams
~~~~~~~~~~~

The coefficient and side streams are buffered apart, so either can stall while the other flows, until its buffer is full. The coefficient buffers hold two macroblocks (six plane-macroblocks) and the side buffer twelve beats. The order inside each stream is fixed, and the order of beats between the two streams is free. Once a buffer is full the engine stops admitting plane-macroblocks, and then ``s_axis_tready`` falls. No coefficient is overwritten before it has been sent.

Registers
---------

The registers are 32 bits wide at word addresses on the AXI4-Lite port. Bits not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x494D_0100 (base), 0x494D_0200 (final)
     - identification; bits 15:8 give the revision, so software can tell whether the registers of the final revision exist
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - 0 ``ENABLE``, 1 ``ENTROPY`` (0 CAVLC, 1 CABAC), 2 ``LOSSLESS_EN``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - 0 ``FORMAT_ERROR`` (sticky, write 1 to clear), 1 ``BUSY`` (read only)
   * - 0x00C
     - ``PICTURE``
     - RW
     - 0x0087_00F0
     - 7:0 ``WIDTH_MB`` (1 to 240), 23:16 ``HEIGHT_MB`` (1 to 255)
   * - 0x010
     - ``QP``
     - RW
     - 0x0000_0028
     - 5:0 QP'
   * - 0x014
     - ``TH1``
     - RW
     - 0x0000_4000
     - 23:0 AC1 threshold
   * - 0x018
     - ``TH2``
     - RW
     - 0x0000_1000
     - 23:0 AC2 threshold
   * - 0x01C
     - ``LAMBDA``
     - RW
     - 0x0000_0100
     - 15:0 rate weight, 4 fraction bits
   * - 0x020
     - ``LAMBDA_MODE``
     - RW
     - 0x0000_0040
     - 15:0 mode-bit weight, 4 fraction bits
   * - 0x024
     - ``MB_COUNT``
     - RO
     - 0x0000_0000
     - 31:0 plane-macroblocks whose side beat 1 has been taken since the core reset, modulo 2^32, counted within 2 ``clk`` cycles
   * - 0x040
     - ``AQ_CTRL``
     - RW, final only
     - 0x0000_0014
     - 5:0 ``BASE``, the activity class of map entry 0 (0 to 63), 8 ``HOLD``, keeps the shadows of ``BASE``, the map and the steps at a picture start (Shadows)
   * - 0x044
     - ``AQ_MAP0``
     - RW, final only
     - 0x0000_0000
     - QP' offsets of map entries 0, 1 and 2 in 5:0, 13:8 and 21:16, each signed, -32 to 31
   * - 0x048
     - ``AQ_MAP1``
     - RW, final only
     - 0x0000_0000
     - offsets of entries 3, 4 and 5, laid out as in ``AQ_MAP0``
   * - 0x04C
     - ``AQ_MAP2``
     - RW, final only
     - 0x0000_0000
     - offsets of entries 6, 7 and 8
   * - 0x050
     - ``AQ_MAP3``
     - RW, final only
     - 0x0000_0000
     - offsets of entries 9, 10 and 11
   * - 0x054
     - ``AQ_MAP4``
     - RW, final only
     - 0x0000_0000
     - offsets of entries 12, 13 and 14
   * - 0x058
     - ``AQ_MAP5``
     - RW, final only
     - 0x0000_0000
     - 5:0 offset of entry 15
   * - 0x05C
     - ``TH1_UP``
     - RW, final only
     - 0x0000_0000
     - 15:0 rise of ``TH1`` for each step of the adapted QP' above the register's
   * - 0x060
     - ``TH1_DOWN``
     - RW, final only
     - 0x0000_0000
     - 15:0 fall of ``TH1`` for each step of the adapted QP' below the register's
   * - 0x064
     - ``TH2_UP``
     - RW, final only
     - 0x0000_0000
     - 15:0 rise of ``TH2`` for each step above
   * - 0x068
     - ``TH2_DOWN``
     - RW, final only
     - 0x0000_0000
     - 15:0 fall of ``TH2`` for each step below
   * - 0x06C
     - ``AQ_LOADS``
     - RO, final only
     - 0x0000_0000
     - 7:0 picture starts that loaded the shadows of ``BASE``, the map and the steps, modulo 256, since the core reset
   * - 0x070 to 0x07C
     - reserved
     - RO
     - 0
     - for later revisions
   * - other
     -
     -
     -
     - ``SLVERR``, read data zero

In the base revision the addresses 0x040 to 0x06C are reserved like 0x070 to 0x07C. A write to a read-only register or to a reserved address is ignored with ``OKAY``. ``wstrb`` selects the bytes that a write changes. A ``WIDTH_MB`` of 0 or over 240 is used as 240, and a ``HEIGHT_MB`` of 0 as 1. A ``QP`` of 0 is used as 1, because QP' = 0 marks a lossless macroblock to the decoder.

``STATUS.BUSY`` is 1 from at most 2 ``clk`` cycles after a macroblock's first beat is taken until its planes have been sent on both streams and their context bins committed. ``STATUS.FORMAT_ERROR`` is set at most 4 ``clk`` cycles after the beat in error is taken, and a clear accepted in the ``axil_clk`` cycle that sets it leaves it set.

The registers of the final revision set its adaptive quantization (algorithm chapter, Adaptive quantization). With their reset values every map offset is 0, and the final revision gives the base's streams whatever ``BASE`` and the four threshold steps hold. As in the base, no register holds a bit above 23, so the same AXI4-Lite input bits stay unread.

The port takes one write and one read at a time. A write is accepted when ``awvalid`` and ``wvalid`` are both high, and ``awready`` and ``wready`` rise together for one cycle. A read is accepted in the cycle in which ``arready`` and ``arvalid`` are high. The response follows one or more cycles later and holds until it is taken. If a read and a write of the same register are accepted in the same cycle, the read returns the value from before the write.

Shadows
~~~~~~~

``CTRL.ENABLE`` acts at once. No beat is taken later than one ``clk`` cycle after the write that clears ``ENABLE`` is accepted. The engine reads every other setting (``CTRL.ENTROPY``, ``CTRL.LOSSLESS_EN``, ``PICTURE``, ``QP``, ``TH1``, ``TH2``, ``LAMBDA``, ``LAMBDA_MODE``, and in the final revision ``AQ_CTRL``, ``AQ_MAP0`` to ``AQ_MAP5``, ``TH1_UP``, ``TH1_DOWN``, ``TH2_UP`` and ``TH2_DOWN``) through shadows that are loaded when the first macroblock of a picture enters analysis. A write during a picture therefore takes effect at the next picture. A write accepted in the same ``axil_clk`` cycle as the load is not seen by that picture.

``BASE``, the map and the four steps take eleven writes, and a picture that started between two of them would use a mix of old and new values. ``AQ_CTRL.HOLD`` keeps them together. While ``HOLD`` is 1, a picture start loads the other settings as usual and leaves the shadows of ``BASE``, the map and the steps as they are, so that picture is coded with the set of the picture before. To change the set, software sets ``HOLD``, writes the map and the steps, and clears ``HOLD``. The first picture that starts after the clear uses the new set.

``AQ_LOADS`` counts the picture starts at which ``HOLD`` was 0. Software reads it before it clears ``HOLD``, and the new set is in use once the count has moved on. Without the count, a second change that set ``HOLD`` again before any picture had started would replace the first unseen.

Picture boundary
----------------

The first macroblock of a picture waits before analysis until the previous picture's last plane-macroblock has been compared and its context bins committed. The shadows are then loaded and the contexts initialized from the new QP. A picture takes at most 1,000 cycles more than the same number of macroblocks inside a picture, with the input at full rate and both outputs ready.

Resets
------

Each reset is registered at its port and passes a pipeline of registers before it acts, and it lasts as long as its port was low. The core reset reaches the units' registers at the fourth ``clk`` edge after the edge that first samples ``rst_n`` low, and the register reset reaches the registers at the second ``axil_clk`` edge after the edge that first samples ``axil_rst_n`` low. The port handshakes of each domain are held low from the edge that first samples its reset low until the reset has acted, so on a running engine a reset of a single cycle also takes effect in full. At power-up, when the registers hold unknown values, both resets must be held low for at least 8 ``clk`` cycles with both clocks running; the four-state reset check finds every control output known after 7 cycles and not after 6.

``s_axis_tready``, ``coef_valid`` and ``side_valid`` are low from one ``clk`` cycle after ``rst_n`` falls, that is, after the edge that first samples it low, while it stays low and until the reset has acted. Beats taken before then are dropped with the work in flight. ``MB_COUNT`` and ``AQ_LOADS`` clear, and the registers keep their values. The shadows are cleared, and in the final revision cleared shadows give no offset, so a picture that starts with ``HOLD`` at 1 after a core reset is coded as the base would code it. After ``rst_n`` rises, ``s_axis_tready`` rises within 8 cycles, and the engine takes and discards beats until a beat 0 with ``s_axis_tuser`` high, which starts a new picture. Discarded beats are not checked for format errors. A beat offered in the first cycle after ``rst_n`` rises is held until ``s_axis_tready`` rises, and is then taken (and discarded unless it starts a picture).

A core reset can cut a plane-macroblock short on either output stream: the receiver may have taken its header and not its mode beat, or some of its sixteen coefficient beats. The receiver need not be reset with the block. The first beat after the reset that the engine sends on each stream has ``side_first`` or ``coef_first`` high, so a receiver that sees a first beat while a plane-macroblock is incomplete discards the incomplete one and starts afresh. Beats are never sent twice: the cut plane-macroblock is lost, and the picture restarts at the next ``s_axis_tuser``.

From one ``axil_clk`` cycle after ``axil_rst_n`` falls, while it stays low and until the reset has acted, the AXI4-Lite port accepts nothing (``awready``, ``wready`` and ``arready`` are low) and drives ``bvalid`` and ``rvalid`` low, and every register returns to its reset value. ``CTRL.ENABLE`` is then 0, so ``s_axis_tready`` stays low until software sets it again. The shadows keep their values, so a picture in flight is finished with its own settings once input resumes. In the final revision these include the map and the threshold steps, so the picture in flight keeps its adapted QP's. The next picture loads whatever the registers hold when it starts, which are the reset values unless software has written others since. ``MB_COUNT`` and ``AQ_LOADS`` count on ``clk`` and keep their values. After ``axil_rst_n`` rises, the ready outputs rise within 4 ``axil_clk`` cycles, and a request offered in the first cycle waits until then and completes normally.

A reset of one domain alone leaves the other working. A write or read that the AXI4-Lite port accepts at the ``axil_clk`` edge that first samples ``axil_rst_n`` low gets no response, because the reset clears it before the response can leave, so the AXI4-Lite master must be reset with ``axil_rst_n`` or be idle when it falls.

Throughput
----------

With the input offered at full rate and both output streams ready, the first coefficient beats of the macroblocks of a picture after its first two, all three planes of each, follow at a mean of at most 400 cycles, in the rows after the first as well as over the whole picture. That mean is what the design holds. A single interval is not bounded: a plane-macroblock's time depends on its block size and option and on those of its neighbours, so consecutive first coefficient beats can lie further apart than the mean, and those of a macroblock and the one two after it further apart than twice the mean. For example, planes whose block sizes change at random from one plane-macroblock to the next, with the lossless option enabled at ``QP`` 20 and ``LAMBDA`` 0 or disabled at ``QP`` 6, in both entropy modes, put consecutive first coefficient beats up to 488 cycles apart and those two macroblocks apart up to 892 cycles apart in pictures 60 and 120 macroblocks wide (run 19, simulator, both revisions). On the contents that the testbench times, the two-macroblock span is at most 784 cycles, within the project's goal of 850. The rate holds for pictures at least 3 macroblocks wide, because a narrower picture waits for the macroblock above and to the right. At the input the engine takes the first four macroblocks of a picture at once, into its tile slots, and then waits for the fifth. That wait is not bounded either; it was measured up to 697 cycles, and up to 1,168 cycles when the picture follows another (run 19, simulator). A macroblock's last coefficient beat is sent at most 2,000 cycles after its first beat is taken, most of which it waits in the tile slots behind the macroblocks before it. The first four macroblocks of a picture that follows one of four or more macroblocks, which the input can take while the previous picture is still in the engine, wait for the picture boundary as well and take at most 3,000 cycles. Pictures of fewer than four macroblocks sent back to back wait for the boundaries of all the pictures the input holds ahead of them: with one-macroblock pictures the input takes four pictures ahead, and no bound is given for them. The second, third and fourth such pictures were measured at up to 2,063, 3,091 and 4,131 cycles from first beat to last coefficient beat, and each picture from the fifth on at up to 4,620 (run 19, simulator, final; 4,568 in the base).

Levels
------

Levels are clipped to -32768 to 32767 before dequantization, so reconstruction matches the decoder even where clipping occurs.
