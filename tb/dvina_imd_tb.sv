module dvina_imd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INPUT_DEPTH = 65536;
  localparam int COEF_DEPTH = 32768;
  localparam int SIDE_DEPTH = 4096;
  localparam int WRITE_DEPTH = 1024;
  localparam int MB_DEPTH = SIDE_DEPTH / 6;
  localparam int PICTURE_DEPTH = 64;
  localparam int MOD_DEPTH = 8;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PICTURE = 12'h00C;
  localparam logic [11:0] REG_QP = 12'h010;
  localparam logic [11:0] REG_TH1 = 12'h014;
  localparam logic [11:0] REG_TH2 = 12'h018;
  localparam logic [11:0] REG_LAMBDA = 12'h01C;
  localparam logic [11:0] REG_LAMBDA_MODE = 12'h020;
  localparam logic [11:0] REG_MB_COUNT = 12'h024;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] RW_ADDRESS [7] = '{REG_CTRL, REG_PICTURE, REG_QP, REG_TH1, REG_TH2, REG_LAMBDA, REG_LAMBDA_MODE};
  localparam logic [31:0] RW_DEFAULT [7] = '{32'h0, 32'h0087_00F0, 32'h28, 32'h4000, 32'h1000, 32'h100, 32'h40};
  localparam logic [31:0] RW_MASK [7] = '{32'h7, 32'h00FF_00FF, 32'h3F, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFFFF, 32'hFFFF};
  localparam logic [11:0] UNMAPPED [12] = '{12'h028, 12'h02C, 12'h038, 12'h03C, 12'h080, 12'h0C0, 12'h0FC, 12'h100,
                                            12'h404, 12'h810, 12'hC14, 12'hFFC};
  localparam logic [31:0] PATTERNS [5] = '{32'hFFFF_FFFF, 32'h0, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0001_0001};

  // ports
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;

  logic [255:0] coef_data;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic coef_first;
  logic coef_last;
  logic [63:0] side_data;
  logic side_valid;
  logic side_ready = 1'b0;
  logic side_first;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dvina_imd dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .coef_data(coef_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .side_data(side_data),
    .side_valid(side_valid),
    .side_ready(side_ready),
    .side_first(side_first),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.176;

  // axil_clk toggles on every clk rising edge, so its rising edges fall on every other clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      /* verilator lint_on ZERODLY */
      clk = 1'b0;
    end
  end

  // run state
  string test_name = "workload";
  // folder of the cases, "tests/cases/" from the project's root unless +cases= gives another
  string cases_folder = "tests/cases/";
  int errors = 0;
  longint cycle = 0;
  longint axil_cycle = 0;
  longint progress_cycle = 0;
  longint watchdog_cycles = 400_000;
  logic [31:0] random_state = 32'h1;
  real cycles_per_mb_worst = -1.0;
  longint two_mb_worst = -1;
  longint latency_worst = -1;
  longint boundary_latency_worst = -1;

  task automatic finish_run();
    $display("run %s ended after %0d cycles", test_name, cycle);
    if (cycles_per_mb_worst >= 0.0) $display("FIGURE cycles_per_mb %0.1f", cycles_per_mb_worst);
    if (two_mb_worst >= 0) $display("FIGURE two_mb_cycles %0d", two_mb_worst);
    if (latency_worst >= 0) $display("FIGURE latency_cycles %0d", latency_worst);
    if (boundary_latency_worst >= 0) $display("FIGURE boundary_latency_cycles %0d", boundary_latency_worst);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;

    // the simulator lets the calling process run on after $finish, so it is parked until the end
    forever @(posedge clk);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at cycle %0d", message, cycle);
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // case data
  // one bit above each line's width marks entries that no file line has filled
  logic [136:0] input_beats [INPUT_DEPTH];
  logic [260:0] coef_expected [COEF_DEPTH];
  logic [64:0] side_expected [SIDE_DEPTH];
  logic [64:0] reg_writes [WRITE_DEPTH];
  logic [31:0] case_counts [4];
  string case_name = "";
  int input_count = 0;
  int coef_count = 0;
  int side_count = 0;
  int write_count = 0;
  int case_mbs = 0;
  int picture_count = 0;
  int picture_first_beat [PICTURE_DEPTH];
  int picture_first_mb [PICTURE_DEPTH];

  task automatic load_case(input string name);
    string folder;
    folder = {cases_folder, name, "/"};
    case_name = name;

    // $readmemh only warns about a missing or short file
    for (int i = 0; i < 4; i++) case_counts[i] = '1;
    for (int i = 0; i < INPUT_DEPTH; i++) input_beats[i] = {1'b1, 136'd0};
    for (int i = 0; i < COEF_DEPTH; i++) coef_expected[i] = {1'b1, 260'd0};
    for (int i = 0; i < SIDE_DEPTH; i++) side_expected[i] = {1'b1, 64'd0};
    for (int i = 0; i < WRITE_DEPTH; i++) reg_writes[i] = {1'b1, 64'd0};

    $readmemh({folder, "counts.hex"}, case_counts);
    input_count = int'(case_counts[0]);
    coef_count = int'(case_counts[1]);
    side_count = int'(case_counts[2]);
    write_count = int'(case_counts[3]);
    if (case_counts[3] === '1 || input_count <= 0 || input_count > INPUT_DEPTH || coef_count > COEF_DEPTH ||
        side_count > SIDE_DEPTH || write_count > WRITE_DEPTH) begin
      fail($sformatf("case %s has no readable counts.hex", name));
      finish_run();
    end
    if (input_count % 96 != 0 || coef_count != input_count / 2 || side_count != input_count / 16) begin
      fail($sformatf("case %s counts disagree: %0d input, %0d coef, %0d side beats", name, input_count,
                     coef_count, side_count));
      finish_run();
    end

    $readmemh({folder, "input.hex"}, input_beats);
    $readmemh({folder, "coef.hex"}, coef_expected);
    $readmemh({folder, "side.hex"}, side_expected);
    if (write_count > 0) begin
      $readmemh({folder, "regs.hex"}, reg_writes);
    end
    if (input_beats[input_count - 1][136] || (input_count < INPUT_DEPTH && !input_beats[input_count][136]) ||
        coef_expected[coef_count - 1][260] || (coef_count < COEF_DEPTH && !coef_expected[coef_count][260]) ||
        side_expected[side_count - 1][64] || (side_count < SIDE_DEPTH && !side_expected[side_count][64]) ||
        (write_count > 0 && reg_writes[write_count - 1][64]) ||
        (write_count < WRITE_DEPTH && !reg_writes[write_count][64])) begin
      fail($sformatf("case %s files do not match counts.hex", name));
      finish_run();
    end

    case_mbs = input_count / 96;

    picture_count = 0;
    for (int i = 0; i < input_count; i++) begin
      if (input_beats[i][129] && i % 96 == 0 && picture_count < PICTURE_DEPTH) begin
        picture_first_beat[picture_count] = i;
        picture_first_mb[picture_count] = i / 96;
        picture_count++;
      end
    end
    if (picture_count == 0 || picture_first_beat[0] != 0) begin
      fail($sformatf("case %s does not start with a picture", name));
      finish_run();
    end
    for (int m = 0; m < case_mbs; m++) begin
      if (side_expected[6 * m][27] != (input_beats[96 * m][129] == 1'b1)) begin
        fail($sformatf("case %s: picture starts differ between input and side streams at macroblock %0d", name, m));
      end
    end
    $display("case %s: %0d macroblocks in %0d pictures, %0d register writes", name, case_mbs, picture_count, write_count);
  endtask

  // output expectation and monitors
  typedef enum logic [1:0] {READY_HIGH, READY_LOW, READY_RANDOM, READY_COUNT} ready_mode_t;

  ready_mode_t coef_mode = READY_HIGH;
  ready_mode_t side_mode = READY_HIGH;
  int coef_percent = 100;
  int side_percent = 100;
  int coef_stop = 0;
  int side_stop = 0;

  logic judge_core = 1'b0;
  logic judge_axil = 1'b0;
  int coef_seen = 0;
  int coef_limit = 0;
  int side_seen = 0;
  int side_limit = 0;
  int pictures_out = 0;
  longint mb_out_cycle [MB_DEPTH];
  longint mb_in_cycle [MB_DEPTH];
  longint mb_taken_cycle [MB_DEPTH];
  longint mb_done_cycle [MB_DEPTH];
  int beats_sent = 0;
  longint mb_start_cycle = 0;
  longint side_taken_cycle = 0;
  logic coef_stalled = 1'b0;
  logic [257:0] coef_held = '0;
  logic side_stalled = 1'b0;
  logic [64:0] side_held = '0;
  int transform_headers = 0;

  // receiver, which a core reset leaves as it is
  int coef_phase = 0;
  int side_phase = 0;
  logic coef_after_reset = 1'b1;
  logic side_after_reset = 1'b1;
  int coef_discarded = 0;
  int header_for_mode = 0;

  int core_reset_cycles = 0;
  longint core_release_cycle = 0;
  logic await_tready = 1'b0;
  int tready_low_streak = 0;

  task automatic expect_case();
    coef_seen = 0;
    side_seen = 0;
    pictures_out = 0;
    coef_limit = coef_count;
    side_limit = side_count;
    for (int m = 0; m < MB_DEPTH; m++) begin
      mb_out_cycle[m] = 0;
      mb_in_cycle[m] = 0;
      mb_taken_cycle[m] = 0;
      mb_done_cycle[m] = 0;
    end
  endtask

  task automatic expect_picture(input int picture);
    int first, last;
    first = picture_first_mb[picture];
    last = picture + 1 < picture_count ? picture_first_mb[picture + 1] : case_mbs;
    coef_seen = 48 * first;
    side_seen = 6 * first;
    coef_limit = 48 * last;
    side_limit = 6 * last;
    pictures_out = picture;
  endtask

  task automatic expect_nothing();
    coef_seen = 0;
    side_seen = 0;
    pictures_out = 0;
    coef_limit = 0;
    side_limit = 0;
  endtask

  // a first beat ends an incomplete plane-macroblock, which the receiver then discards
  task automatic take_coef();
    if (coef_after_reset && !coef_first) fail("first coefficient beat after the core reset has coef_first low");
    if (coef_first && coef_phase != 0) begin
      coef_discarded++;
      $display("receiver discards %0d coefficient beats of a plane-macroblock cut short at cycle %0d", coef_phase, cycle);
      coef_phase = 0;
    end
    coef_after_reset = 1'b0;

    if (coef_seen >= coef_limit) begin
      fail($sformatf("unexpected coefficient beat %0d in case %s", coef_seen, case_name));
    end else begin
      if (coef_phase != coef_seen % 16) begin
        fail($sformatf("receiver misaligned: coefficient beat %0d of plane-macroblock %0d taken as its beat %0d",
                       coef_seen % 16, coef_seen / 16, coef_phase));
      end
      if (coef_first !== (coef_seen % 16 == 0)) begin
        fail($sformatf("coef_first %b on beat %0d of plane-macroblock %0d in case %s", coef_first, coef_seen % 16,
                       coef_seen / 16, case_name));
      end
      if ({coef_last, coef_data} !== coef_expected[coef_seen][256:0]) begin
        fail($sformatf("coefficient beat %0d (plane-macroblock %0d, beat %0d) of case %s:\n  got      %h_%h\n  expected %h_%h",
                       coef_seen, coef_seen / 16, coef_seen % 16, case_name, coef_last, coef_data,
                       coef_expected[coef_seen][256], coef_expected[coef_seen][255:0]));
      end
      if (coef_seen % 48 == 0 && coef_seen / 48 < MB_DEPTH) mb_out_cycle[coef_seen / 48] = cycle;
      if (coef_last && coef_seen % 48 == 47 && coef_seen / 48 < MB_DEPTH) mb_done_cycle[coef_seen / 48] = cycle;
    end
    coef_phase = (coef_phase + 1) % 16;
    coef_seen++;
  endtask

  // a header that arrives while the receiver waits for a mode beat shows a plane-macroblock cut between its side beats
  task automatic take_side();
    if (side_after_reset && !side_first) fail("first side beat after the core reset has side_first low");
    if (side_first && side_phase != 0) begin
      if (side_after_reset) header_for_mode++;
      $display("receiver discards a side header whose mode beat was cut off, at cycle %0d", cycle);
      side_phase = 0;
    end
    side_after_reset = 1'b0;
    side_taken_cycle = cycle;

    // QP' 0 would mark the plane-macroblock as lossless to the decoder
    if (side_phase == 0 && !side_data[6]) begin
      transform_headers++;
      if (side_data[5:0] == 6'd0) fail($sformatf("transform-coded plane-macroblock with QP' 0 in its header %h", side_data));
    end

    if (side_seen >= side_limit) begin
      fail($sformatf("unexpected side beat %0d in case %s", side_seen, case_name));
    end else begin
      if (side_phase != side_seen % 2) begin
        fail($sformatf("receiver misaligned: side beat %0d of plane-macroblock %0d taken as its beat %0d",
                       side_seen % 2, side_seen / 2, side_phase));
      end
      if (side_first !== (side_seen % 2 == 0)) begin
        fail($sformatf("side_first %b on beat %0d of plane-macroblock %0d in case %s", side_first, side_seen % 2,
                       side_seen / 2, case_name));
      end
      if (side_data !== side_expected[side_seen][63:0]) begin
        fail($sformatf("side beat %0d (plane-macroblock %0d, beat %0d) of case %s: got %h, expected %h",
                       side_seen, side_seen / 2, side_seen % 2, case_name, side_data, side_expected[side_seen][63:0]));
      end
      if (side_seen % 6 == 0 && side_expected[side_seen][27]) pictures_out++;
    end
    side_phase = (side_phase + 1) % 2;
    side_seen++;
  endtask

  // inputs change on the falling edge of clk, half a cycle away from every edge the design samples
  always @(negedge clk) begin
    if (coef_mode == READY_HIGH) begin
      coef_ready = 1'b1;
    end else if (coef_mode == READY_LOW) begin
      coef_ready = 1'b0;
    end else if (coef_mode == READY_COUNT) begin
      coef_ready = coef_seen < coef_stop;
    end else begin
      if (cycle % 512 == 0) coef_percent = 10 + random_below(91);
      coef_ready = random_below(100) < coef_percent;
    end
    if (side_mode == READY_HIGH) begin
      side_ready = 1'b1;
    end else if (side_mode == READY_LOW) begin
      side_ready = 1'b0;
    end else if (side_mode == READY_COUNT) begin
      side_ready = side_seen < side_stop;
    end else begin
      if (cycle % 512 == 256) side_percent = 10 + random_below(91);
      side_ready = random_below(100) < side_percent;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail("watchdog: run too long");
      finish_run();
    end
    if (coef_seen < coef_limit || side_seen < side_limit) begin
      if (cycle - progress_cycle > 20000) begin
        fail($sformatf("watchdog: no progress, %0d of %0d coefficient and %0d of %0d side beats in case %s",
                       coef_seen, coef_limit, side_seen, side_limit, case_name));
        finish_run();
      end
    end else begin
      progress_cycle = cycle;
    end

    if (s_axis_tvalid && s_axis_tready) progress_cycle = cycle;
    tready_low_streak = s_axis_tready ? 0 : tready_low_streak + 1;

    // core reset
    if (rst_n && core_reset_cycles > 0) core_release_cycle = cycle;
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    if (judge_core && core_reset_cycles > 8 && (s_axis_tready || coef_valid || side_valid)) begin
      fail($sformatf("core reset: tready %b, coef_valid %b, side_valid %b", s_axis_tready, coef_valid, side_valid));
    end
    if (await_tready && rst_n) begin
      if (s_axis_tready) begin
        await_tready = 1'b0;
      end else if (cycle - core_release_cycle > 8) begin
        fail("s_axis_tready not up within 8 cycles of the core reset release");
        await_tready = 1'b0;
      end
    end

    if (judge_core) begin
      if ($isunknown({s_axis_tready, coef_valid, side_valid}) ||
          (coef_valid && $isunknown({coef_first, coef_last, coef_data})) ||
          (side_valid && $isunknown({side_first, side_data}))) begin
        fail("unknown value on a stream output");
      end

      // coefficient stream
      if (coef_stalled && rst_n && (!coef_valid || {coef_first, coef_last, coef_data} !== coef_held)) begin
        fail("coefficient beat changed or withdrawn while stalled");
      end
      if (coef_valid && coef_ready) begin
        progress_cycle = cycle;
        take_coef();
      end
      // a reset may withdraw a beat from the first cycle after it is sampled low
      coef_stalled = coef_valid && !coef_ready && rst_n;
      coef_held = {coef_first, coef_last, coef_data};

      // side stream
      if (side_stalled && rst_n && (!side_valid || {side_first, side_data} !== side_held)) begin
        fail("side beat changed or withdrawn while stalled");
      end
      if (side_valid && side_ready) begin
        progress_cycle = cycle;
        take_side();
      end
      side_stalled = side_valid && !side_ready && rst_n;
      side_held = {side_first, side_data};
    end

    // from here on the reset has acted, so the next beat of each stream must be a first beat
    if (core_reset_cycles > 8) begin
      coef_after_reset = 1'b1;
      side_after_reset = 1'b1;
    end
  end

  // AXI4-Lite monitor
  logic write_open = 1'b0;
  logic read_open = 1'b0;
  logic b_stalled = 1'b0;
  logic [1:0] b_held = '0;
  logic r_stalled = 1'b0;
  logic [33:0] r_held = '0;
  int axil_reset_cycles = 0;
  longint axil_release_cycle = 0;
  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;

  always @(posedge axil_clk) begin
    axil_cycle++;
    if (s_axil_awvalid && s_axil_awready) write_accept_cycle = axil_cycle;
    if (s_axil_arvalid && s_axil_arready) read_accept_cycle = axil_cycle;
    if (axil_rst_n && axil_reset_cycles > 0) axil_release_cycle = axil_cycle;
    axil_reset_cycles = axil_rst_n ? 0 : axil_reset_cycles + 1;
    if (judge_axil && axil_reset_cycles > 4) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        fail("AXI4-Lite port active during its reset");
      end
      write_open = 1'b0;
      read_open = 1'b0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end else if (judge_axil) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}) ||
          (s_axil_bvalid && $isunknown(s_axil_bresp)) || (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata}))) begin
        fail("unknown value on the AXI4-Lite port");
      end
      if (s_axil_awready != s_axil_wready) fail("awready and wready differ");
      if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid)) fail("awready without awvalid and wvalid");
      if (b_stalled && axil_rst_n && (!s_axil_bvalid || s_axil_bresp != b_held)) fail("write response withdrawn or changed");
      if (r_stalled && axil_rst_n && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held)) begin
        fail("read response withdrawn or changed");
      end
      if (s_axil_bvalid && !write_open) fail("write response without a write");
      if (s_axil_rvalid && !read_open) fail("read response without a read");
      if (s_axil_bvalid && s_axil_bready) write_open = 1'b0;
      if (s_axil_rvalid && s_axil_rready) read_open = 1'b0;
      if (s_axil_awvalid && s_axil_awready) begin
        if (write_open) fail("write accepted while the previous write response is pending");
        write_open = 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        if (read_open) fail("read accepted while the previous read response is pending");
        read_open = 1'b1;
      end
      b_stalled = s_axil_bvalid && !s_axil_bready && axil_rst_n;
      b_held = s_axil_bresp;
      r_stalled = s_axil_rvalid && !s_axil_rready && axil_rst_n;
      r_held = {s_axil_rresp, s_axil_rdata};

      // a reset of any length drops the requests in flight, so a response to one of them is an error
      if (!axil_rst_n) begin
        write_open = 1'b0;
        read_open = 1'b0;
      end
    end
  end

  // short resets: the window runs from the cycle after the reset is first sampled low until the reset has acted, at
  // the fourth clk or second axil_clk edge after that sample, or to the first cycle that samples it high if that is
  // later; no port may hand over a transfer in it, and only the first window after arming is counted
  localparam int CORE_RESET_EDGES = 4;
  localparam int AXIL_RESET_EDGES = 2;

  int core_window_edges = 0;
  logic core_window_armed = 1'b0;
  int core_window_ready = 0;
  int core_window_valid = 0;
  logic coef_open = 1'b0;
  logic side_open = 1'b0;
  int coef_stale = 0;
  int side_stale = 0;

  always @(posedge clk) begin
    if (core_window_edges > 0 && core_window_armed) begin
      if (s_axis_tready) core_window_ready++;
      if (coef_valid || side_valid) core_window_valid++;
      if (rst_n && core_window_edges >= CORE_RESET_EDGES) core_window_armed = 1'b0;
    end

    // beats taken after the fall, before the first beat of each stream
    if (coef_open && coef_valid && coef_ready) begin
      if (coef_first) coef_open = 1'b0;
      else coef_stale++;
    end
    if (side_open && side_valid && side_ready) begin
      if (side_first) side_open = 1'b0;
      else side_stale++;
    end

    if (!core_window_armed) core_window_edges = 0;
    else if (core_window_edges > 0 || !rst_n) core_window_edges++;
    if (!rst_n) begin
      coef_open = 1'b1;
      side_open = 1'b1;
    end
  end

  int axil_window_edges = 0;
  logic axil_window_armed = 1'b0;
  int axil_window_active = 0;
  int axil_window_transfers = 0;

  always @(posedge axil_clk) begin
    if (axil_window_edges > 0 && axil_window_armed) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) axil_window_active++;
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready) ||
          (s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
        axil_window_transfers++;
      end
      if (axil_rst_n && axil_window_edges >= AXIL_RESET_EDGES) axil_window_armed = 1'b0;
    end
    if (!axil_window_armed) axil_window_edges = 0;
    else if (axil_window_edges > 0 || !axil_rst_n) axil_window_edges++;
  end

  // AXI4-Lite master
  logic axil_busy = 1'b0;

  task automatic axil_lock();
    while (axil_busy) @(posedge axil_clk);
    axil_busy = 1'b1;
  endtask

  task automatic axil_unlock();
    axil_busy = 1'b0;
  endtask

  task automatic write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do @(posedge axil_clk); while (!(s_axil_awready && s_axil_wready));
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    do @(posedge axil_clk); while (!s_axil_bvalid);
    response = s_axil_bresp;
    @(negedge clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge axil_clk); while (!s_axil_arready);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do @(posedge axil_clk); while (!s_axil_rvalid);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  // register model, kept by every write the bench makes
  logic [31:0] reg_model [7] = RW_DEFAULT;

  function automatic int rw_index(input logic [11:0] address);
    for (int r = 0; r < 7; r++) begin
      if (RW_ADDRESS[r] == address) return r;
    end
    return -1;
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int r;
    r = rw_index(address);
    if (r < 0) return;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) reg_model[r][8*b +: 8] = data[8*b +: 8];
    end
    reg_model[r] &= RW_MASK[r];
  endtask

  task automatic check_model();
    for (int r = 0; r < 7; r++) check_reg(RW_ADDRESS[r], reg_model[r]);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    axil_lock();
    @(posedge axil_clk);
    write_raw(address, data, strobe, response);
    axil_unlock();
    if (response != expected_response) begin
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected_response));
    end
    if (response == OKAY) model_write(address, data, strobe);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    axil_lock();
    @(posedge axil_clk);
    read_raw(address, data, response);
    axil_unlock();
    if (response != expected_response) begin
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected_response));
    end
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected,
                           input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    read_reg(address, data, expected_response);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // picture settings
  logic clamp_picture = 1'b0;
  logic [31:0] ctrl_written = '0;

  task automatic restore_defaults();
    for (int r = 1; r < 7; r++) write_reg(RW_ADDRESS[r], RW_DEFAULT[r]);
    write_reg(REG_CTRL, 32'h1);
    ctrl_written = 32'h1;
  endtask

  task automatic apply_picture(input int picture);
    if (picture == 0) restore_defaults();
    for (int i = 0; i < write_count; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = reg_writes[i][43:32];
      data = reg_writes[i][31:0];
      if (int'(reg_writes[i][63:48]) != picture) continue;
      if (address == REG_CTRL) begin
        data[0] = 1'b1;
        ctrl_written = data;
      end
      if (address == REG_PICTURE && clamp_picture) begin
        if (data[7:0] == 8'd240) data[7:0] = 8'd0;
        if (data[23:16] == 8'd1) data[23:16] = 8'd0;
      end
      write_reg(address, data);
    end
  endtask

  // macroblock input
  int gap_percent = 0;
  int gap_longest = 8;
  logic send_abort = 1'b0;
  logic sender_busy = 1'b0;
  logic hooks_on = 1'b1;
  longint bench_idle_cycles = 0;
  int mod_count = 0;
  int mod_beat [MOD_DEPTH];
  logic [136:0] mod_mask [MOD_DEPTH];

  task automatic add_mod(input int beat, input logic [136:0] mask);
    mod_beat[mod_count] = beat;
    mod_mask[mod_count] = mask;
    mod_count++;
  endtask

  // the writes for picture p wait for the first side beat of picture p - 1, which shows that its shadows are loaded
  task automatic send_beats(input int first, input int last, input logic aligned = 1'b0);
    int picture;
    sender_busy = 1'b1;
    picture = 0;
    while (picture < picture_count && picture_first_beat[picture] < first) picture++;
    for (int i = first; i < last && !send_abort; i++) begin
      logic [136:0] beat;
      if (hooks_on && picture < picture_count && picture_first_beat[picture] == i) begin
        longint start;
        start = cycle;
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        while (picture > 0 && pictures_out < picture && !send_abort) @(posedge clk);
        apply_picture(picture);
        if (picture > 0) bench_idle_cycles += cycle - start;
        picture++;
        aligned = 1'b0;
      end
      if (gap_percent > 0 && random_below(100) < gap_percent && !(aligned && i == first)) begin
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        repeat (1 + random_below(gap_longest)) @(posedge clk);
      end
      beat = input_beats[i];
      for (int m = 0; m < mod_count; m++) begin
        if (mod_beat[m] == i) beat ^= mod_mask[m];
      end
      if (!(aligned && i == first)) @(negedge clk);
      s_axis_tdata = beat[127:0];
      s_axis_tlast = beat[128];
      s_axis_tuser = beat[129];
      s_axis_tvalid = 1'b1;
      do @(posedge clk); while (!s_axis_tready && !send_abort);
      if (s_axis_tready) begin
        beats_sent++;
        if (i % 96 == 0) begin
          mb_start_cycle = cycle;
          if (i / 96 < MB_DEPTH) mb_taken_cycle[i / 96] = cycle;
        end
        if (i % 96 == 95 && i / 96 < MB_DEPTH) mb_in_cycle[i / 96] = cycle;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    sender_busy = 1'b0;
  endtask

  // with aligned set, the caller is at a falling edge and the first beat is offered at once
  task automatic start_sender(input int first, input int last, input logic aligned = 1'b0);
    sender_busy = 1'b1;
    fork
      send_beats(first, last, aligned);
    join_none
  endtask

  task automatic stop_sender();
    send_abort = 1'b1;
    while (sender_busy) @(posedge clk);
    send_abort = 1'b0;
  endtask

  task automatic wait_sender();
    while (sender_busy) @(posedge clk);
  endtask

  // an extra plane-macroblock would keep STATUS.BUSY high until it leaves, and the monitors then catch it
  task automatic wait_idle();
    logic [31:0] status;
    status = '1;
    for (int poll = 0; poll < 300 && status[1]; poll++) read_reg(REG_STATUS, status);
    if (status[1]) fail("STATUS.BUSY still high 3000 cycles after the last output");
    repeat (50) @(posedge clk);
  endtask

  task automatic wait_outputs();
    while (coef_seen < coef_limit || side_seen < side_limit) @(posedge clk);
    wait_idle();
  endtask

  task automatic run_case();
    expect_case();
    start_sender(0, input_count);
    wait_sender();
    wait_outputs();
  endtask

  task automatic check_mb_count();
    check_reg(REG_MB_COUNT, 32'(side_count / 2));
  endtask

  // core reset
  task automatic pulse_core_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // figures are timed at the first coefficient beat of each macroblock, because the input runs ahead into the
  // tile slots and its timing shows the buffering rather than the engine

  // steady state runs from the third macroblock of the largest picture to its last, which leaves out the pipeline fill
  // (the worst of the largest pictures where several have that size)
  localparam int CYCLES_PER_MB_LIMIT = 400;
  localparam int TWO_MB_LIMIT = 850;
  localparam int LATENCY_LIMIT = 2000;
  localparam int BOUNDARY_LATENCY_LIMIT = 3000;
  localparam int BOUNDARY_MBS = 4;

  function automatic int picture_end_mb(input int picture);
    return picture + 1 < picture_count ? picture_first_mb[picture + 1] : case_mbs;
  endfunction

  // every timed case gives its own figures, and cycles_per_mb is the worst of them
  task automatic report_cycles_per_mb();
    int largest;
    longint interval, two_intervals;
    real worst;
    largest = 0;
    interval = 0;
    two_intervals = 0;
    worst = -1.0;
    for (int p = 0; p < picture_count; p++) begin
      if (picture_end_mb(p) - picture_first_mb[p] > largest) largest = picture_end_mb(p) - picture_first_mb[p];
    end
    if (largest < 5) begin
      fail($sformatf("%s: picture too small to time", case_name));
      return;
    end
    for (int p = 0; p < picture_count; p++) begin
      int first, last;
      real value;
      if (picture_end_mb(p) - picture_first_mb[p] != largest) continue;
      first = picture_first_mb[p] + 2;
      last = picture_end_mb(p) - 1;
      value = real'(mb_out_cycle[last] - mb_out_cycle[first]) / real'(last - first);
      $display("%s picture %0d: %0.1f cycles a macroblock", case_name, p, value);
      if (value > worst) worst = value;

      // the rows after the first, which have the row above and make up nearly all of a tall picture, on their own
      first = picture_end_mb(p);
      for (int m = picture_end_mb(p) - 1; m >= picture_first_mb[p]; m--) begin
        if (side_expected[6 * m][26:19] != 8'd0) first = m;
      end
      if (last - first >= 2) begin
        value = real'(mb_out_cycle[last] - mb_out_cycle[first]) / real'(last - first);
        $display("%s picture %0d: %0.1f cycles a macroblock in the rows after the first", case_name, p, value);
        if (value > worst) worst = value;
      end

      // spans from the third macroblock, over the same macroblocks as the mean
      for (int m = picture_first_mb[p] + 2; m + 1 < picture_end_mb(p); m++) begin
        if (mb_out_cycle[m + 1] - mb_out_cycle[m] > interval) interval = mb_out_cycle[m + 1] - mb_out_cycle[m];
        if (m + 2 < picture_end_mb(p) && mb_out_cycle[m + 2] - mb_out_cycle[m] > two_intervals) begin
          two_intervals = mb_out_cycle[m + 2] - mb_out_cycle[m];
        end
      end
    end
    $display("%s: longest interval %0d cycles between two macroblocks, %0d cycles over two", case_name, interval, two_intervals);
    $display("FIGURE cycles_per_mb_%s %0.1f", case_name, worst);
    $display("FIGURE two_mb_cycles_%s %0d", case_name, two_intervals);
    // the limits are judged by sign-off's goals on the worst figures, since a failing run stops its coverage and
    // mutation checks
    if (worst > CYCLES_PER_MB_LIMIT) begin
      $display("OVER LIMIT %s takes %0.1f cycles a macroblock, over %0d", case_name, worst, CYCLES_PER_MB_LIMIT);
    end
    if (two_intervals > TWO_MB_LIMIT) begin
      $display("OVER LIMIT %s takes %0d cycles over two macroblocks, over %0d", case_name, two_intervals, TWO_MB_LIMIT);
    end
    if (worst > cycles_per_mb_worst) cycles_per_mb_worst = worst;
    if (two_intervals > two_mb_worst) two_mb_worst = two_intervals;
  endtask

  // latency runs from the take of beat 0 of plane 0 to the take of the last coefficient beat of plane 2, over every
  // macroblock of the case including the pipeline fill; the first macroblocks of every picture after the first can be
  // taken while the picture before is still in the engine, so they wait for the boundary as well and have a limit of
  // their own
  function automatic logic at_boundary(input int mb);
    for (int p = 1; p < picture_count; p++) begin
      if (mb >= picture_first_mb[p] && mb < picture_first_mb[p] + BOUNDARY_MBS) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic report_latency();
    longint longest [2];
    int slowest [2];
    int untimed;
    longest = '{0, 0};
    slowest = '{0, 0};
    untimed = 0;
    for (int m = 0; m < case_mbs; m++) begin
      int group;
      group = at_boundary(m) ? 1 : 0;
      if (m >= MB_DEPTH || mb_taken_cycle[m] == 0 || mb_done_cycle[m] <= mb_taken_cycle[m]) begin
        untimed++;
      end else if (mb_done_cycle[m] - mb_taken_cycle[m] > longest[group]) begin
        longest[group] = mb_done_cycle[m] - mb_taken_cycle[m];
        slowest[group] = m;
      end
    end
    if (untimed > 0) begin
      fail($sformatf("%s: latency of %0d macroblocks not timed", case_name, untimed));
      return;
    end

    $display("%s: longest latency %0d cycles, macroblock %0d", case_name, longest[0], slowest[0]);
    $display("FIGURE latency_cycles_%s %0d", case_name, longest[0]);
    if (longest[0] > LATENCY_LIMIT) begin
      $display("OVER LIMIT %s takes %0d cycles from the first beat of macroblock %0d to its last coefficient beat, over %0d",
               case_name, longest[0], slowest[0], LATENCY_LIMIT);
    end
    if (longest[0] > latency_worst) latency_worst = longest[0];

    if (picture_count > 1) begin
      $display("%s: longest latency %0d cycles at a picture boundary, macroblock %0d", case_name, longest[1],
               slowest[1]);
      $display("FIGURE boundary_latency_cycles_%s %0d", case_name, longest[1]);
      if (longest[1] > BOUNDARY_LATENCY_LIMIT) begin
        $display("OVER LIMIT %s takes %0d cycles from the first beat of boundary macroblock %0d to its last coefficient beat, over %0d",
                 case_name, longest[1], slowest[1], BOUNDARY_LATENCY_LIMIT);
      end
      if (longest[1] > boundary_latency_worst) boundary_latency_worst = longest[1];
    end
  endtask

  // the boundary costs the interval from the last macroblock of picture 0 to the first of picture 1, less the mean
  // interval between macroblocks inside the pictures
  task automatic report_boundary_cycles();
    real sum;
    int count, boundary;
    if (picture_count < 2) begin
      fail("boundary case has one picture");
      return;
    end
    sum = 0.0;
    count = 0;
    for (int m = 1; m < case_mbs; m++) begin
      logic starts;
      starts = 1'b0;
      for (int p = 0; p < picture_count; p++) if (picture_first_mb[p] == m) starts = 1'b1;
      if (!starts) begin
        sum += real'(mb_out_cycle[m] - mb_out_cycle[m - 1]);
        count++;
      end
    end
    if (count == 0) begin
      fail("boundary case has no two macroblocks in one picture");
      return;
    end
    boundary = picture_first_mb[1];

    // the first macroblock of picture 1 must be in before picture 0 ends, or the bench and not the design set the time
    if (mb_in_cycle[boundary] >= mb_out_cycle[boundary - 1]) begin
      fail("picture boundary timed with the input behind");
    end
    $display("macroblock interval %0.1f cycles inside pictures, %0d cycles across the boundary, %0d cycles held by the bench",
             sum / count, mb_out_cycle[boundary] - mb_out_cycle[boundary - 1], bench_idle_cycles);
    $display("FIGURE boundary_cycles %0d", int'(real'(mb_out_cycle[boundary] - mb_out_cycle[boundary - 1]) - sum / count + 0.5));
  endtask

  // tests
  // the rate contents, then the same contents in pictures 120 macroblocks wide, whose rows stand for a 4K picture's
  localparam string RATE_CASES [21] = '{"rate_8x8", "rate_8x8_cavlc", "rate_mixed", "rate_mixed_cavlc",
                                        "rate_alternate", "rate_alternate_cavlc", "rate_16x16_lossless",
                                        "rate_16x16_lossless_cavlc", "rate_rows_16x16", "rate_rows_16x16_cavlc",
                                        "rate_narrow", "rate_wide_8x8", "rate_wide_8x8_cavlc", "rate_wide_mixed",
                                        "rate_wide_mixed_cavlc", "rate_wide_alternate", "rate_wide_alternate_cavlc",
                                        "rate_wide_16x16_lossless", "rate_wide_16x16_lossless_cavlc",
                                        "rate_wide_rows_16x16", "rate_wide_rows_16x16_cavlc"};

  task automatic test_workload();
    load_case("workload");
    run_case();
    report_cycles_per_mb();
    report_latency();
    check_mb_count();

    // the same load with the transform option chosen throughout
    load_case("dense_transform");
    run_case();
    report_latency();

    foreach (RATE_CASES[n]) begin
      load_case(RATE_CASES[n]);
      run_case();
      report_cycles_per_mb();
      report_latency();
    end
  endtask

  task automatic test_boundary();
    load_case("two_pictures");
    run_case();
    report_boundary_cycles();
  endtask

  localparam string KNIFE_CASES [3] = '{"knife_edge", "mpm16", "knife_window"};

  task automatic test_alternating();
    int lossless, transform, changes;
    load_case("alternating");
    lossless = 0;
    transform = 0;
    changes = 0;
    for (int k = 0; k < side_count; k += 2) begin
      if (side_expected[k][6]) lossless++;
      else transform++;
      if (k > 0 && side_expected[k][6] != side_expected[k - 2][6]) changes++;
    end
    $display("alternating: %0d lossless and %0d transform plane-macroblocks, %0d changes", lossless, transform, changes);
    if (lossless == 0 || transform == 0 || changes < 2) fail("alternating case does not alternate");
    run_case();

    // decisions by the least margin, so that a wrong rate in either option changes the streams
    foreach (KNIFE_CASES[n]) begin
      load_case(KNIFE_CASES[n]);
      run_case();
    end

    // one slow plane between fast ones, so the loop of a plane-macroblock is ready before its left neighbour is compared
    load_case("plane_skew");
    run_case();
  endtask

  task automatic test_rows();
    string names [3] = '{"flat", "gradients", "wide_rows"};
    int tallest, widest;
    tallest = 0;
    widest = 0;
    foreach (names[n]) begin
      load_case(names[n]);
      for (int k = 0; k < side_count; k += 2) begin
        if (int'(side_expected[k][26:19]) + 1 > tallest) tallest = int'(side_expected[k][26:19]) + 1;
        if (side_expected[k][26:19] != 0 && int'(side_expected[k][18:11]) + 1 > widest) widest = int'(side_expected[k][18:11]) + 1;
      end

      // after the first case each picture starts by count alone, with tuser low
      mod_count = 0;
      if (n > 0) add_mod(0, 137'd1 << 129);
      run_case();
    end
    mod_count = 0;
    if (tallest < 2) fail("no case of two or more macroblock rows");
    if (widest < 20) fail($sformatf("lower rows reach only %0d columns, 20 needed for neighbour columns above 15", widest));
  endtask

  task automatic test_fullwidth();
    load_case("full_width");
    clamp_picture = 1'b1;
    run_case();
    clamp_picture = 1'b0;
    check_mb_count();
  endtask

  // the commit of a plane-macroblock ends at most this many cycles after its compare
  localparam int COMMIT_CYCLES = 306;
  localparam int PAUSE_LONGEST = 700;
  localparam string CABAC_KNIFE_CASES [3] = '{"knife_edge", "mpm16", "knife_reset"};

  // each CABAC picture alone, with every macroblock from the third on held back until the one before it has left
  // and then for longer than a commit, so that the macroblock before is committed when this one is costed
  task automatic test_stalls();
    int pictures, pauses, shortest;
    pictures = 0;
    pauses = 0;
    shortest = PAUSE_LONGEST;
    coef_mode = READY_RANDOM;
    side_mode = READY_RANDOM;
    gap_percent = 5;
    gap_longest = 40;
    foreach (CABAC_KNIFE_CASES[n]) begin
      int earlier;
      earlier = pictures;
      load_case(CABAC_KNIFE_CASES[n]);
      for (int p = 0; p < picture_count; p++) begin
        int first, last;
        first = picture_first_mb[p];
        last = p + 1 < picture_count ? picture_first_mb[p + 1] : case_mbs;
        if (!side_expected[6 * first][28]) continue;
        if (last - first < 3) fail($sformatf("CABAC picture %0d of case %s has no third macroblock", p, case_name));
        pictures++;
        expect_picture(p);
        send_beats(96 * first, 96 * first + 96);

        // the second macroblock after a random pause, which may end anywhere in the first one's commit
        repeat (random_below(PAUSE_LONGEST)) @(posedge clk);
        send_beats(96 * first + 96, 96 * first + 192);

        for (int m = first + 2; m < last; m++) begin
          longint settled;
          int pause;
          while (side_seen < 6 * m) @(posedge clk);
          settled = side_taken_cycle;
          repeat (COMMIT_CYCLES + 14 + random_below(PAUSE_LONGEST - COMMIT_CYCLES - 14)) @(posedge clk);
          send_beats(96 * m, 96 * m + 96);
          pause = int'(mb_start_cycle - settled);
          pauses++;
          if (pause < shortest) shortest = pause;
          if (pause <= COMMIT_CYCLES) begin
            fail($sformatf("macroblock %0d of case %s taken %0d cycles after the last side beat before it", m, case_name, pause));
          end
        end
        wait_outputs();
      end
      if (pictures == earlier) fail($sformatf("case %s has no CABAC picture", case_name));
    end
    gap_percent = 0;
    coef_mode = READY_HIGH;
    side_mode = READY_HIGH;
    $display("stalls: %0d CABAC pictures, %0d macroblocks held back, the shortest for %0d cycles", pictures, pauses, shortest);
  endtask

  // QP written as 0 is used as 1 in every transform-coded header, while lossless headers carry 0
  task automatic test_qp_zero();
    int written, lossless, transform, headers;
    load_case("qp_zero");
    written = 0;
    for (int i = 0; i < write_count; i++) begin
      if (reg_writes[i][43:32] == REG_QP && reg_writes[i][31:0] == 32'h0) written++;
    end
    lossless = 0;
    transform = 0;
    for (int k = 0; k < side_count; k += 2) begin
      if (side_expected[k][6]) lossless++;
      else transform++;
    end
    $display("qp_zero: QP written as 0 for %0d pictures, %0d lossless and %0d transform plane-macroblocks", written,
             lossless, transform);
    if (written < 2 || lossless == 0 || transform == 0) fail("qp_zero lacks pictures at QP 0 with both options chosen");

    // the last picture repeats the first at QP 1
    for (int k = 0; k < 6 * picture_first_mb[1]; k++) begin
      if (side_expected[k] !== side_expected[6 * picture_first_mb[2] + k]) fail($sformatf("qp_zero side beat %0d differs at QP 1", k));
    end
    for (int k = 0; k < 48 * picture_first_mb[1]; k++) begin
      if (coef_expected[k] !== coef_expected[48 * picture_first_mb[2] + k]) fail($sformatf("qp_zero coefficient beat %0d differs at QP 1", k));
    end

    headers = transform_headers;
    coef_mode = READY_RANDOM;
    side_mode = READY_RANDOM;
    run_case();
    coef_mode = READY_HIGH;
    side_mode = READY_HIGH;
    if (transform_headers - headers != transform) begin
      fail($sformatf("%0d transform-coded headers checked, %0d expected", transform_headers - headers, transform));
    end
  endtask

  // the lossless option's mb_qp_delta is -QP' taken into -32 to 31 modulo 64, so above QP' 32 it costs less than -QP',
  // and the targets of meco_wrap at QP' 33, 40 and 63 take the lossless option by the least margin, which a cost of
  // -QP' reverses; its pictures at QP' 32 are decided either way
  task automatic test_meco_wrap();
    int wrapped [2];
    int kept;
    load_case("meco_wrap");
    wrapped[0] = 0;
    wrapped[1] = 0;
    kept = 0;
    for (int p = 0; p < picture_count; p++) begin
      int qp, last;
      qp = -1;
      for (int i = 0; i < write_count; i++) begin
        if (int'(reg_writes[i][63:48]) == p && reg_writes[i][43:32] == REG_QP) qp = int'(reg_writes[i][5:0]);
      end
      last = p + 1 < picture_count ? picture_first_mb[p + 1] : case_mbs;
      for (int k = 6 * picture_first_mb[p]; k < 6 * last; k += 2) begin
        if (qp > 32 && side_expected[k][6]) wrapped[side_expected[k][28]]++;
        if (qp >= 0 && qp <= 32) kept++;
      end
    end
    $display("meco_wrap: %0d CAVLC and %0d CABAC lossless plane-macroblocks above QP' 32, %0d plane-macroblocks at QP' 32 or less",
             wrapped[0], wrapped[1], kept);
    if (wrapped[0] == 0 || wrapped[1] == 0 || kept == 0) begin
      fail("meco_wrap lacks lossless plane-macroblocks above QP' 32 in an entropy mode, or pictures at QP' 32 or less");
    end
    coef_mode = READY_RANDOM;
    side_mode = READY_RANDOM;
    run_case();
    coef_mode = READY_HIGH;
    side_mode = READY_HIGH;
  endtask

  // side_at must be odd, so the side stream stops between the two beats of a plane-macroblock
  task automatic stall_each_stream(input int coef_at, input int side_at);
    int earlier;

    // coefficient stream stalled on its own
    if (coef_seen > coef_at) fail($sformatf("%s: coefficient beat %0d already taken before its stall", case_name, coef_at));
    while (coef_seen < coef_at) @(posedge clk);
    coef_mode = READY_LOW;
    earlier = side_seen;
    repeat (2000) @(posedge clk);
    $display("%s: coef_ready low from coefficient beat %0d, side beats %0d to %0d taken meanwhile", case_name, coef_seen,
             earlier, side_seen - 1);
    if (side_seen - earlier < 2 && side_limit - earlier >= 2) fail("side stream did not flow while coef_ready was low");
    if (sender_busy && tready_low_streak < 200) fail("input still taken after 2000 cycles of coef_ready low");
    coef_mode = READY_HIGH;

    // side stream stalled on its own
    if (side_seen > side_at) fail($sformatf("%s: side beat %0d already taken before its stall", case_name, side_at));
    while (side_seen < side_at) @(posedge clk);
    side_mode = READY_LOW;
    earlier = coef_seen;
    repeat (2000) @(posedge clk);
    $display("%s: side_ready low from side beat %0d, coefficient beats %0d to %0d taken meanwhile", case_name, side_seen,
             earlier, coef_seen - 1);
    if (coef_seen - earlier < 16 && coef_limit - earlier >= 16) fail("coefficient stream did not flow while side_ready was low");
    side_mode = READY_HIGH;
  endtask

  task automatic test_backpressure();
    load_case("edges");
    expect_case();
    start_sender(0, input_count);
    stall_each_stream(5, 13);
    coef_mode = READY_RANDOM;
    side_mode = READY_RANDOM;
    wait_sender();
    wait_outputs();

    // random readiness on both streams with input gaps
    load_case("texture4x4");
    gap_percent = 20;
    run_case();

    // two macroblocks can share a coefficient slot, whose parts are taken and given back per plane, so the stalls
    // fall in mid-picture on a mix of 8x8 and 16x16 planes: beat 5 of plane-macroblock 25, then the header of 35
    load_case("rate_mixed");
    coef_mode = READY_HIGH;
    side_mode = READY_HIGH;
    gap_percent = 0;
    expect_case();
    start_sender(0, input_count);
    stall_each_stream(16 * 25 + 5, 2 * 35 + 1);
    coef_mode = READY_RANDOM;
    side_mode = READY_RANDOM;
    gap_percent = 20;
    wait_sender();
    wait_outputs();
    gap_percent = 0;
    coef_mode = READY_HIGH;
    side_mode = READY_HIGH;
  endtask

  task automatic test_gaps();
    load_case("noise");
    gap_percent = 40;
    gap_longest = 24;
    run_case();
    load_case("directions");
    run_case();
    gap_percent = 0;
  endtask

  task automatic test_resets();
    load_case("dense");

    // register reset mid-picture, with requests offered while it is low
    expect_case();
    start_sender(0, input_count);
    while (pictures_out < 1) @(posedge clk);
    axil_lock();
    @(negedge clk);
    axil_rst_n = 1'b0;
    repeat (5) @(posedge axil_clk);
    @(negedge clk);
    s_axil_awaddr = REG_QP;
    s_axil_wdata = 32'h3F;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = REG_ID;
    s_axil_arvalid = 1'b1;
    repeat (5) @(posedge axil_clk);
    if (s_axis_tready) fail("s_axis_tready high while CTRL.ENABLE is at its reset value");
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    for (int r = 0; r < 7; r++) reg_model[r] = RW_DEFAULT[r];

    // a write and a read offered in the first cycle after the release, which is at the start of an axil_clk cycle
    @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;
    begin
      logic [31:0] read_data;
      logic [1:0] write_response, read_response;
      fork
        write_raw(REG_CTRL, 32'h1, 4'hF, write_response);
        read_raw(REG_QP, read_data, read_response);
      join
      if (write_accept_cycle - axil_release_cycle > 5 || read_accept_cycle - axil_release_cycle > 5) begin
        fail($sformatf("requests after the register reset taken after %0d and %0d cycles",
                       write_accept_cycle - axil_release_cycle, read_accept_cycle - axil_release_cycle));
      end
      if (write_response != OKAY || read_response != OKAY || read_data != 32'h28) begin
        fail($sformatf("requests after the register reset: write %b, read %b of QP %h", write_response,
                       read_response, read_data));
      end
      model_write(REG_CTRL, 32'h1, 4'hF);
    end
    axil_unlock();
    check_model();
    check_reg(REG_ID, 32'h494D_0100);
    begin
      logic [31:0] status;
      read_reg(REG_STATUS, status);
      if (status[0] || status[31:2] != 0) fail($sformatf("STATUS %h after the register reset", status));
    end

    // the picture in flight finishes with its own settings
    wait_sender();
    wait_outputs();

    // core reset mid-picture, then input from mid-macroblock that must be discarded
    expect_case();
    start_sender(0, input_count);
    while (coef_seen < 20) @(posedge clk);
    stop_sender();

    // the registers answer and keep their values while the core is in reset
    @(negedge clk);
    rst_n = 1'b0;
    check_reg(REG_ID, 32'h494D_0100);
    check_model();
    @(negedge clk);
    rst_n = 1'b1;
    expect_case();
    await_tready = 1'b1;
    hooks_on = 1'b0;
    start_sender(150, input_count < 250 ? input_count : 250, 1'b1);
    wait_sender();
    repeat (300) @(posedge clk);
    wait_idle();
    if (coef_seen != 0 || side_seen != 0) fail("output after discarded input");
    check_model();
    check_reg(REG_MB_COUNT, 32'h0);

    // the whole picture again from its first beat
    start_sender(0, input_count);
    wait_sender();
    wait_outputs();
    check_mb_count();

    // core reset while the coefficient stream is stalled, and a picture offered in the first cycle after it
    coef_mode = READY_LOW;
    expect_case();
    start_sender(0, input_count);
    begin
      int high;
      high = 0;
      while (high < 20) begin
        @(posedge clk);
        high = coef_valid ? high + 1 : 0;
      end
    end
    stop_sender();
    pulse_core_reset(12);
    coef_mode = READY_HIGH;
    expect_case();
    await_tready = 1'b1;
    start_sender(0, input_count, 1'b1);
    wait_sender();
    wait_outputs();
    check_mb_count();
    hooks_on = 1'b1;

    // core reset after the header of plane-macroblock 1 and 7 of its coefficient beats, with the next side beat
    // waiting, so that the receiver kept through the reset must find the new picture by the first flags
    load_case("edges");
    coef_mode = READY_COUNT;
    side_mode = READY_COUNT;
    coef_stop = 16 + 7;
    side_stop = 3;
    expect_case();
    start_sender(0, input_count);
    while (coef_seen < coef_stop || side_seen < side_stop) @(posedge clk);
    repeat (100) @(posedge clk);
    if (!coef_valid || !side_valid || !sender_busy) begin
      fail($sformatf("cut not made mid-traffic: coef_valid %b, side_valid %b, input busy %b", coef_valid, side_valid,
                     sender_busy));
    end
    stop_sender();
    pulse_core_reset(12);
    if (coef_phase != 7 || side_phase != 1) fail($sformatf("receiver at beats %0d and %0d after the reset", coef_phase, side_phase));
    begin
      int headers, discarded;
      headers = header_for_mode;
      discarded = coef_discarded;
      coef_mode = READY_HIGH;
      side_mode = READY_HIGH;
      expect_case();
      await_tready = 1'b1;
      start_sender(0, input_count, 1'b1);
      wait_sender();
      wait_outputs();
      check_mb_count();
      if (header_for_mode != headers + 1 || coef_discarded != discarded + 1) begin
        fail($sformatf("%0d headers arrived where a mode beat was due and %0d cut plane-macroblocks were discarded, 1 of each expected",
                       header_for_mode - headers, coef_discarded - discarded));
      end
    end

    // core resets at points spread over the commits of the first macroblock, each followed by the whole picture,
    // whose target is costed from the contexts that the first commit after the reset leaves
    load_case("knife_reset");
    for (int offset = 0; offset < 300; offset += 25) begin
      expect_case();
      start_sender(0, input_count);
      while (coef_seen < 16) @(posedge clk);
      repeat (offset) @(posedge clk);
      stop_sender();
      pulse_core_reset(12);
      expect_case();
      await_tready = 1'b1;
      start_sender(0, input_count, 1'b1);
      wait_sender();
      wait_outputs();
    end

    test_short_core_resets();
    test_reset_at_beat_94();
    test_short_register_resets();
    test_pending_register_resets();
  endtask

  // waits for the expected beats for at most limit cycles, and returns whether they all came
  task automatic wait_outputs_within(input int limit, output logic complete);
    for (int k = 0; k < limit && (coef_seen < coef_limit || side_seen < side_limit); k++) @(posedge clk);
    complete = coef_seen >= coef_limit && side_seen >= side_limit;
    if (complete) begin
      wait_idle();
    end else begin
      $display("  only %0d of %0d coefficient and %0d of %0d side beats after %0d cycles", coef_seen, coef_limit,
               side_seen, side_limit, limit);
      stop_sender();
      pulse_core_reset(12);
      expect_nothing();
      repeat (20) @(posedge clk);
    end
  endtask

  // starts a reset of low_cycles at the next falling edge and returns at the falling edge of the release
  task automatic core_pulse(input int low_cycles);
    core_window_ready = 0;
    core_window_valid = 0;
    coef_stale = 0;
    side_stale = 0;
    core_window_armed = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  localparam int PULSE_WAIT = 3000;

  // core resets shorter than the reset pipeline, on an idle engine and across output traffic
  task automatic test_short_core_resets();
    int misses;
    logic complete;
    load_case("reset_pulse");
    hooks_on = 1'b0;
    apply_picture(0);
    wait_idle();

    // input side: beat 0 on offer from the first or second cycle after the release
    misses = 0;
    for (int low = 1; low <= 4; low++) begin
      for (int delay = 0; delay < 2; delay++) begin
        expect_case();
        if (!s_axis_tready) fail($sformatf("s_axis_tready low before a core reset of %0d cycles on an idle engine", low));
        core_pulse(low);
        repeat (delay) @(negedge clk);
        start_sender(0, input_count, 1'b1);
        wait_outputs_within(PULSE_WAIT, complete);
        $display("core reset of %0d cycles, beat 0 offered in cycle %0d after it: tready high in %0d cycles of the reset, picture %s",
                 low, delay + 1, core_window_ready, complete ? "coded" : "lost");
        if (core_window_ready > 0 || core_window_valid > 0 || !complete) misses++;
      end
    end
    if (misses > 0) fail($sformatf("%0d of 8 short core resets on an idle engine took input too early or lost the picture", misses));

    // output side: coefficient beat 5 and the mode beat of plane-macroblock 0 on offer with both readies low
    misses = 0;
    for (int low = 1; low <= 3; low++) begin
      int high;
      coef_mode = READY_COUNT;
      side_mode = READY_COUNT;
      coef_stop = 5;
      side_stop = 1;
      expect_case();
      start_sender(0, input_count);
      high = 0;
      for (int k = 0; k < PULSE_WAIT && high < 20; k++) begin
        @(posedge clk);
        high = coef_valid && side_valid && coef_seen == coef_stop && side_seen == side_stop ? high + 1 : 0;
      end
      wait_sender();
      if (high < 20) begin
        fail($sformatf("beat %0d and side beat %0d not on offer for a core reset", coef_stop, side_stop));
        break;
      end
      core_pulse(low);
      coef_mode = READY_HIGH;
      side_mode = READY_HIGH;
      repeat (50) @(posedge clk);
      $display("core reset of %0d cycles in plane-macroblock 0: coef_valid or side_valid high in %0d cycles of the reset, %0d coefficient and %0d side beats taken after it before a first beat",
               low, core_window_valid, coef_stale, side_stale);
      if (core_window_valid > 0 || coef_stale > 0 || side_stale > 0) misses++;

      // the whole picture again
      expect_case();
      start_sender(0, input_count);
      wait_outputs_within(PULSE_WAIT, complete);
      if (!complete) misses++;
    end
    coef_mode = READY_HIGH;
    side_mode = READY_HIGH;
    if (misses > 0) fail($sformatf("%0d misses in 3 short core resets across output traffic", misses));
    hooks_on = 1'b1;
  endtask

  // a one-cycle core reset as beat 94 is taken, then a clean beat: the cut macroblock must not reach beat 95
  task automatic test_reset_at_beat_94();
    logic taken;
    load_case("reset_pulse");
    hooks_on = 1'b0;
    apply_picture(0);
    write_reg(REG_STATUS, 32'h1);
    read_format_error(1'b0, "before the reset at beat 94");
    expect_nothing();
    send_beats(0, 94);
    s_axis_tdata = input_beats[94][127:0];
    s_axis_tlast = input_beats[94][128];
    s_axis_tuser = input_beats[94][129];
    s_axis_tvalid = 1'b1;
    rst_n = 1'b0;
    @(posedge clk);
    taken = s_axis_tready;
    @(negedge clk);
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    if (!taken) begin
      fail("beat 94 not taken in the cycle of the core reset");
    end else begin
      send_beats(1, 2, 1'b1);
      read_format_error(1'b0, "after a clean beat that followed a core reset in the cycle of beat 94");
    end
    write_reg(REG_STATUS, 32'h1);
    pulse_core_reset(12);
    repeat (20) @(posedge clk);
    hooks_on = 1'b1;
  endtask

  // register resets of 1 to 4 cycles, with a write and a read offered in the first cycle after the release
  task automatic test_short_register_resets();
    int misses;
    misses = 0;
    for (int low = 1; low <= 4; low++) begin
      logic [31:0] lambda, read_data;
      logic [1:0] write_response, read_response;
      int writes, reads, write_answers, read_answers;
      write_reg(REG_QP, 32'h15);
      write_reg(REG_LAMBDA, 32'h77);
      lambda = 32'h120 + 32'(low);
      writes = 0;
      reads = 0;
      write_answers = 0;
      read_answers = 0;
      read_data = '0;
      axil_lock();
      axil_window_active = 0;
      axil_window_armed = 1'b1;
      @(posedge axil_clk);
      @(negedge clk);
      axil_rst_n = 1'b0;
      repeat (low) @(posedge axil_clk);
      @(negedge clk);
      axil_rst_n = 1'b1;
      foreach (reg_model[r]) reg_model[r] = RW_DEFAULT[r];
      s_axil_awaddr = REG_LAMBDA;
      s_axil_wdata = lambda;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_araddr = REG_QP;
      s_axil_arvalid = 1'b1;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      for (int k = 0; k < 40; k++) begin
        @(posedge axil_clk);
        if (s_axil_awvalid && s_axil_awready) writes++;
        if (s_axil_arvalid && s_axil_arready) reads++;
        if (s_axil_bvalid) begin
          write_answers++;
          write_response = s_axil_bresp;
        end
        if (s_axil_rvalid) begin
          read_answers++;
          read_response = s_axil_rresp;
          read_data = s_axil_rdata;
        end
        @(negedge clk);
        if (writes > 0) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        if (reads > 0) s_axil_arvalid = 1'b0;
      end
      @(negedge clk);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      axil_unlock();
      $display("register reset of %0d cycles: port active in %0d cycles of it, write accepted %0d and answered %0d times, read accepted %0d and answered %0d times with %h",
               low, axil_window_active, writes, write_answers, reads, read_answers, read_data);
      if (axil_window_active > 0 || writes != 1 || reads != 1 || write_answers != 1 || read_answers != 1 ||
          write_response != OKAY || read_response != OKAY || read_data != RW_DEFAULT[2]) begin
        misses++;
      end else begin
        model_write(REG_LAMBDA, lambda, 4'hF);
        check_model();
      end

      // a register reset long enough for every design, so the next pulse starts clean
      axil_lock();
      @(negedge clk);
      axil_rst_n = 1'b0;
      repeat (8) @(posedge axil_clk);
      @(negedge clk);
      axil_rst_n = 1'b1;
      repeat (8) @(posedge axil_clk);
      axil_unlock();
      foreach (reg_model[r]) reg_model[r] = RW_DEFAULT[r];
      check_model();
    end
    if (misses > 0) fail($sformatf("%0d of 4 short register resets took a request too early or lost or repeated its answer", misses));
    restore_defaults();
  endtask

  // register resets of 1 and 2 cycles that fall while a response is held by its ready, or together with a write and a
  // read whose readies would rise at the edge that first samples the reset low
  localparam string PENDING_CASES [3] = '{"a write response pending", "a read response pending",
                                          "a write and a read on offer"};

  task automatic test_pending_register_resets();
    int misses;
    misses = 0;
    foreach (PENDING_CASES[kind]) begin
      for (int low = 1; low <= 2; low++) begin
        logic [31:0] lambda, read_data;
        logic [1:0] write_response, read_response;
        int writes, reads, write_answers, read_answers;
        write_reg(REG_QP, 32'h15);
        write_reg(REG_LAMBDA, 32'h77);
        lambda = 32'h140 + 32'(4 * kind + low);
        writes = 0;
        reads = 0;
        write_answers = 0;
        read_answers = 0;
        read_data = '0;
        write_response = '1;
        read_response = '1;
        axil_lock();

        // the response stays on offer for a few cycles before the reset
        if (kind == 0) begin
          @(negedge clk);
          s_axil_awaddr = REG_LAMBDA;
          s_axil_wdata = 32'h99;
          s_axil_wstrb = 4'hF;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid = 1'b1;
          do @(posedge axil_clk); while (!(s_axil_awready && s_axil_wready));
          @(negedge clk);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          do @(posedge axil_clk); while (!s_axil_bvalid);
          repeat (2) @(posedge axil_clk);
        end else if (kind == 1) begin
          @(negedge clk);
          s_axil_araddr = REG_QP;
          s_axil_arvalid = 1'b1;
          do @(posedge axil_clk); while (!s_axil_arready);
          @(negedge clk);
          s_axil_arvalid = 1'b0;
          do @(posedge axil_clk); while (!s_axil_rvalid);
          repeat (2) @(posedge axil_clk);
        end else begin
          @(posedge axil_clk);
        end

        axil_window_active = 0;
        axil_window_transfers = 0;
        axil_window_armed = 1'b1;
        @(negedge clk);
        axil_rst_n = 1'b0;
        if (kind == 2) begin
          s_axil_awaddr = REG_LAMBDA;
          s_axil_wdata = lambda;
          s_axil_wstrb = 4'hF;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid = 1'b1;
          s_axil_araddr = REG_QP;
          s_axil_arvalid = 1'b1;
        end
        repeat (low) @(posedge axil_clk);

        // requests offered from the first cycle after the release, those on offer during the reset kept
        @(negedge clk);
        axil_rst_n = 1'b1;
        foreach (reg_model[r]) reg_model[r] = RW_DEFAULT[r];
        s_axil_awaddr = REG_LAMBDA;
        s_axil_wdata = lambda;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_araddr = REG_QP;
        s_axil_arvalid = 1'b1;
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        for (int k = 0; k < 40; k++) begin
          @(posedge axil_clk);
          if (s_axil_awvalid && s_axil_awready) writes++;
          if (s_axil_arvalid && s_axil_arready) reads++;
          if (s_axil_bvalid) begin
            write_answers++;
            write_response = s_axil_bresp;
          end
          if (s_axil_rvalid) begin
            read_answers++;
            read_response = s_axil_rresp;
            read_data = s_axil_rdata;
          end
          @(negedge clk);
          if (writes > 0) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
          end
          if (reads > 0) s_axil_arvalid = 1'b0;
        end
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        axil_unlock();
        $display("register reset of %0d cycles with %s: port active in %0d cycles and %0d transfers in the window, write accepted %0d and answered %0d times, read accepted %0d and answered %0d times with %h",
                 low, PENDING_CASES[kind], axil_window_active, axil_window_transfers, writes, write_answers, reads,
                 read_answers, read_data);
        if (axil_window_active > 0 || axil_window_transfers > 0 || writes != 1 || reads != 1 || write_answers != 1 ||
            read_answers != 1 || write_response != OKAY || read_response != OKAY || read_data != RW_DEFAULT[2]) begin
          misses++;
        end else begin
          model_write(REG_LAMBDA, lambda, 4'hF);
          check_model();
        end

        // a register reset long enough for every design, so the next pulse starts clean
        axil_lock();
        @(negedge clk);
        axil_rst_n = 1'b0;
        repeat (8) @(posedge axil_clk);
        @(negedge clk);
        axil_rst_n = 1'b1;
        repeat (8) @(posedge axil_clk);
        axil_unlock();
        foreach (reg_model[r]) reg_model[r] = RW_DEFAULT[r];
        check_model();
      end
    end
    if (misses > 0) fail($sformatf("%0d of 6 short register resets with a request in flight let the port act too early or lost or repeated an answer", misses));
    restore_defaults();
  endtask

  task automatic test_register_map();
    // reset values
    check_reg(REG_ID, 32'h494D_0100);
    check_reg(REG_STATUS, 32'h0);
    check_reg(REG_MB_COUNT, 32'h0);
    check_model();
    for (int address = 'h40; address <= 'h7C; address += 4) check_reg(12'(address), 32'h0);
    foreach (UNMAPPED[i]) check_reg(UNMAPPED[i], 32'h0, SLVERR);

    // read and write, unused bits read as zero
    for (int r = 0; r < 7; r++) begin
      foreach (PATTERNS[p]) begin
        write_reg(RW_ADDRESS[r], PATTERNS[p]);
        check_reg(RW_ADDRESS[r], PATTERNS[p] & RW_MASK[r]);
      end
    end
    restore_defaults();

    // byte strobes
    write_reg(REG_TH1, 32'h1122_3344);
    check_reg(REG_TH1, 32'h0022_3344);
    write_reg(REG_TH1, 32'hAABB_CCDD, 4'b0010);
    check_reg(REG_TH1, 32'h0022_CC44);
    write_reg(REG_TH1, 32'hAABB_CCDD, 4'b0101);
    check_reg(REG_TH1, 32'h00BB_CCDD);
    write_reg(REG_TH1, 32'h0, 4'b1000);
    write_reg(REG_TH1, 32'h0, 4'b0000);
    check_reg(REG_TH1, 32'h00BB_CCDD);
    write_reg(REG_PICTURE, 32'h1234_5678, 4'b0100);
    check_reg(REG_PICTURE, 32'h0034_00F0);
    write_reg(REG_LAMBDA, 32'h1234_5678, 4'b0001);
    check_reg(REG_LAMBDA, 32'h0000_0178);
    write_reg(REG_LAMBDA_MODE, 32'h1234_5678, 4'b0010);
    check_reg(REG_LAMBDA_MODE, 32'h0000_5640);
    write_reg(REG_CTRL, 32'h6, 4'b0000);
    check_reg(REG_CTRL, 32'h1);

    // read-only and reserved registers ignore writes
    write_reg(REG_ID, 32'h0);
    check_reg(REG_ID, 32'h494D_0100);
    write_reg(REG_MB_COUNT, 32'hFFFF_FFFF);
    check_reg(REG_MB_COUNT, 32'h0);
    write_reg(REG_STATUS, 32'hFFFF_FFFE);
    check_reg(REG_STATUS, 32'h0);
    write_reg(12'h040, 32'hFFFF_FFFF);
    write_reg(12'h07C, 32'hFFFF_FFFF);
    check_reg(12'h040, 32'h0);
    check_reg(12'h07C, 32'h0);

    // unmapped addresses answer SLVERR and alias nothing
    foreach (UNMAPPED[i]) write_reg(UNMAPPED[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_model();
    check_reg(REG_MB_COUNT, 32'h0);
    restore_defaults();
  endtask

  task automatic test_one_at_a_time();
    int stage;
    logic [1:0] response;
    logic [31:0] data;

    // a second write waits until the first response is taken
    axil_lock();
    @(negedge clk);
    s_axil_awaddr = REG_QP;
    s_axil_wdata = 32'h11;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do @(posedge axil_clk); while (!s_axil_awready);
    @(negedge clk);
    s_axil_wdata = 32'h22;
    repeat (8) begin
      @(posedge axil_clk);
      if (s_axil_awready) fail("second write accepted while the first response was pending");
    end
    if (!s_axil_bvalid) fail("no write response after 8 cycles");
    @(negedge clk);
    s_axil_bready = 1'b1;
    stage = 0;
    while (stage < 3) begin
      @(posedge axil_clk);
      if (stage == 0 && s_axil_bvalid) stage = 1;
      if (stage == 1 && s_axil_awready) begin
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        stage = 2;
      end else if (stage == 2 && s_axil_bvalid) begin
        response = s_axil_bresp;
        stage = 3;
      end
    end
    @(negedge clk);
    s_axil_bready = 1'b0;
    axil_unlock();
    if (response != OKAY) fail("second write not answered OKAY");
    model_write(REG_QP, 32'h22, 4'hF);
    check_reg(REG_QP, 32'h22);

    // a second read waits until the first response is taken
    axil_lock();
    @(negedge clk);
    s_axil_araddr = REG_QP;
    s_axil_arvalid = 1'b1;
    do @(posedge axil_clk); while (!s_axil_arready);
    @(negedge clk);
    s_axil_araddr = REG_ID;
    repeat (8) begin
      @(posedge axil_clk);
      if (s_axil_arready) fail("second read accepted while the first response was pending");
    end
    if (!s_axil_rvalid || s_axil_rdata != 32'h22) fail("first read response missing or wrong");
    @(negedge clk);
    s_axil_rready = 1'b1;
    stage = 0;
    while (stage < 3) begin
      @(posedge axil_clk);
      if (stage == 0 && s_axil_rvalid) stage = 1;
      if (stage == 1 && s_axil_arready) begin
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        stage = 2;
      end else if (stage == 2 && s_axil_rvalid) begin
        data = s_axil_rdata;
        stage = 3;
      end
    end
    @(negedge clk);
    s_axil_rready = 1'b0;
    axil_unlock();
    if (data != 32'h494D_0100) fail($sformatf("second read gave %h", data));
    restore_defaults();
  endtask

  // a read accepted in the same cycle as a write of the same register returns the old value
  task automatic test_same_cycle();
    int offsets [7] = '{0, 1, -1, 2, -2, 3, -3};
    int same;
    same = 0;
    foreach (offsets[i]) begin
      logic [31:0] old_value, new_value, data, expected;
      logic [1:0] write_response, read_response;
      read_reg(REG_LAMBDA, old_value);
      new_value = (old_value ^ 32'h5A5A) & 32'hFFFF;
      axil_lock();
      @(posedge axil_clk);
      fork
        begin
          repeat (offsets[i] < 0 ? -offsets[i] : 0) @(posedge axil_clk);
          write_raw(REG_LAMBDA, new_value, 4'hF, write_response);
        end
        begin
          repeat (offsets[i] > 0 ? offsets[i] : 0) @(posedge axil_clk);
          read_raw(REG_LAMBDA, data, read_response);
        end
      join
      axil_unlock();
      model_write(REG_LAMBDA, new_value, 4'hF);
      if (read_accept_cycle == write_accept_cycle) same++;
      expected = read_accept_cycle <= write_accept_cycle ? old_value : new_value;
      if (data != expected || write_response != OKAY || read_response != OKAY) begin
        fail($sformatf("read of LAMBDA %0d cycles from its write gave %h, expected %h",
                       read_accept_cycle - write_accept_cycle, data, expected));
      end
    end
    if (same == 0) fail("no read and write of one register were accepted in the same cycle");
    restore_defaults();
  endtask

  task automatic read_format_error(input logic expected, input string where);
    logic [31:0] status;
    repeat (16) @(posedge clk);
    read_reg(REG_STATUS, status);
    if (status[0] != expected) fail($sformatf("STATUS.FORMAT_ERROR %b %s", status[0], where));
  endtask

  task automatic test_regs();
    int second;
    logic [31:0] status;
    logic [31:0] settings [7];

    test_register_map();
    test_one_at_a_time();
    test_same_cycle();

    load_case("two_pictures");
    if (picture_count < 2 || input_count - picture_first_beat[1] < 192) begin
      fail("two_pictures needs a second picture of two or more macroblocks");
      return;
    end
    second = picture_first_beat[1];
    expect_case();
    hooks_on = 1'b0;
    apply_picture(0);
    read_format_error(1'b0, "before any input");

    // bad upper bits in a lane: the sample keeps its low bits
    mod_count = 0;
    add_mod(10, 137'h3F << (16 * 3 + 10));
    send_beats(0, 50);
    read_format_error(1'b1, "after a lane with upper bits set");
    write_reg(REG_STATUS, 32'hFFFF_FFFE);
    read_format_error(1'b1, "after writing 0 to it");
    write_reg(REG_STATUS, 32'h1);
    read_format_error(1'b0, "after writing 1 to it");

    // CTRL.ENABLE acts at once
    write_reg(REG_CTRL, ctrl_written & ~32'h1);
    begin
      int earlier;
      earlier = beats_sent;
      start_sender(50, second);
      for (int k = 0; k < 300; k++) begin
        @(posedge clk);
        if (s_axis_tready && k >= 4) begin
          fail("s_axis_tready high with CTRL.ENABLE low");
          break;
        end
      end
      if (beats_sent > earlier + 4) fail("input taken with CTRL.ENABLE low");
    end
    write_reg(REG_CTRL, ctrl_written);

    // settings written during picture 0 wait for picture 1
    while (pictures_out < 1) @(posedge clk);
    read_reg(REG_STATUS, status);
    if (!status[1]) fail("STATUS.BUSY low during a picture");
    settings = reg_model;
    write_reg(REG_PICTURE, 32'h0001_0001);
    write_reg(REG_QP, reg_model[2] ^ 32'h2A);
    write_reg(REG_TH1, 32'h1);
    write_reg(REG_TH2, 32'hFF_FFFF);
    write_reg(REG_LAMBDA, 32'hFFFF);
    write_reg(REG_LAMBDA_MODE, 32'h0);
    write_reg(REG_CTRL, ctrl_written ^ 32'h6);
    check_model();
    wait_sender();
    for (int r = 0; r < 7; r++) write_reg(RW_ADDRESS[r], settings[r]);
    apply_picture(1);

    // tlast off beat 95 sets FORMAT_ERROR, tuser off beat 0 is ignored
    add_mod(second + 95, 137'd1 << 128);
    add_mod(second + 96 + 7, 137'd1 << 129);
    add_mod(second + 96 + 40, 137'd1 << 128);
    send_beats(second, second + 96);
    read_format_error(1'b1, "after tlast low on beat 95");
    write_reg(REG_STATUS, 32'h1);
    read_format_error(1'b0, "after writing 1 to it");
    send_beats(second + 96, second + 96 + 20);
    read_format_error(1'b0, "after tuser on beat 7");
    send_beats(second + 96 + 20, second + 96 + 41);
    read_format_error(1'b1, "after tlast high on beat 40");
    write_reg(REG_STATUS, 32'h1);
    send_beats(second + 96 + 41, input_count);
    wait_outputs();
    mod_count = 0;
    hooks_on = 1'b1;
    check_mb_count();
    check_reg(REG_STATUS, 32'h0);
  endtask

  // sequence
  initial begin
    string cases_given;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("cases=%s", cases_given) && cases_given.len() > 0) begin
      cases_folder = cases_given.getc(cases_given.len() - 1) == "/" ? cases_given : {cases_given, "/"};
    end
    $display("cases from %s", cases_folder);
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) random_state = 32'h1;

    // both resets from time zero, judged once they have had time to act
    repeat (16) @(posedge clk);
    judge_core = 1'b1;
    judge_axil = 1'b1;
    repeat (8) @(posedge clk);
    @(posedge axil_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    expect_nothing();

    // a run of N macroblocks takes about 400 N cycles, and each limit leaves room over its run's length
    case (test_name)
      "fullwidth", "alternating": watchdog_cycles = 500_000;
      "resets": watchdog_cycles = 200_000;
      "rows", "gaps": watchdog_cycles = 100_000;
      "workload": watchdog_cycles = 2_000_000;
      "backpressure": watchdog_cycles = 60_000;
      "stalls": watchdog_cycles = 600_000;
      "meco_wrap": watchdog_cycles = 80_000;
      default: watchdog_cycles = 40_000;
    endcase

    case (test_name)
      "workload": test_workload();
      "boundary": test_boundary();
      "alternating": test_alternating();
      "rows": test_rows();
      "fullwidth": test_fullwidth();
      "backpressure": test_backpressure();
      "gaps": test_gaps();
      "resets": test_resets();
      "regs": test_regs();
      "stalls": test_stalls();
      "qp_zero": test_qp_zero();
      "meco_wrap": test_meco_wrap();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
