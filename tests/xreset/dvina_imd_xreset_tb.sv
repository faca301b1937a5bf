module dvina_imd_xreset_tb;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  int reset_cycles = 32;
  int failures = 0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [0:0] s_axis_tuser = '0;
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
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dvina_imd dut (.*);

  // clk 1.176 ns, axil_clk divided by two on the same edges
  always #0.588 clk = ~clk;

  always @(posedge clk) begin
    axil_clk <= ~axil_clk;
  end

  // every control output of the block
  function automatic logic [15:0] controls();
    return {s_axis_tready, coef_valid, coef_first, coef_last, side_valid, side_first,
            s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
            s_axil_arready, s_axil_rvalid, s_axil_rresp};
  endfunction

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // after release the outputs must be known for as long as the block idles
    repeat (64) begin
      @(posedge clk);
      #0.1;
      if ($isunknown(controls())) begin
        failures++;
        $display("unknown control output at %0t: %b", $time, controls());
      end
    end

    if (failures == 0) begin
      $display("XRESET PASS");
    end else begin
      $error("XRESET FAIL: %0d cycles with an unknown control output", failures);
    end
    $finish;
  end

endmodule
