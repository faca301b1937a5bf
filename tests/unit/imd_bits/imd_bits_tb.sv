module imd_bits_tb;
  import imd_pkg::*;

  localparam string VECTORS = "build/unit/imd_bits/";
  localparam int MAX_PICTURES = 64;
  localparam int MAX_JOBS = 1024;
  localparam int TIMEOUT = 2000000;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic reset = 1'b1;
  settings_t settings = '0;
  logic cabac_init = 1'b0;
  logic cabac_init_done;
  logic loop_out_valid = 1'b0;
  logic loop_out_ready;
  loop_out_t loop_out = '0;
  logic lossless_out_valid = 1'b0;
  logic lossless_out_ready;
  lossless_out_t lossless_out = '0;
  logic bits_coef_req;
  logic bits_coef_option;
  logic bits_coef_slot;
  logic [5:0] bits_coef_addr;
  logic bits_coef_gnt;
  logic bits_coef_rvalid;
  logic [255:0] bits_coef_rdata;
  logic cost_valid;
  logic cost_ready;
  cost_out_t cost_out;
  logic commit_valid;
  logic commit_ready;
  commit_t commit = '0;
  logic [2:0] commit_read_done;
  logic [2:0] commit_read_slot;
  logic commit_idle;
  logic busy;

  imd_bits dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .settings(settings),
    .cabac_init(cabac_init),
    .cabac_init_done(cabac_init_done),
    .loop_out_valid(loop_out_valid),
    .loop_out_ready(loop_out_ready),
    .loop_out(loop_out),
    .lossless_out_valid(lossless_out_valid),
    .lossless_out_ready(lossless_out_ready),
    .lossless_out(lossless_out),
    .bits_coef_req(bits_coef_req),
    .bits_coef_option(bits_coef_option),
    .bits_coef_slot(bits_coef_slot),
    .bits_coef_addr(bits_coef_addr),
    .bits_coef_gnt(bits_coef_gnt),
    .bits_coef_rvalid(bits_coef_rvalid),
    .bits_coef_rdata(bits_coef_rdata),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_out(cost_out),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit(commit),
    .commit_read_done(commit_read_done),
    .commit_read_slot(commit_read_slot),
    .commit_idle(commit_idle),
    .busy(busy)
  );

  // vectors
  logic [31:0] counts [2];
  logic [22:0] pictures [MAX_PICTURES];
  logic [63:0] init_words [MAX_PICTURES * 22];
  logic [247:0] jobs [MAX_JOBS];
  logic [255:0] levels [MAX_JOBS * 32];
  logic [63:0] commit_words [MAX_JOBS * 22];
  int picture_count;
  int job_count;
  int errors = 0;
  int store_checks = 0;

  function automatic job_t job_of(int index);
    job_t job;
    job = '0;
    job.plane = jobs[index][9:8];
    job.mb_x = jobs[index][17:10];
    job.mb_y = jobs[index][25:18];
    job.coef_slot = jobs[index][26];
    job.avail_left = jobs[index][27];
    job.avail_top = jobs[index][28];
    job.first_mb = jobs[index][29];
    job.last_mb = jobs[index][30];
    return job;
  endfunction

  function automatic logic [1:0] size_of(int index);
    return jobs[index][32:31];
  endfunction

  // coefficient buffers as the compare unit holds them, with a random grant
  logic [255:0] coef_mem [2][2][64];
  logic [1:0] read_valid;
  logic [255:0] read_data [2];

  always_ff @(posedge clk) begin
    bits_coef_gnt <= ($urandom() % 4) != 0;
  end

  always_ff @(posedge clk) begin
    read_valid <= {read_valid[0], bits_coef_req && bits_coef_gnt};
    read_data[0] <= coef_mem[bits_coef_option][bits_coef_slot][bits_coef_addr];
    read_data[1] <= read_data[0];
  end

  assign bits_coef_rvalid = read_valid[1];
  assign bits_coef_rdata = read_data[1];

  // context stores seen from outside
  function automatic logic [63:0] store_word(int plane, int word);
    case (plane)
      0: return dut.u_ctx_0.u_macro.mem[word];
      1: return dut.u_ctx_1.u_macro.mem[word];
      default: return dut.u_ctx_2.u_macro.mem[word];
    endcase
  endfunction

  task automatic check_store(int plane, int base, string what);
    store_checks++;
    for (int w = 0; w < 22; w++) begin
      logic [63:0] expected;
      expected = what == "init" ? init_words[base + w] : commit_words[base + w];
      if (store_word(plane, w) !== expected) begin
        errors++;
        if (errors < 20) begin
          $display("%t: plane %0d store word %0d after %s: %h, expected %h", $time, plane, w, what,
                   store_word(plane, w), expected);
        end
      end
    end
  endtask

  // slot release bookkeeping
  int slot_reads [2];
  int mbs_released = 0;

  always @(negedge clk) begin
    #0.1;
    for (int p = 0; p < 3; p++) begin
      if (commit_read_done[p]) begin
        slot_reads[commit_read_slot[p]] = slot_reads[commit_read_slot[p]] + 1;
        if (slot_reads[commit_read_slot[p]] == 3) begin
          slot_reads[commit_read_slot[p]] = 0;
          mbs_released = mbs_released + 1;
        end
      end
    end
  end

  // feeder
  int fed = 0;
  int costed = 0;
  int committed = 0;

  // inputs change on the falling edge, and a transfer is seen at the rising edge
  task automatic feed(int index, int mb);
    job_t job;
    loop_out_t record;
    int loop_delay;
    int lossless_delay;
    bit loop_done;
    bit lossless_done;
    job = job_of(index);
    while (mb >= 2 && mbs_released < mb - 1) begin
      @(negedge clk);
    end
    // some long pauses, in which the commit of the plane-macroblock before can land
    if ($urandom() % 6 == 0) begin
      repeat (300 + $urandom() % 400) @(negedge clk);
    end
    for (int k = 0; k < 16; k++) begin
      coef_mem[0][job.coef_slot][16 * job.plane + k] = levels[32 * index + k];
      coef_mem[1][job.coef_slot][16 * job.plane + k] = levels[32 * index + 16 + k];
    end
    record = '0;
    record.stage2.front.in.job = job;
    record.stage2.front.in.above = jobs[index][178:161];
    record.stage2.front.size = size_of(index);
    record.stage2.front.tmodes = jobs[index][96:33];
    record.stage2.left.info = jobs[index][196:179];
    record.distortion = 32'(index * 7);
    loop_out = record;
    lossless_out = '0;
    lossless_out.job = job;
    lossless_out.lmodes = jobs[index][160:97];
    loop_delay = $urandom() % 6;
    lossless_delay = $urandom() % 6;
    loop_done = 1'b0;
    lossless_done = 1'b0;
    while (!loop_done || !lossless_done) begin
      loop_out_valid = !loop_done && loop_delay == 0;
      lossless_out_valid = !lossless_done && lossless_delay == 0;
      @(posedge clk);
      loop_done = loop_done || loop_out_valid && loop_out_ready;
      lossless_done = lossless_done || lossless_out_valid && lossless_out_ready;
      if (loop_delay > 0) begin
        loop_delay--;
      end
      if (lossless_delay > 0) begin
        lossless_delay--;
      end
      @(negedge clk);
    end
    loop_out_valid = 1'b0;
    lossless_out_valid = 1'b0;
    fed++;
  endtask

  initial begin
    int index;
    int mb;
    $readmemh({VECTORS, "counts.hex"}, counts);
    $readmemh({VECTORS, "pictures.hex"}, pictures);
    $readmemh({VECTORS, "init.hex"}, init_words);
    $readmemh({VECTORS, "jobs.hex"}, jobs);
    $readmemh({VECTORS, "levels.hex"}, levels);
    $readmemh({VECTORS, "commit.hex"}, commit_words);
    picture_count = int'(counts[0]);
    job_count = int'(counts[1]);
    if (counts[0] === 'x || picture_count == 0 || job_count == 0) begin
      $fatal(1, "no vectors in %s", VECTORS);
    end
    slot_reads[0] = 0;
    slot_reads[1] = 0;
    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
    index = 0;
    mb = 0;
    for (int picture = 0; picture < picture_count; picture++) begin
      while (committed < index || !commit_idle) begin
        @(negedge clk);
      end
      settings.entropy = pictures[picture][0];
      settings.qp = pictures[picture][6:1];
      cabac_init = 1'b1;
      @(negedge clk);
      cabac_init = 1'b0;
      while (!cabac_init_done) begin
        @(negedge clk);
      end
      #0.1;
      for (int p = 0; p < 3; p++) begin
        check_store(p, 22 * picture, "init");
      end
      @(negedge clk);
      for (int j = 0; j < int'(pictures[picture][22:7]); j++) begin
        feed(index, mb);
        if (job_of(index).plane == 2'd2) begin
          mb++;
        end
        index++;
      end
    end
    while (committed < job_count || !commit_idle) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (errors != 0) begin
      $fatal(1, "imd_bits: %0d errors", errors);
    end
    $display("imd_bits: PASS, %0d plane-macroblocks in %0d pictures, %0d context stores checked", job_count,
             picture_count, store_checks);
    $finish;
  end

  // the compare's part: the commit is offered with the rates, and the record goes when the engine takes it
  logic offer = 1'b0;
  int write_list [3][MAX_JOBS];
  int write_head [3] = '{0, 0, 0};
  int write_tail [3] = '{0, 0, 0};

  assign commit_valid = offer;
  assign cost_ready = offer && commit_ready;

  initial begin
    int index;
    int delay;
    forever begin
      @(negedge clk);
      #0.1;
      if (!reset && cost_valid) begin
        delay = $urandom() % 8;
        repeat (delay) @(negedge clk);
        index = costed;
        commit.job = job_of(index);
        commit.lossless = jobs[index][245];
        commit.size = size_of(index);
        commit.modes = jobs[index][245] ? jobs[index][160:97] : jobs[index][96:33];
        commit.above = jobs[index][178:161];
        commit.left = jobs[index][196:179];
        offer = 1'b1;
        @(posedge clk);
        while (!commit_ready) begin
          @(posedge clk);
        end
        if (cost_out.rate_transform !== jobs[index][220:197] || cost_out.rate_lossless !== jobs[index][244:221] ||
            cost_out.transform.stage2.front.in.job !== job_of(index) ||
            cost_out.transform.stage2.front.size !== size_of(index)) begin
          errors++;
          $display("%t: job %0d (plane %0d, %0d, %0d, size %0d) rates %0d %0d, expected %0d %0d", $time, index,
                   job_of(index).plane, job_of(index).mb_x, job_of(index).mb_y, size_of(index),
                   cost_out.rate_transform, cost_out.rate_lossless, jobs[index][220:197], jobs[index][244:221]);
        end
        if (pictures[jobs[index][7:0]][0]) begin
          write_list[job_of(index).plane][write_tail[job_of(index).plane]] = index;
          write_tail[job_of(index).plane]++;
        end
        @(negedge clk);
        offer = 1'b0;
        costed++;
        committed++;
      end
    end
  end

  // a write-back ends in the cycle writeback_done is high, so its store is checked a cycle later
  int check_plane [$];
  int check_index [$];

  always @(negedge clk) begin
    #0.1;
    while (check_plane.size() != 0) begin
      check_store(check_plane.pop_front(), 22 * check_index.pop_front(), "commit");
    end
    if (cabac_init) begin
      for (int p = 0; p < 3; p++) begin
        write_head[p] = write_tail[p];
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (dut.writeback_done[p]) begin
        if (write_head[p] == write_tail[p]) begin
          errors++;
          $display("%t: plane %0d writes back with no commit", $time, p);
        end else begin
          check_plane.push_back(p);
          check_index.push_back(write_list[p][write_head[p]]);
          write_head[p]++;
        end
      end
    end
  end

  initial begin
    repeat (TIMEOUT) @(negedge clk);
    $fatal(1, "imd_bits: time-out with %0d of %0d jobs costed, %0d committed", costed, job_count, committed);
  end

endmodule
