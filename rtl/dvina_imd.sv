module dvina_imd
  import imd_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_clk,
  input  logic axil_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,
  input  logic [0:0] s_axis_tuser,

  output logic [255:0] coef_data,
  output logic coef_valid,
  input  logic coef_ready,
  output logic coef_first,
  output logic coef_last,

  output logic [63:0] side_data,
  output logic side_valid,
  input  logic side_ready,
  output logic side_first,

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

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  logic reset_in;
  logic reset_front;
  logic reset_linebuf;
  logic reset_loop;
  logic reset_lossless;
  logic reset_bits;
  logic reset_out;
  logic hold_in;
  logic hold_out;

  // registers and status
  logic enable;
  settings_t live_settings;
  settings_t settings;
  logic format_error;
  logic busy;
  logic in_busy;
  logic bits_busy;
  logic out_busy;
  logic [31:0] mb_count;

  // input to sequencer
  logic mb_valid;
  logic mb_ready;
  logic [1:0] mb_tile_slot;
  logic mb_picture_start;
  logic tile_release;

  // tile buffer ports
  logic loop_tile_req;
  logic [1:0] loop_tile_plane;
  logic [5:0] loop_tile_addr;
  logic loop_tile_gnt;
  logic loop_tile_rvalid;
  logic lossless_tile_req;
  logic [1:0] lossless_tile_plane;
  logic [5:0] lossless_tile_addr;
  logic lossless_tile_gnt;
  logic lossless_tile_rvalid;
  logic front_tile_req;
  logic [1:0] front_tile_plane;
  logic [5:0] front_tile_addr;
  logic front_tile_gnt;
  logic front_tile_rvalid;
  logic [255:0] loop_tile_rdata;
  logic [255:0] lossless_tile_rdata;
  logic [255:0] front_tile_rdata;

  // line buffer fetch
  logic fetch_valid;
  logic fetch_ready;
  logic [1:0] fetch_plane;
  logic [7:0] fetch_mb_x;
  logic [7:0] fetch_mb_y;
  logic fetch_first_in_row;
  logic fetch_avail_top;
  logic fetch_avail_topleft;
  logic fetch_avail_topright;
  logic fetch_done;
  top_t fetch_top;

  // pipeline records
  logic front_in_valid;
  logic front_in_ready;
  front_in_t front_in;
  logic front_out_valid;
  logic front_out_ready;
  front_out_t front_out;
  logic loop_in_valid;
  logic loop_in_ready;
  logic lossless_in_valid;
  logic lossless_in_ready;
  stage2_t stage2;
  logic loop_out_valid;
  logic loop_out_ready;
  loop_out_t loop_out;
  logic lossless_out_valid;
  logic lossless_out_ready;
  lossless_out_t lossless_out;
  logic cost_valid;
  logic cost_ready;
  cost_out_t cost_out;
  logic commit_valid;
  logic commit_ready;
  commit_t commit;
  logic [2:0] commit_read_done;
  logic [2:0] commit_read_slot;
  logic bits_commit_idle;
  logic commit_idle;
  logic final_valid;
  final_t final_result;
  logic [2:0] coef_release;
  logic cabac_init;
  logic cabac_init_done;

  // coefficient buffer ports
  logic loop_coef_we;
  logic loop_coef_slot;
  logic [5:0] loop_coef_addr;
  logic [255:0] loop_coef_wdata;
  logic lossless_coef_we;
  logic lossless_coef_slot;
  logic [5:0] lossless_coef_addr;
  logic [255:0] lossless_coef_wdata;
  logic bits_coef_req;
  logic bits_coef_option;
  logic bits_coef_slot;
  logic [5:0] bits_coef_addr;
  logic bits_coef_gnt;
  logic bits_coef_rvalid;
  logic [255:0] bits_coef_rdata;

  imd_regs u_regs (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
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
    .format_error(format_error),
    .busy(busy),
    .mb_count(mb_count),
    .enable(enable),
    .settings(live_settings)
  );

  imd_in u_in (
    .clk(clk),
    .reset(reset_in),
    .hold(hold_in),
    .scan_en(scan_en),
    .enable(enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser[0]),
    .format_error(format_error),
    .busy(in_busy),
    .mb_valid(mb_valid),
    .mb_ready(mb_ready),
    .mb_tile_slot(mb_tile_slot),
    .mb_picture_start(mb_picture_start),
    .tile_release(tile_release),
    .loop_tile_req(loop_tile_req),
    .loop_tile_plane(loop_tile_plane),
    .loop_tile_addr(loop_tile_addr),
    .loop_tile_gnt(loop_tile_gnt),
    .loop_tile_rvalid(loop_tile_rvalid),
    .lossless_tile_req(lossless_tile_req),
    .lossless_tile_plane(lossless_tile_plane),
    .lossless_tile_addr(lossless_tile_addr),
    .lossless_tile_gnt(lossless_tile_gnt),
    .lossless_tile_rvalid(lossless_tile_rvalid),
    .front_tile_req(front_tile_req),
    .front_tile_plane(front_tile_plane),
    .front_tile_addr(front_tile_addr),
    .front_tile_gnt(front_tile_gnt),
    .front_tile_rvalid(front_tile_rvalid),
    .loop_tile_rdata(loop_tile_rdata),
    .lossless_tile_rdata(lossless_tile_rdata),
    .front_tile_rdata(front_tile_rdata)
  );

  imd_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reset_in(reset_in),
    .reset_front(reset_front),
    .reset_linebuf(reset_linebuf),
    .reset_loop(reset_loop),
    .reset_lossless(reset_lossless),
    .reset_bits(reset_bits),
    .reset_out(reset_out),
    .hold_in(hold_in),
    .hold_out(hold_out),
    .live_settings(live_settings),
    .settings(settings),
    .in_busy(in_busy),
    .bits_busy(bits_busy),
    .out_busy(out_busy),
    .busy(busy),
    .mb_valid(mb_valid),
    .mb_ready(mb_ready),
    .mb_tile_slot(mb_tile_slot),
    .mb_picture_start(mb_picture_start),
    .tile_release(tile_release),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_plane(fetch_plane),
    .fetch_mb_x(fetch_mb_x),
    .fetch_mb_y(fetch_mb_y),
    .fetch_first_in_row(fetch_first_in_row),
    .fetch_avail_top(fetch_avail_top),
    .fetch_avail_topleft(fetch_avail_topleft),
    .fetch_avail_topright(fetch_avail_topright),
    .fetch_done(fetch_done),
    .fetch_top(fetch_top),
    .front_in_valid(front_in_valid),
    .front_in_ready(front_in_ready),
    .front_in(front_in),
    .front_out_valid(front_out_valid),
    .front_out_ready(front_out_ready),
    .front_out(front_out),
    .loop_valid(loop_in_valid),
    .loop_ready(loop_in_ready),
    .lossless_valid(lossless_in_valid),
    .lossless_ready(lossless_in_ready),
    .stage2(stage2),
    .final_valid(final_valid),
    .final_result(final_result),
    .coef_release(coef_release),
    .commit_idle(commit_idle),
    .cabac_init(cabac_init),
    .cabac_init_done(cabac_init_done)
  );

  imd_linebuf u_linebuf (
    .clk(clk),
    .reset(reset_linebuf),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_plane(fetch_plane),
    .fetch_mb_x(fetch_mb_x),
    .fetch_mb_y(fetch_mb_y),
    .fetch_first_in_row(fetch_first_in_row),
    .fetch_avail_top(fetch_avail_top),
    .fetch_avail_topleft(fetch_avail_topleft),
    .fetch_avail_topright(fetch_avail_topright),
    .fetch_done(fetch_done),
    .fetch_top(fetch_top),
    .final_valid(final_valid),
    .final_result(final_result)
  );

  imd_front #(
    .LANES(LANES)
  ) u_front (
    .clk(clk),
    .reset(reset_front),
    .scan_en(scan_en),
    .settings(settings),
    .in_valid(front_in_valid),
    .in_ready(front_in_ready),
    .in_data(front_in),
    .out_valid(front_out_valid),
    .out_ready(front_out_ready),
    .out_data(front_out),
    .front_tile_req(front_tile_req),
    .front_tile_plane(front_tile_plane),
    .front_tile_addr(front_tile_addr),
    .front_tile_gnt(front_tile_gnt),
    .front_tile_rvalid(front_tile_rvalid),
    .tile_rdata(front_tile_rdata)
  );

  imd_qrl u_qrl (
    .clk(clk),
    .reset(reset_loop),
    .scan_en(scan_en),
    .settings(settings),
    .in_valid(loop_in_valid),
    .in_ready(loop_in_ready),
    .in_data(stage2),
    .loop_tile_req(loop_tile_req),
    .loop_tile_plane(loop_tile_plane),
    .loop_tile_addr(loop_tile_addr),
    .loop_tile_gnt(loop_tile_gnt),
    .loop_tile_rvalid(loop_tile_rvalid),
    .tile_rdata(loop_tile_rdata),
    .loop_coef_we(loop_coef_we),
    .loop_coef_slot(loop_coef_slot),
    .loop_coef_addr(loop_coef_addr),
    .loop_coef_wdata(loop_coef_wdata),
    .out_valid(loop_out_valid),
    .out_ready(loop_out_ready),
    .out_data(loop_out)
  );

  imd_lossless #(
    .LANES(LANES)
  ) u_lossless (
    .clk(clk),
    .reset(reset_lossless),
    .scan_en(scan_en),
    .in_valid(lossless_in_valid),
    .in_ready(lossless_in_ready),
    .in_data(stage2),
    .lossless_tile_req(lossless_tile_req),
    .lossless_tile_plane(lossless_tile_plane),
    .lossless_tile_addr(lossless_tile_addr),
    .lossless_tile_gnt(lossless_tile_gnt),
    .lossless_tile_rvalid(lossless_tile_rvalid),
    .tile_rdata(lossless_tile_rdata),
    .lossless_coef_we(lossless_coef_we),
    .lossless_coef_slot(lossless_coef_slot),
    .lossless_coef_addr(lossless_coef_addr),
    .lossless_coef_wdata(lossless_coef_wdata),
    .out_valid(lossless_out_valid),
    .out_ready(lossless_out_ready),
    .out_data(lossless_out)
  );

  imd_bits u_bits (
    .clk(clk),
    .reset(reset_bits),
    .scan_en(scan_en),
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
    .commit_idle(bits_commit_idle),
    .busy(bits_busy)
  );

  imd_out u_out (
    .clk(clk),
    .reset(reset_out),
    .hold(hold_out),
    .scan_en(scan_en),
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
    .busy(out_busy)
  );

endmodule
