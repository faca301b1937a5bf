module imd_regs
  import imd_pkg::*;
(
  input  logic axil_clk,
  input  logic axil_rst_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  // core status, on clk and held for at least two clk cycles
  input  logic format_error,
  input  logic busy,
  input  logic [31:0] mb_count,

  // live settings, read by the core without synchronizers
  output logic enable,
  output settings_t settings
);

  localparam logic [31:0] ID_VALUE = 32'h494D_0100;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word indices
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_PICTURE = 10'h003;
  localparam logic [9:0] ADDR_QP = 10'h004;
  localparam logic [9:0] ADDR_TH1 = 10'h005;
  localparam logic [9:0] ADDR_TH2 = 10'h006;
  localparam logic [9:0] ADDR_LAMBDA = 10'h007;
  localparam logic [9:0] ADDR_LAMBDA_MODE = 10'h008;
  localparam logic [9:0] ADDR_MB_COUNT = 10'h009;

  logic reset;
  logic hold;
  logic awready;
  logic bvalid;
  logic arready;
  logic rvalid;

  imd_reset #(
    .STAGES(0),
    .COPIES(1)
  ) u_reset (
    .clk(axil_clk),
    .reset_n(axil_rst_n),
    .reset(reset),
    .hold(hold)
  );

  logic [2:0] ctrl_reg;
  logic error_reg;
  logic [7:0] width_reg;
  logic [7:0] height_reg;
  logic [5:0] qp_reg;
  logic [23:0] th1_reg;
  logic [23:0] th2_reg;
  logic [15:0] lambda_reg;
  logic [15:0] lambda_mode_reg;

  // write channel
  logic write_fire;
  logic [9:0] write_word;
  logic write_decoded;

  assign write_fire = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign write_word = s_axil_awaddr[11:2];

  assign write_decoded = (write_word <= ADDR_MB_COUNT) | (write_word[9:4] == 6'd1);

  // ready rises one cycle after both valids are seen, so no input reaches an output without a flop
  always_ff @(posedge axil_clk) begin
    if (reset) begin
      awready <= 1'b0;
      bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else begin
      awready <= s_axil_awvalid & s_axil_wvalid & ~awready & ~bvalid;
      if (write_fire) begin
        bvalid <= 1'b1;
        s_axil_bresp <= write_decoded ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  // held low while a reset shorter than its pipeline has not yet acted
  assign s_axil_awready = awready & ~hold;
  assign s_axil_wready = s_axil_awready;
  assign s_axil_bvalid = bvalid & ~hold;

  // register file
  function automatic logic [7:0] lane(logic [7:0] old_value, int index);
    return s_axil_wstrb[index] ? s_axil_wdata[8*index +: 8] : old_value;
  endfunction

  logic error_clear;

  assign error_clear = write_fire & (write_word == ADDR_STATUS) & s_axil_wstrb[0] & s_axil_wdata[0];

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      ctrl_reg <= 3'd0;
      width_reg <= 8'hF0;
      height_reg <= 8'h87;
      qp_reg <= 6'd40;
      th1_reg <= 24'h004000;
      th2_reg <= 24'h001000;
      lambda_reg <= 16'h0100;
      lambda_mode_reg <= 16'h0040;
    end else if (write_fire) begin
      case (write_word)
        ADDR_CTRL: ctrl_reg <= s_axil_wstrb[0] ? s_axil_wdata[2:0] : ctrl_reg;
        ADDR_PICTURE: begin
          width_reg <= lane(width_reg, 0);
          height_reg <= lane(height_reg, 2);
        end
        ADDR_QP: qp_reg <= s_axil_wstrb[0] ? s_axil_wdata[5:0] : qp_reg;
        ADDR_TH1: th1_reg <= {lane(th1_reg[23:16], 2), lane(th1_reg[15:8], 1), lane(th1_reg[7:0], 0)};
        ADDR_TH2: th2_reg <= {lane(th2_reg[23:16], 2), lane(th2_reg[15:8], 1), lane(th2_reg[7:0], 0)};
        ADDR_LAMBDA: lambda_reg <= {lane(lambda_reg[15:8], 1), lane(lambda_reg[7:0], 0)};
        ADDR_LAMBDA_MODE: lambda_mode_reg <= {lane(lambda_mode_reg[15:8], 1), lane(lambda_mode_reg[7:0], 0)};
        default: ;
      endcase
    end
  end

  // a new error wins over a clear in the same cycle
  always_ff @(posedge axil_clk) begin
    if (reset) begin
      error_reg <= 1'b0;
    end else if (format_error) begin
      error_reg <= 1'b1;
    end else if (error_clear) begin
      error_reg <= 1'b0;
    end
  end

  // read channel
  logic read_fire;
  logic [9:0] read_word;
  logic [31:0] read_value;
  logic read_decoded;

  assign read_fire = s_axil_arready & s_axil_arvalid;
  assign read_word = s_axil_araddr[11:2];
  assign read_decoded = (read_word <= ADDR_MB_COUNT) | (read_word[9:4] == 6'd1);

  always_comb begin
    case (read_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {29'd0, ctrl_reg};
      ADDR_STATUS: read_value = {30'd0, busy, error_reg};
      ADDR_PICTURE: read_value = {8'd0, height_reg, 8'd0, width_reg};
      ADDR_QP: read_value = {26'd0, qp_reg};
      ADDR_TH1: read_value = {8'd0, th1_reg};
      ADDR_TH2: read_value = {8'd0, th2_reg};
      ADDR_LAMBDA: read_value = {16'd0, lambda_reg};
      ADDR_LAMBDA_MODE: read_value = {16'd0, lambda_mode_reg};
      ADDR_MB_COUNT: read_value = mb_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      arready <= s_axil_arvalid & ~arready & ~rvalid;
      if (read_fire) begin
        rvalid <= 1'b1;
        s_axil_rdata <= read_value;
        s_axil_rresp <= read_decoded ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_arready = arready & ~hold;
  assign s_axil_rvalid = rvalid & ~hold;

  // settings as the core uses them
  assign enable = ctrl_reg[0];

  always_comb begin
    settings.entropy = ctrl_reg[1];
    settings.lossless_en = ctrl_reg[2];
    settings.width_mb = (width_reg == 8'd0 || width_reg > 8'd240) ? 8'd240 : width_reg;
    settings.height_mb = (height_reg == 8'd0) ? 8'd1 : height_reg;
    // QP' 0 marks a lossless macroblock to the decoder, so the transform option never gets it
    settings.qp = (qp_reg == 6'd0) ? 6'd1 : qp_reg;
    settings.th1 = th1_reg;
    settings.th2 = th2_reg;
    settings.lambda = lambda_reg;
    settings.lambda_mode = lambda_mode_reg;
  end

endmodule
