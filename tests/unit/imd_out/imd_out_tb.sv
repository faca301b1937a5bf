module imd_out_tb;
  import imd_pkg::*;

  localparam string VECTORS = "build/unit/imd_out/";
  localparam int MAX_PICTURES = 64;
  localparam int MAX_JOBS = 1024;
  localparam int TIMEOUT = 2000000;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic reset = 1'b1;
  logic hold = 1'b0;
  settings_t settings = '0;
  logic cost_valid = 1'b0;
  logic cost_ready;
  cost_out_t cost_out = '0;
  logic loop_coef_we = 1'b0;
  logic loop_coef_slot = 1'b0;
  logic [5:0] loop_coef_addr = '0;
  logic [255:0] loop_coef_wdata = '0;
  logic lossless_coef_we = 1'b0;
  logic lossless_coef_slot = 1'b0;
  logic [5:0] lossless_coef_addr = '0;
  logic [255:0] lossless_coef_wdata = '0;
  logic bits_coef_req = 1'b0;
  logic bits_coef_option = 1'b0;
  logic bits_coef_slot = 1'b0;
  logic [5:0] bits_coef_addr = '0;
  logic bits_coef_gnt;
  logic bits_coef_rvalid;
  logic [255:0] bits_coef_rdata;
  logic commit_valid;
  logic commit_ready = 1'b0;
  commit_t commit;
  logic [2:0] commit_read_done = '0;
  logic [2:0] commit_read_slot = '0;
  logic bits_commit_idle;
  logic commit_idle;
  logic final_valid;
  final_t final_result;
  logic [2:0] coef_release;
  logic [255:0] coef_data;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic coef_first;
  logic coef_last;
  logic [63:0] side_data;
  logic side_valid;
  logic side_ready = 1'b0;
  logic side_first;
  logic [31:0] mb_count;
  logic busy;

  imd_out dut (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .scan_en(1'b0),
    .settings(settings),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_out(cost_out),
    .loop_coef_we(loop_coef_we),
    .loop_coef_slot(loop_coef_slot),
    .loop_coef_addr(loop_coef_addr),
    .loop_coef_wdata(loop_coef_wdata),
    .lossless_coef_we(lossless_coef_we),
    .lossless_coef_slot(lossless_coef_slot),
    .lossless_coef_addr(lossless_coef_addr),
    .lossless_coef_wdata(lossless_coef_wdata),
    .bits_coef_req(bits_coef_req),
    .bits_coef_option(bits_coef_option),
    .bits_coef_slot(bits_coef_slot),
    .bits_coef_addr(bits_coef_addr),
    .bits_coef_gnt(bits_coef_gnt),
    .bits_coef_rvalid(bits_coef_rvalid),
    .bits_coef_rdata(bits_coef_rdata),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit(commit),
    .commit_read_done(commit_read_done),
    .commit_read_slot(commit_read_slot),
    .bits_commit_idle(bits_commit_idle),
    .commit_idle(commit_idle),
    .final_valid(final_valid),
    .final_result(final_result),
    .coef_release(coef_release),
    .coef_data(coef_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .side_data(side_data),
    .side_valid(side_valid),
    .side_ready(side_ready),
    .side_first(side_first),
    .mb_count(mb_count),
    .busy(busy)
  );

  // vectors
  logic [31:0] counts [4];
  logic [39:0] pictures [MAX_PICTURES];
  logic [319:0] jobs [MAX_JOBS];
  logic [159:0] samples [2 * MAX_JOBS];
  logic [255:0] levels [32 * MAX_JOBS];
  logic [259:0] coef_expected [16 * MAX_JOBS];
  logic [63:0] side_expected [2 * MAX_JOBS];
  int picture_count;
  int job_count;
  int errors = 0;
  bit extra = 0;
  int main_beats = 0;

  function automatic job_t job_of(int index);
    job_t job;
    job = '0;
    job.plane = jobs[index][1:0];
    job.mb_x = jobs[index][9:2];
    job.mb_y = jobs[index][17:10];
    job.coef_slot = jobs[index][18];
    job.avail_left = jobs[index][19];
    job.avail_top = jobs[index][20];
    job.first_mb = jobs[index][21];
    job.last_mb = jobs[index][22];
    return job;
  endfunction

  function automatic logic chosen_of(int index);
    return jobs[index][319];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("%t: %s", $time, message);
    end
  endtask

  // coefficient writes, both options side by side with random gaps
  logic [255:0] shadow [2][2][64];

  // inputs change on the falling edge, and a transfer is seen just after it
  task automatic write_job(int index);
    job_t job;
    job = job_of(index);
    for (int k = 0; k < 16; k++) begin
      while ($urandom() % 3 == 0) begin
        @(negedge clk);
      end
      loop_coef_we = 1'b1;
      loop_coef_slot = job.coef_slot;
      loop_coef_addr = 6'(16 * job.plane + k);
      loop_coef_wdata = levels[32 * index + k];
      lossless_coef_we = 1'b1;
      lossless_coef_slot = job.coef_slot;
      lossless_coef_addr = 6'(16 * job.plane + k);
      lossless_coef_wdata = levels[32 * index + 16 + k];
      @(negedge clk);
      shadow[0][job.coef_slot][16 * job.plane + k] = levels[32 * index + k];
      shadow[1][job.coef_slot][16 * job.plane + k] = levels[32 * index + 16 + k];
      loop_coef_we = 1'b0;
      lossless_coef_we = 1'b0;
    end
  endtask

  // rates and records as the estimator gives them
  int coef_used [3] = '{0, 0, 0};
  int finals = 0;

  always @(negedge clk) begin
    #0.1;
    for (int p = 0; p < 3; p++) begin
      if (coef_release[p]) begin
        coef_used[p] = coef_used[p] - 1;
      end
    end
  end

  task automatic offer(int index);
    cost_out_t record;
    logic chosen;
    chosen = chosen_of(index);
    record = '0;
    record.transform.stage2.front.in.job = job_of(index);
    record.transform.stage2.front.in.above = jobs[index][170:153];
    record.transform.stage2.front.size = jobs[index][24:23];
    record.transform.stage2.front.tmodes = jobs[index][88:25];
    record.transform.stage2.left.info = jobs[index][188:171];
    record.transform.distortion = jobs[index][220:189];
    record.transform.nonzero_beats = jobs[index][284:269];
    record.transform.nonzero_count = jobs[index][293:285];
    record.transform.right = chosen ? ~samples[2 * index] : samples[2 * index];
    record.transform.bottom = chosen ? ~samples[2 * index + 1] : samples[2 * index + 1];
    record.lossless.job = job_of(index);
    record.lossless.lmodes = jobs[index][152:89];
    record.lossless.nonzero_beats = jobs[index][309:294];
    record.lossless.nonzero_count = jobs[index][318:310];
    record.lossless.right = chosen ? samples[2 * index] : ~samples[2 * index];
    record.lossless.bottom = chosen ? samples[2 * index + 1] : ~samples[2 * index + 1];
    record.rate_transform = jobs[index][244:221];
    record.rate_lossless = jobs[index][268:245];
    cost_out = record;
    cost_valid = 1'b1;
    #0.1;
    while (!cost_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    cost_valid = 1'b0;
  endtask

  initial begin
    int index;
    $readmemh({VECTORS, "counts.hex"}, counts);
    $readmemh({VECTORS, "pictures.hex"}, pictures);
    $readmemh({VECTORS, "jobs.hex"}, jobs);
    $readmemh({VECTORS, "samples.hex"}, samples);
    $readmemh({VECTORS, "levels.hex"}, levels);
    $readmemh({VECTORS, "coef.hex"}, coef_expected);
    $readmemh({VECTORS, "side.hex"}, side_expected);
    picture_count = int'(counts[0]);
    job_count = int'(counts[1]);
    if (counts[0] === 'x || picture_count == 0 || job_count == 0 || int'(counts[2]) != 16 * job_count ||
        int'(counts[3]) != 2 * job_count) begin
      $fatal(1, "no usable vectors in %s", VECTORS);
    end
    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
    index = 0;
    for (int picture = 0; picture < picture_count; picture++) begin
      while (finals < index || !commit_idle) begin
        @(negedge clk);
      end
      settings.entropy = pictures[picture][0];
      settings.lossless_en = pictures[picture][1];
      settings.qp = pictures[picture][7:2];
      settings.lambda = pictures[picture][23:8];
      @(negedge clk);
      for (int j = 0; j < int'(pictures[picture][39:24]); j++) begin
        while (coef_used[job_of(index).plane] >= 2) begin
          @(negedge clk);
        end
        coef_used[job_of(index).plane]++;
        write_job(index);
        offer(index);
        index++;
      end
    end
  end

  // the estimator's side: random reads checked against what was written, commits with their reads
  logic [1:0] read_pending = '0;
  logic [255:0] read_expected [2];
  int read_checks = 0;

  always @(posedge clk) begin
    bits_coef_req <= ($urandom() % 4) == 0;
    bits_coef_option <= 1'($urandom());
    bits_coef_slot <= 1'($urandom());
    bits_coef_addr <= 6'($urandom());
  end

  always @(negedge clk) begin
    #0.1;
    read_pending <= reset ? 2'b00 : {read_pending[0], bits_coef_req && bits_coef_gnt};
    read_expected[0] <= shadow[bits_coef_option][bits_coef_slot][bits_coef_addr];
    read_expected[1] <= read_expected[0];
    if (bits_coef_rvalid !== read_pending[1]) begin
      fail("estimator read valid out of step");
    end else if (bits_coef_rvalid && read_expected[1] !== 'x) begin
      read_checks++;
      if (bits_coef_rdata !== read_expected[1]) begin
        fail($sformatf("estimator read data %h, expected %h", bits_coef_rdata, read_expected[1]));
      end
    end
  end

  int commits = 0;
  int due [3][MAX_JOBS];
  int slots [3][MAX_JOBS];
  int due_head [3] = '{0, 0, 0};
  int due_tail [3] = '{0, 0, 0};
  int now = 0;

  always @(posedge clk) begin
    now++;
    commit_ready <= ($urandom() % 3) != 0;
  end

  always @(negedge clk) begin
    #0.1;
    if (!reset && !extra && commit_valid && commit_ready) begin
      automatic int index = commits;
      automatic logic chosen = chosen_of(index);
      if (commit.job !== job_of(index) || commit.lossless !== chosen || commit.size !== jobs[index][24:23] ||
          commit.modes !== (chosen ? jobs[index][152:89] : jobs[index][88:25]) ||
          commit.above !== jobs[index][170:153] || commit.left !== jobs[index][188:171]) begin
        fail($sformatf("commit %0d differs", index));
      end
      due[commit.job.plane][due_tail[commit.job.plane]] = now + int'($urandom() % 300);
      slots[commit.job.plane][due_tail[commit.job.plane]] = int'(commit.job.coef_slot);
      due_tail[commit.job.plane]++;
      commits++;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (reset) begin
        due_head[p] = due_tail[p];
        commit_read_done[p] <= 1'b0;
      end else if (due_head[p] != due_tail[p] && due[p][due_head[p]] <= now) begin
        commit_read_done[p] <= 1'b1;
        commit_read_slot[p] <= 1'(slots[p][due_head[p]]);
        due_head[p]++;
      end else begin
        commit_read_done[p] <= 1'b0;
      end
    end
  end

  assign bits_commit_idle = due_head[0] == due_tail[0] && due_head[1] == due_tail[1] && due_head[2] == due_tail[2] &&
                            commit_read_done == '0;

  // final results
  always @(negedge clk) begin
    #0.1;
    if (!reset && !extra && final_valid) begin
      automatic int index = finals;
      automatic logic chosen = chosen_of(index);
      if (final_result.job !== job_of(index) || final_result.lossless !== chosen ||
          final_result.size !== jobs[index][24:23] ||
          final_result.modes !== (chosen ? jobs[index][152:89] : jobs[index][88:25]) ||
          final_result.right !== samples[2 * index] || final_result.bottom !== samples[2 * index + 1]) begin
        fail($sformatf("final result %0d differs, lossless %b", index, final_result.lossless));
      end
      finals++;
    end
  end

  // cycle of each part's last beat and of its commit read, -1 until seen, and its release one cycle after both
  int sent_at [3][2] = '{default: -1};
  int read_at [3][2] = '{default: -1};
  int releases = 0;
  int release_checks = 0;

  task automatic part_event(ref int at [3][2], input int plane, input int slot, input string what);
    if (at[plane][slot] >= 0) begin
      fail($sformatf("plane %0d of slot %0d %s again before its release", plane, slot, what));
    end
    at[plane][slot] = now + 1;
  endtask

  function automatic int part_done(int plane, int slot);
    if (sent_at[plane][slot] < 0 || read_at[plane][slot] < 0) begin
      return -1;
    end
    return sent_at[plane][slot] > read_at[plane][slot] ? sent_at[plane][slot] : read_at[plane][slot];
  endfunction

  always @(negedge clk) begin
    #0.1;
    for (int p = 0; p < 3; p++) begin
      if (reset) begin
        sent_at[p] = '{-1, -1};
        read_at[p] = '{-1, -1};
      end else begin
        if (commit_read_done[p]) begin
          part_event(read_at, p, commit_read_slot[p], "read");
        end
        if (coef_release[p]) begin
          int slot;
          releases++;
          slot = -1;
          for (int s = 0; s < 2; s++) begin
            int done;
            done = part_done(p, s);
            if (done >= 0 && done < now && (slot < 0 || done < part_done(p, slot))) begin
              slot = s;
            end
          end
          if (slot < 0) begin
            fail($sformatf("plane %0d released before its part was sent and read", p));
          end else begin
            sent_at[p][slot] = -1;
            read_at[p][slot] = -1;
            release_checks++;
          end
        end
        // both slots of a plane done in one cycle are released one after the other
        for (int s = 0; s < 2; s++) begin
          if (part_done(p, s) >= 0 && now > part_done(p, s) + 2) begin
            fail($sformatf("plane %0d of slot %0d not released two cycles after it was sent and read", p, s));
            sent_at[p][s] = -1;
            read_at[p][s] = -1;
          end
        end
      end
    end
  end

  // output streams under random backpressure
  int coef_seen = 0;
  int side_seen = 0;
  int hold_masked = 0;

  // the valids are registers cleared by the registered reset, so they are low from the first edge that sees it
  int coef_budget = 1 << 30;
  int side_budget = 1 << 30;
  logic reset_seen = 1'b0;
  logic coef_waiting = 1'b0;
  logic side_waiting = 1'b0;
  logic [257:0] coef_held;
  logic [64:0] side_held;

  always @(posedge clk) begin
    coef_ready <= coef_budget > 0 && ($urandom() % 4) != 0;
    side_ready <= side_budget > 0 && ($urandom() % 5) != 0;
    reset_seen <= reset;
  end

  always @(negedge clk) begin
    #0.1;
    if (reset_seen && (coef_valid || side_valid)) begin
      fail("valid during reset");
    end
    if (hold && (coef_valid !== 1'b0 || side_valid !== 1'b0)) begin
      fail($sformatf("coefficient valid %b and side valid %b while hold is high", coef_valid, side_valid));
    end
    if (hold && (dut.out_valid || dut.side_out_valid)) begin
      hold_masked++;
    end
    // a valid dropped by hold is cut by the reset that always follows it
    if (!reset && !hold && coef_waiting && {coef_valid, coef_first, coef_last, coef_data} !== {1'b1, coef_held}) begin
      fail($sformatf("coefficient beat %0d changed before its transfer", coef_seen));
    end
    if (!reset && !hold && side_waiting && {side_valid, side_first, side_data} !== {1'b1, side_held}) begin
      fail($sformatf("side beat %0d changed before its transfer", side_seen));
    end
    coef_waiting = !reset && !hold && coef_valid && !coef_ready;
    side_waiting = !reset && !hold && side_valid && !side_ready;
    coef_held = {coef_first, coef_last, coef_data};
    side_held = {side_first, side_data};
    if (!reset && coef_valid && coef_ready) begin
      if ({3'd0, coef_last, coef_data} !== coef_expected[coef_seen] || coef_first !== (coef_seen % 16 == 0)) begin
        fail($sformatf("coefficient beat %0d: first %b, last %b, %h, expected %h", coef_seen, coef_first, coef_last,
                       coef_data, coef_expected[coef_seen]));
      end
      if (coef_last) begin
        part_event(sent_at, job_of(coef_seen / 16).plane, job_of(coef_seen / 16).coef_slot, "sent");
      end
      coef_seen++;
      coef_budget--;
    end
    if (!reset && side_valid && side_ready) begin
      if (side_data !== side_expected[side_seen] || side_first !== (side_seen % 2 == 0)) begin
        fail($sformatf("side beat %0d: first %b, %h, expected %h", side_seen, side_first, side_data,
                       side_expected[side_seen]));
      end
      side_seen++;
      side_budget--;
    end
  end

  // the receiver is not reset, so both streams must start again on a first beat
  // hold rises three cycles ahead of the reset, as the reset pipeline drives it, and both readies are let free so
  // that a beat offered under hold would be taken
  task automatic cut(int coef_beats, int side_beats);
    coef_seen = 0;
    side_seen = 0;
    coef_budget = coef_beats;
    side_budget = side_beats;
    write_job(0);
    offer(0);
    while (coef_seen != coef_beats || side_seen != side_beats || !coef_valid || !side_valid) begin
      @(negedge clk);
    end
    hold = 1'b1;
    coef_budget = 1 << 30;
    side_budget = 1 << 30;
    repeat (3) @(negedge clk);
    if (coef_seen != coef_beats || side_seen != side_beats) begin
      fail($sformatf("beats taken while hold is high after coefficient beat %0d", coef_beats));
    end
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    hold = 1'b0;
    repeat (4) @(negedge clk);
    if (coef_valid || side_valid || busy) begin
      fail($sformatf("beats or work left after a reset at coefficient beat %0d", coef_beats));
    end

    coef_seen = 0;
    side_seen = 0;
    coef_budget = 1 << 30;
    side_budget = 1 << 30;
    write_job(0);
    offer(0);
    while (coef_seen != 16 || side_seen != 2) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (coef_valid || side_valid) begin
      fail("beats left over after a reset");
    end
  endtask

  initial begin
    wait (job_count != 0);
    wait (coef_seen == 16 * job_count && side_seen == 2 * job_count && releases == job_count);
    repeat (20) @(negedge clk);
    if (mb_count != 32'(job_count)) begin
      fail($sformatf("MB_COUNT %0d, expected %0d", mb_count, job_count));
    end
    if (busy) begin
      fail("busy after the last beat");
    end
    if (coef_valid || side_valid) begin
      fail("beats left over");
    end
    if (release_checks != job_count) begin
      fail($sformatf("%0d of %0d releases matched a part sent and read", release_checks, job_count));
    end

    // the first plane-macroblock again, cut short by a reset, then sent in full
    main_beats = coef_seen;
    extra = 1;
    settings.entropy = pictures[0][0];
    settings.lossless_en = pictures[0][1];
    settings.qp = pictures[0][7:2];
    settings.lambda = pictures[0][23:8];
    cut(0, 0);
    cut(5, 0);
    cut(0, 1);
    cut(15, 1);
    if (hold_masked == 0) begin
      fail("hold never masked a waiting beat");
    end
    if (errors != 0) begin
      $fatal(1, "imd_out: %0d errors", errors);
    end
    $display("imd_out: %0d parts of coefficient slots released, %0d cycles of waiting beats masked by hold",
             release_checks, hold_masked);
    $display("imd_out: PASS, %0d plane-macroblocks, %0d coefficient beats, %0d estimator reads checked", job_count,
             main_beats, read_checks);
    $finish;
  end

  initial begin
    repeat (TIMEOUT) @(negedge clk);
    $fatal(1, "imd_out: time-out with %0d finals, %0d of %0d coefficient beats, %0d releases", finals, coef_seen,
           16 * job_count, releases);
  end

endmodule
