module dvina_imd_tb;

  localparam int MAX_INPUT = 32768;
  localparam int MAX_COEF = 16384;
  localparam int MAX_SIDE = 2048;
  localparam int MAX_WRITES = 256;

  // clk at 1 ns, axil_clk rising on every other clk rising edge
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [255:0] coef_data;
  logic coef_valid;
  logic coef_ready = 1'b1;
  logic coef_first;
  logic coef_last;
  logic [63:0] side_data;
  logic side_valid;
  logic side_ready = 1'b1;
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
  logic [15:0] scan_out;

  dvina_imd dut (
    .*,
    .scan_en(1'b0),
    .scan_in(16'd0)
  );

  logic [135:0] input_beats [MAX_INPUT];
  logic [259:0] coef_expected [MAX_COEF];
  logic [63:0] side_expected [MAX_SIDE];
  logic [63:0] writes [MAX_WRITES];
  logic [31:0] counts [4];
  int coef_seen = 0;
  int side_seen = 0;
  int coef_errors = 0;
  int side_errors = 0;
  int errors = 0;
  longint cycle = 0;

  string name = "flat";
  string folder;
  int pictures_out = 0;

  initial begin
    string cases;
    cases = "tests/cases";
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("cases=%s", cases));
    folder = {cases, "/", name, "/"};
    counts[0] = 'x;
    counts[3] = 'x;
    $readmemh({folder, "counts.hex"}, counts);
    if ($isunknown(counts[3]) || counts[0] == 0 || counts[0] > MAX_INPUT || counts[1] > MAX_COEF ||
        counts[2] > MAX_SIDE || counts[3] > MAX_WRITES) begin
      $fatal(1, "dvina_imd_tb: no usable counts.hex in %s", folder);
    end
    $readmemh({folder, "input.hex"}, input_beats);
    $readmemh({folder, "coef.hex"}, coef_expected);
    $readmemh({folder, "side.hex"}, side_expected);
    if (counts[3] != 0) begin
      $readmemh({folder, "regs.hex"}, writes);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      $display("dvina_imd_tb: watchdog, %0d of %0d coefficient and %0d of %0d side beats", coef_seen, counts[1],
               side_seen, counts[2]);
      $fatal(1, "dvina_imd_tb: watchdog");
    end
  end

  // register writes
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(posedge axil_clk);
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    do @(posedge axil_clk); while (!s_axil_awready);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_bready <= 1'b1;
    do @(posedge axil_clk); while (!s_axil_bvalid);
    s_axil_bready <= 1'b0;
    if (s_axil_bresp != 2'b00) begin
      $error("dvina_imd_tb: write of %h to %h answered %b", data, address, s_axil_bresp);
      errors++;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(posedge axil_clk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do @(posedge axil_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    do @(posedge axil_clk); while (!s_axil_rvalid);
    s_axil_rready <= 1'b0;
    data = s_axil_rdata;
  endtask

  // output streams against the expected files
  always @(posedge clk) begin
    if (coef_valid && coef_ready) begin
      if (coef_seen >= int'(counts[1])) begin
        $error("dvina_imd_tb: extra coefficient beat");
        errors++;
      end else if ({coef_first, coef_last, coef_data} !== {coef_seen % 16 == 0, coef_expected[coef_seen][256:0]}) begin
        coef_errors++;
        if (coef_errors <= 8) begin
          $display("coef beat %0d (plane-macroblock %0d, beat %0d)\n  got      %b%b_%h\n  expected %b%b_%h", coef_seen,
                   coef_seen / 16, coef_seen % 16, coef_first, coef_last, coef_data, coef_seen % 16 == 0,
                   coef_expected[coef_seen][256], coef_expected[coef_seen][255:0]);
        end
      end
      coef_seen++;
    end
    if (side_valid && side_ready) begin
      if (side_seen >= int'(counts[2])) begin
        $error("dvina_imd_tb: extra side beat");
        errors++;
      end else if ({side_first, side_data} !== {side_seen % 2 == 0, side_expected[side_seen]}) begin
        side_errors++;
        if (side_errors <= 8) begin
          $display("side beat %0d (plane-macroblock %0d, beat %0d): got %b_%h, expected %b_%h", side_seen,
                   side_seen / 2, side_seen % 2, side_first, side_data, side_seen % 2 == 0, side_expected[side_seen]);
        end
      end
      if (side_seen % 6 == 0 && side_data[27]) begin
        pictures_out++;
      end
      side_seen++;
    end
  end

  // settings of one picture, enable last
  task automatic write_picture(input int picture);
    for (int i = 0; i < int'(counts[3]); i++) begin
      if (int'(writes[i][63:48]) == picture && writes[i][43:32] != 12'h004) begin
        write_register(writes[i][43:32], writes[i][31:0]);
      end
    end
    for (int i = 0; i < int'(counts[3]); i++) begin
      if (int'(writes[i][63:48]) == picture && writes[i][43:32] == 12'h004) begin
        write_register(writes[i][43:32], writes[i][31:0]);
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    int picture;
    repeat (16) @(posedge clk);
    @(posedge axil_clk);
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    read_register(12'h000, value);
    if (value != 32'h494D_0100) begin
      $error("dvina_imd_tb: ID reads %h", value);
      errors++;
    end

    // a picture's settings wait until the previous picture has loaded its shadows
    picture = -1;
    for (int i = 0; i < int'(counts[0]); i++) begin
      if (i % 96 == 0 && input_beats[i][129]) begin
        picture++;
        s_axis_tvalid <= 1'b0;
        while (pictures_out < picture) @(posedge clk);
        write_picture(picture);
      end
      s_axis_tdata <= input_beats[i][127:0];
      s_axis_tlast <= input_beats[i][128];
      s_axis_tuser <= input_beats[i][129];
      s_axis_tvalid <= 1'b1;
      do @(posedge clk); while (!s_axis_tready);
    end
    s_axis_tvalid <= 1'b0;

    while (coef_seen < int'(counts[1]) || side_seen < int'(counts[2])) @(posedge clk);
    repeat (200) @(posedge clk);

    read_register(12'h024, value);
    if (value != counts[2] / 2) begin
      $error("dvina_imd_tb: MB_COUNT reads %0d, expected %0d", value, counts[2] / 2);
      errors++;
    end
    // the last commit may still run after the streams have ended
    for (int poll = 0; poll < 100; poll++) begin
      read_register(12'h008, value);
      if (!value[1]) begin
        break;
      end
      repeat (20) @(posedge clk);
    end
    if (value != 32'd0) begin
      $error("dvina_imd_tb: STATUS reads %h after the case", value);
      $display("  busy from: input %b, estimator %b, output %b, sequencer state %0d, %0d jobs in flight, %0d coefficient slots",
               dut.in_busy, dut.bits_busy, dut.out_busy, dut.u_ctrl.state, dut.u_ctrl.outstanding, dut.u_ctrl.coef_used);
      errors++;
    end

    $display("dvina_imd_tb: case %s, %0d coefficient beats with %0d wrong, %0d side beats with %0d wrong, %0d cycles",
             name, coef_seen, coef_errors, side_seen, side_errors, cycle);
    if (errors == 0 && coef_errors == 0 && side_errors == 0) begin
      $display("dvina_imd_tb: 1 passed, 0 failed");
    end else begin
      $display("dvina_imd_tb: 0 passed, 1 failed");
      $fatal(1, "dvina_imd_tb: failed");
    end
    $finish;
  end

endmodule
