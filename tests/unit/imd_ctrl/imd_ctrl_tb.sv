module imd_ctrl_tb;
  import imd_pkg::*;

  localparam string VECTORS = "build/unit/imd_ctrl/";
  localparam int MAX_JOBS = 1024;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst_n = 1'b0;
  logic reset_in;
  logic reset_front;
  logic reset_linebuf;
  logic reset_loop;
  logic reset_lossless;
  logic reset_bits;
  logic reset_out;
  logic hold_in;
  logic hold_out;
  settings_t live_settings = '0;
  settings_t settings;
  logic busy;
  logic mb_valid = 1'b0;
  logic mb_ready;
  logic [1:0] mb_tile_slot = '0;
  logic mb_picture_start = 1'b0;
  logic in_busy = 1'b0;
  logic bits_busy = 1'b0;
  logic out_busy = 1'b0;
  logic tile_release;
  logic fetch_valid;
  logic fetch_ready = 1'b0;
  logic [1:0] fetch_plane;
  logic [7:0] fetch_mb_x;
  logic [7:0] fetch_mb_y;
  logic fetch_first_in_row;
  logic fetch_avail_top;
  logic fetch_avail_topleft;
  logic fetch_avail_topright;
  logic fetch_done = 1'b0;
  top_t fetch_top = '0;
  logic front_in_valid;
  logic front_in_ready = 1'b0;
  front_in_t front_in;
  logic front_out_valid = 1'b0;
  logic front_out_ready;
  front_out_t front_out = '0;
  logic loop_valid;
  logic loop_ready = 1'b0;
  logic lossless_valid;
  logic lossless_ready = 1'b0;
  stage2_t stage2;
  logic final_valid = 1'b0;
  final_t final_result = '0;
  logic [2:0] coef_release = '0;
  logic commit_idle = 1'b1;
  logic cabac_init;
  logic cabac_init_done = 1'b0;

  imd_ctrl dut (.*, .scan_en(1'b0));

  logic [619:0] jobs [MAX_JOBS];
  logic [103:0] pictures [16];
  logic [31:0] counts [2];
  int errors = 0;
  int checks = 0;
  int cycle = 0;

  initial begin
    counts[0] = 'x;
    $readmemh({VECTORS, "pictures.hex"}, pictures);
    $readmemh({VECTORS, "jobs.hex"}, jobs);
    $readmemh({VECTORS, "counts.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0) begin
      $fatal(1, "imd_ctrl_tb: no vectors in %s", VECTORS);
    end
  end

  function automatic job_t job_of(int n);
    return job_t'(jobs[n][616:588]);
  endfunction

  function automatic top_t top_of(int plane, int x, int y);
    top_t top;
    for (int i = 0; i < 25; i++) begin
      top[10*i +: 10] = 10'((plane * 7919 + x * 104729 + y * 1299709 + i * 31) % 1021);
    end
    return top;
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("imd_ctrl_tb: %s in cycle %0d", message, cycle);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 100000) begin
      $fatal(1, "imd_ctrl_tb: watchdog");
    end
  end

  // progress of the pipeline model
  int issued = 0;
  int dispatched = 0;
  int finals = 0;
  int mbs_taken = 0;
  int released_slots = 0;
  int coef_released [3] = '{0, 0, 0};
  int picture = -1;
  logic [MAX_JOBS-1:0] final_done = '0;

  // input: complete macroblocks while fewer than four slots are in use
  int total_mbs;
  assign total_mbs = int'(counts[1]) / 3;

  always @(posedge clk) begin
    if (mb_valid && mb_ready) begin
      mbs_taken <= mbs_taken + 1;
    end
    if (tile_release) begin
      released_slots <= released_slots + 1;
    end
  end

  always_comb begin
    mb_valid = rst_n && mbs_taken < total_mbs && mbs_taken - released_slots < 4;
    mb_tile_slot = 2'(mbs_taken);
    mb_picture_start = mbs_taken == 0;
  end

  // settings for the next picture once the current one has loaded its shadows
  always @(posedge clk) begin
    if (cabac_init) begin
      picture = picture + 1;
      checks++;
      if (settings !== settings_t'(pictures[picture])) begin
        fail($sformatf("shadow %h, expected picture %0d %h", settings, picture, pictures[picture]));
      end
      if (issued != dispatched || dispatched != finals) begin
        fail("shadows loaded with jobs in flight");
      end
      if (picture + 1 < int'(counts[0])) begin
        live_settings <= settings_t'(pictures[picture + 1]);
      end
      fork
        begin
          repeat ($urandom_range(12, 2)) @(posedge clk);
          cabac_init_done <= 1'b1;
          @(posedge clk);
          cabac_init_done <= 1'b0;
        end
      join_none
    end
  end

  // line buffer: request taken when ready, top row some cycles later
  initial begin
    forever begin
      @(posedge clk);
      fetch_ready <= 1'b0;
      if (fetch_valid && !fetch_ready) begin
        repeat ($urandom_range(3)) @(posedge clk);
        fetch_ready <= 1'b1;
        @(posedge clk);
        fetch_ready <= 1'b0;
        checks++;
        if (fetch_plane !== job_of(issued).plane || fetch_mb_x !== job_of(issued).mb_x ||
            fetch_mb_y !== job_of(issued).mb_y || fetch_first_in_row !== (fetch_mb_x == 0) ||
            fetch_avail_top !== job_of(issued).avail_top || fetch_avail_topleft !== job_of(issued).avail_topleft ||
            fetch_avail_topright !== job_of(issued).avail_topright) begin
          fail($sformatf("fetch %0d for plane %0d at %0d,%0d", issued, fetch_plane, fetch_mb_x, fetch_mb_y));
        end
        repeat ($urandom_range(4, 1)) @(posedge clk);
        fetch_top <= top_of(fetch_plane, fetch_mb_x, fetch_mb_y);
        fetch_done <= 1'b1;
        @(posedge clk);
        fetch_done <= 1'b0;
        fetch_top <= '0;
      end
    end
  end

  // issue: every field of the job and its neighbours
  front_in_t front_queue [$];

  always @(posedge clk) begin
    if (front_in_valid && front_in_ready) begin
      job_t expected;
      expected = job_of(issued);
      checks++;
      if (front_in.job !== expected) begin
        fail($sformatf("job %0d is %h, expected %h", issued, front_in.job, expected));
      end
      if (front_in.above !== edge_t'(jobs[issued][585:568])) begin
        fail($sformatf("above edge of job %0d is %h, expected %h", issued, front_in.above, jobs[issued][585:568]));
      end
      if (front_in.top !== top_of(expected.plane, expected.mb_x, expected.mb_y)) begin
        fail($sformatf("top row of job %0d", issued));
      end
      if (issued % 3 == 0 && expected.avail_top) begin
        for (int p = 0; p < 3; p++) begin
          int above_right;
          above_right = issued - 3 * int'(settings.width_mb) + 3 + p;
          if (expected.mb_x == settings.width_mb - 1) above_right = above_right - 3;
          if (!final_done[above_right]) begin
            fail($sformatf("job %0d issued before the final of job %0d", issued, above_right));
          end
        end
      end
      front_queue.push_back(front_in);
      issued <= issued + 1;
    end
    front_in_ready <= front_queue.size() < 2 && $urandom_range(3) != 0;
  end

  // front: results in order after a delay
  initial begin
    forever begin
      @(posedge clk);
      if (front_queue.size() > 0 && !front_out_valid) begin
        repeat ($urandom_range(30, 2)) @(posedge clk);
        front_out.in <= front_queue[0];
        front_out.size <= 2'($urandom_range(2));
        front_out.tmodes <= {$urandom, $urandom};
        front_out.cands <= {13{$urandom}};
        front_out_valid <= 1'b1;
        do @(posedge clk); while (!front_out_ready);
        front_out_valid <= 1'b0;
        void'(front_queue.pop_front());
      end
    end
  end

  // dispatch: both units together, the left plane-macroblock already final
  int compare_queue [$];

  always @(posedge clk) begin
    loop_ready <= $urandom_range(4) != 0;
    lossless_ready <= $urandom_range(4) != 0;
    if (loop_valid && loop_ready || lossless_valid && lossless_ready) begin
      checks++;
      if (!(loop_valid && loop_ready && lossless_valid && lossless_ready && front_out_ready)) begin
        fail("loop and lossless pass did not take the job together");
      end
      begin
        front_out_t sent;
        sent = stage2.front;
        if (sent.in.job.coef_slot !== 1'(dispatched / 3)) begin
          fail($sformatf("job %0d dispatched to coefficient slot %b", dispatched, sent.in.job.coef_slot));
        end
        sent.in.job.coef_slot = front_out.in.job.coef_slot;
        if (sent !== front_out) begin
          fail("dispatched front record differs");
        end
      end
      if (front_out.in.job !== job_of(dispatched)) begin
        fail($sformatf("dispatched job %0d out of order", dispatched));
      end
      if (front_out.in.job.avail_left) begin
        if (!final_done[dispatched - 3]) begin
          fail($sformatf("job %0d dispatched before its left neighbour was final", dispatched));
        end
        if (stage2.left !== left_t'(jobs[dispatched][565:388])) begin
          fail($sformatf("left record of job %0d is %h, expected %h", dispatched, stage2.left, jobs[dispatched][565:388]));
        end
      end
      compare_queue.push_back(dispatched);
      dispatched <= dispatched + 1;
    end
  end

  // compare: final results in order, each plane's part of the coefficient slot released later
  int release_queue [3][$];

  initial begin
    forever begin
      @(posedge clk);
      if (compare_queue.size() > 0) begin
        int n;
        repeat ($urandom_range(40, 1)) @(posedge clk);
        n = compare_queue.pop_front();
        final_result.job <= job_of(n);
        final_result.lossless <= 1'($urandom);
        {final_result.size, final_result.modes, final_result.right, final_result.bottom} <= jobs[n][385:0];
        final_valid <= 1'b1;
        commit_idle <= 1'b0;
        final_done[n] = 1'b1;
        @(posedge clk);
        final_valid <= 1'b0;
        finals <= finals + 1;
        release_queue[job_of(n).plane].push_back(n);
        repeat ($urandom_range(5)) @(posedge clk);
        commit_idle <= 1'b1;
      end
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_release
    initial begin
      forever begin
        @(posedge clk);
        if (release_queue[p].size() > 0) begin
          repeat ($urandom_range(3) == 0 ? $urandom_range(160, 60) : $urandom_range(60)) @(posedge clk);
          void'(release_queue[p].pop_front());
          coef_release[p] <= 1'b1;
          @(posedge clk);
          coef_release[p] <= 1'b0;
          coef_released[p] <= coef_released[p] + 1;
        end
      end
    end
  end

  // credits: two parts of a coefficient slot for each plane, dispatch of a plane held while both are in use
  int parts_used [3];
  int credit_stalls [3] = '{0, 0, 0};

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      parts_used[p] = (dispatched + 2 - p) / 3 - coef_released[p];
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (parts_used[p] > 2) begin
        fail($sformatf("plane %0d holds %0d parts of coefficient slots", p, parts_used[p]));
      end
      if (front_out_valid && front_out.in.job.plane == 2'(p) && parts_used[p] == 2) begin
        credit_stalls[p]++;
      end
    end
    if (mbs_taken - released_slots > 4) begin
      fail("more than four tile slots in use");
    end
  end

  // port holds: high while the reset copies are, low once they have acted
  always @(posedge clk) begin
    if (reset_in === 1'b1 && {hold_in, hold_out} !== 2'b11 || reset_in === 1'b0 && {hold_in, hold_out} !== 2'b00) begin
      fail($sformatf("holds %b %b with reset %b", hold_in, hold_out, reset_in));
    end
  end

  initial begin
    live_settings = settings_t'(pictures[0]);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (finals == int'(counts[1]) && coef_released[0] + coef_released[1] + coef_released[2] == int'(counts[1]));
    repeat (20) @(posedge clk);
    checks++;
    if (busy) begin
      fail("busy after the last job");
    end
    if (released_slots != total_mbs) begin
      fail($sformatf("%0d tile slots released for %0d macroblocks", released_slots, total_mbs));
    end
    if (picture + 1 != int'(counts[0])) begin
      fail($sformatf("%0d shadow loads for %0d pictures", picture + 1, counts[0]));
    end
    for (int p = 0; p < 3; p++) begin
      checks++;
      if (credit_stalls[p] == 0) begin
        fail($sformatf("plane %0d never waited for a part of a coefficient slot", p));
      end
    end
    $display("imd_ctrl_tb: %0d checks, %0d errors, %0d cycles, %0d, %0d and %0d cycles held back by the parts in use",
             checks, errors, cycle, credit_stalls[0], credit_stalls[1], credit_stalls[2]);
    if (errors == 0) begin
      $display("imd_ctrl_tb: 1 passed, 0 failed");
    end else begin
      $display("imd_ctrl_tb: 0 passed, 1 failed");
      $fatal(1, "imd_ctrl_tb: failed");
    end
    $finish;
  end

endmodule
