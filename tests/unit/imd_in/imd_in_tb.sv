module imd_in_tb;

  localparam string VECTORS = "build/unit/imd_in/";
  localparam int MAX_BEATS = 4096;
  localparam int MAX_MBS = 64;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic reset = 1'b1;
  logic hold = 1'b0;
  logic enable = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic format_error;
  logic busy;
  logic mb_valid;
  logic mb_ready = 1'b0;
  logic [1:0] mb_tile_slot;
  logic mb_picture_start;
  logic tile_release = 1'b0;
  logic [2:0] req = '0;
  logic [2:0][1:0] plane = '0;
  logic [2:0][5:0] addr = '0;
  logic [2:0] gnt;
  logic [2:0] rvalid;
  logic [2:0][255:0] tile_rdata;

  // reads of two planes granted in one cycle: loop and lossless, lossless and front, loop and front
  int concurrent [3] = '{0, 0, 0};

  imd_in dut (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .scan_en(1'b0),
    .enable(enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .format_error(format_error),
    .busy(busy),
    .mb_valid(mb_valid),
    .mb_ready(mb_ready),
    .mb_tile_slot(mb_tile_slot),
    .mb_picture_start(mb_picture_start),
    .tile_release(tile_release),
    .loop_tile_req(req[0]),
    .loop_tile_plane(plane[0]),
    .loop_tile_addr(addr[0]),
    .loop_tile_gnt(gnt[0]),
    .loop_tile_rvalid(rvalid[0]),
    .loop_tile_rdata(tile_rdata[0]),
    .lossless_tile_req(req[1]),
    .lossless_tile_plane(plane[1]),
    .lossless_tile_addr(addr[1]),
    .lossless_tile_gnt(gnt[1]),
    .lossless_tile_rvalid(rvalid[1]),
    .lossless_tile_rdata(tile_rdata[1]),
    .front_tile_req(req[2]),
    .front_tile_plane(plane[2]),
    .front_tile_addr(addr[2]),
    .front_tile_gnt(gnt[2]),
    .front_tile_rvalid(rvalid[2]),
    .front_tile_rdata(tile_rdata[2])
  );

  logic [139:0] beats [MAX_BEATS];
  logic [255:0] words [MAX_MBS*48];
  logic [3:0] firsts [MAX_MBS];
  logic [31:0] counts [3];
  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int full_stalls = 0;
  int hold_stalls = 0;

  // vectors
  initial begin
    counts[0] = 'x;
    $readmemh({VECTORS, "beats.hex"}, beats);
    $readmemh({VECTORS, "words.hex"}, words);
    $readmemh({VECTORS, "firsts.hex"}, firsts);
    $readmemh({VECTORS, "counts.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0) begin
      $fatal(1, "imd_in_tb: no vectors in %s", VECTORS);
    end
  end

  // shared state of the checkers
  int mbs_taken = 0;
  int held_mb = -1;
  logic [1:0] held_slot;
  int sweep_left = 0;
  int sweep_next = 0;

  // stream driver
  initial begin
    @(posedge clk);
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    enable <= 1'b1;
    for (int i = 0; i < int'(counts[0]); i++) begin
      if (beats[i][135]) begin
        wait (mbs_taken == int'(counts[1]) && held_mb < 0);
        repeat (30) @(posedge clk);
        reset <= 1'b1;
        repeat (3) @(posedge clk);
        reset <= 1'b0;
      end
      while ($urandom_range(4) == 0) begin
        @(posedge clk);
      end
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beats[i][127:0];
      s_axis_tlast <= beats[i][128];
      s_axis_tuser <= beats[i][129];
      do begin
        @(posedge clk);
      end while (!(s_axis_tready && !reset));
      s_axis_tvalid <= 1'b0;
    end
    wait (mbs_taken == int'(counts[1] + counts[2]) && held_mb < 0);
    repeat (20) @(posedge clk);
    if (busy) begin
      $error("imd_in_tb: busy after the last release");
      errors++;
    end
    $display("imd_in_tb: %0d checks, %0d errors, %0d cycles, %0d cycles held back with four slots, %0d by hold", checks,
             errors, cycle, full_stalls, hold_stalls);
    if (full_stalls == 0) begin
      $error("imd_in_tb: the slots never filled");
      errors++;
    end
    if (hold_stalls == 0) begin
      $error("imd_in_tb: hold never held back a beat");
      errors++;
    end
    $display("imd_in_tb: reads of two planes in one cycle: loop and lossless %0d, lossless and front %0d, loop and front %0d",
             concurrent[0], concurrent[1], concurrent[2]);
    if (concurrent[0] == 0 || concurrent[1] == 0 || concurrent[2] == 0) begin
      $error("imd_in_tb: two readers of different planes were never granted in one cycle");
      errors++;
    end
    if (errors == 0) begin
      $display("imd_in_tb: 1 passed, 0 failed");
    end else begin
      $display("imd_in_tb: 0 passed, 1 failed");
      $fatal(1, "imd_in_tb: failed");
    end
    $finish;
  end

  // enable drops now and then
  initial begin
    forever begin
      repeat ($urandom_range(400, 100)) @(posedge clk);
      if (!reset) begin
        enable <= 1'b0;
        repeat ($urandom_range(30, 5)) @(posedge clk);
        enable <= 1'b1;
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      $fatal(1, "imd_in_tb: watchdog");
    end
  end

  // ready only while enabled and out of reset, errors two cycles after their beat for two cycles
  int beat_number = 0;
  logic [2:0] error_history = '0;
  logic enable_before = 1'b0;
  logic reset_before = 1'b1;

  always @(posedge clk) begin
    logic fired;
    fired = s_axis_tvalid && s_axis_tready;
    if (s_axis_tready && (!enable_before || reset_before)) begin
      $error("imd_in_tb: tready high in cycle %0d without enable", cycle);
      errors++;
    end
    if (s_axis_tready !== 1'b0 && hold) begin
      $error("imd_in_tb: tready %b in cycle %0d while hold is high", s_axis_tready, cycle);
      errors++;
    end
    if (hold && s_axis_tvalid && dut.ready) begin
      hold_stalls <= hold_stalls + 1;
    end
    if (!reset && !reset_before) begin
      checks++;
      if (format_error !== (error_history[1] | error_history[2])) begin
        $error("imd_in_tb: format_error %b in cycle %0d, expected %b", format_error, cycle, error_history[1] | error_history[2]);
        errors++;
      end
    end
    if (reset) begin
      error_history <= '0;
    end else begin
      error_history <= {error_history[1:0], fired && !reset && beats[beat_number][136]};
    end
    if (s_axis_tvalid && !s_axis_tready && enable_before && dut.slots_used == 3'd4) begin
      full_stalls <= full_stalls + 1;
    end
    if (fired && !reset) begin
      beat_number <= beat_number + 1;
    end
    enable_before <= enable;
    reset_before <= reset;
  end

  // macroblocks: take, sweep every word through the front port, then release
  initial begin
    wait (!reset);
    forever begin
      @(posedge clk);
      if (mb_valid && held_mb < 0 && $urandom_range(20) == 0) begin
        mb_ready <= 1'b1;
        @(posedge clk);
        mb_ready <= 1'b0;
        if (mb_picture_start !== firsts[mbs_taken][0]) begin
          $error("imd_in_tb: picture start %b for macroblock %0d", mb_picture_start, mbs_taken);
          errors++;
        end
        held_slot = mb_tile_slot;
        held_mb = mbs_taken;
        mbs_taken++;
        sweep_next = 0;
        sweep_left = 48;
        wait (sweep_left == 0);
        repeat ($urandom_range(3) == 0 ? 700 : $urandom_range(40)) @(posedge clk);
        tile_release <= 1'b1;
        held_mb = -1;
        @(posedge clk);
        tile_release <= 1'b0;
        if (mbs_taken == int'(counts[1])) begin
          wait (reset);
          wait (!reset);
        end
      end
    end
  end

  // readers: 0 loop, 1 lossless, 2 front
  logic [2:0][1:0] pending = '0;
  int expected_early [3];
  int expected_late [3];

  always @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (gnt[r] && !req[r] || r == 0 && gnt[0] !== req[0]) begin
        $error("imd_in_tb: grant %0d is %b with request %b", r, gnt[r], req[r]);
        errors++;
      end
      if (reset_before) begin
      end else if (rvalid[r] !== pending[r][1]) begin
        $error("imd_in_tb: rvalid %0d is %b in cycle %0d", r, rvalid[r], cycle);
        errors++;
      end else if (rvalid[r] && held_mb >= 0) begin
        checks++;
        if (tile_rdata[r] !== words[expected_late[r]]) begin
          $error("imd_in_tb: reader %0d word %0d wrong in cycle %0d", r, expected_late[r], cycle);
          errors++;
        end
        if (r == 2) begin
          sweep_left = sweep_left - 1;
        end
      end
      pending[r] <= {pending[r][0], gnt[r]};
      expected_late[r] <= expected_early[r];
      if (gnt[r]) begin
        expected_early[r] <= held_mb * 48 + 16 * plane[r] + addr[r][3:0];
      end
    end
    // each plane's buffer: the loop, then the queued write, then lossless, then front; a reader of another plane
    // is granted in the same cycle
    if (!reset && gnt[1] !== (req[1] && !(req[0] && plane[0] == plane[1]) && !(dut.pop && dut.head_plane == plane[1]))) begin
      $error("imd_in_tb: lossless grant %b in cycle %0d, loop %b on plane %0d, write %b on plane %0d, lossless plane %0d",
             gnt[1], cycle, req[0], plane[0], dut.pop, dut.head_plane, plane[1]);
      errors++;
    end
    if (!reset && gnt[2] !== (req[2] && !(req[0] && plane[0] == plane[2]) && !(gnt[1] && plane[1] == plane[2])
                              && !(dut.pop && dut.head_plane == plane[2]))) begin
      $error("imd_in_tb: front grant %b in cycle %0d, loop %b on plane %0d, lossless %b on plane %0d, write %b on plane %0d, front plane %0d",
             gnt[2], cycle, req[0], plane[0], gnt[1], plane[1], dut.pop, dut.head_plane, plane[2]);
      errors++;
    end
    if (gnt[1] && gnt[2] && plane[1] != plane[2]) concurrent[1] <= concurrent[1] + 1;
    if (gnt[0] && gnt[1] && plane[0] != plane[1]) concurrent[0] <= concurrent[0] + 1;
    if (gnt[0] && gnt[2] && plane[0] != plane[2]) concurrent[2] <= concurrent[2] + 1;

    // new requests, held until granted
    for (int r = 0; r < 2; r++) begin
      if (!req[r] || gnt[r]) begin
        if (held_mb >= 0 && sweep_left > 0 && $urandom_range(3) == 0) begin
          int word;
          word = $urandom_range(47);
          req[r] <= 1'b1;
          plane[r] <= 2'(word / 16);
          addr[r] <= {held_slot, 4'(word % 16)};
        end else begin
          req[r] <= 1'b0;
        end
      end
    end
    if (!req[2] || gnt[2]) begin
      if (held_mb >= 0 && sweep_next < 48) begin
        req[2] <= 1'b1;
        plane[2] <= 2'(sweep_next / 16);
        addr[2] <= {held_slot, 4'(sweep_next % 16)};
        sweep_next = sweep_next + 1;
      end else begin
        req[2] <= 1'b0;
      end
    end
  end

  // short hold pulses out of reset, during which no beat may be taken
  initial begin
    forever begin
      repeat ($urandom_range(300, 50)) @(posedge clk);
      if (!reset) begin
        hold <= 1'b1;
        repeat ($urandom_range(6, 1)) @(posedge clk);
        hold <= 1'b0;
      end
    end
  end

endmodule
