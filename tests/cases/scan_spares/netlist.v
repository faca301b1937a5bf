// one flop a chain; u_lost is on no chain, spare_000_flop0 stays off the chains and spare_001_flop0 is stitched into chain 3
module dvina_imd (clk, axil_clk, scan_en, scan_in, scan_out, d);
  input clk;
  input axil_clk;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input d;
  wire [15:0] q;
  wire spare_q;
  wire lost_q;
  wire spare_000_lo;
  wire spare_001_lo;

  SDFHx1_ASAP7_75t_R c0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_R c1 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R c2 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(q[2]));
  SDFHx1_ASAP7_75t_R c3 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[3]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R c4 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[4]), .QN(q[4]));
  SDFHx1_ASAP7_75t_R c5 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[5]), .QN(q[5]));
  SDFHx1_ASAP7_75t_R c6 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[6]), .QN(q[6]));
  SDFHx1_ASAP7_75t_R c7 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[7]), .QN(q[7]));
  SDFHx1_ASAP7_75t_R c8 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[8]), .QN(q[8]));
  SDFHx1_ASAP7_75t_R c9 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[9]), .QN(q[9]));
  SDFHx1_ASAP7_75t_R c10 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[10]), .QN(q[10]));
  SDFHx1_ASAP7_75t_R c11 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[11]), .QN(q[11]));
  SDFHx1_ASAP7_75t_R c12 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[12]), .QN(q[12]));
  SDFHx1_ASAP7_75t_R c13 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[13]), .QN(q[13]));
  SDFHx1_ASAP7_75t_R c14 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[14]), .QN(q[14]));
  SDFHx1_ASAP7_75t_R c15 (.CLK(axil_clk), .D(d), .SE(scan_en), .SI(scan_in[15]), .QN(q[15]));
  SDFHx1_ASAP7_75t_R u_lost (.CLK(clk), .D(d), .SE(scan_en), .SI(d), .QN(lost_q));

  TIELOx1_ASAP7_75t_R spare_000_tie (.L(spare_000_lo));
  SDFHx1_ASAP7_75t_R spare_000_flop0 (.CLK(clk), .D(spare_000_lo), .SE(spare_000_lo), .SI(spare_000_lo), .QN());
  TIELOx1_ASAP7_75t_R spare_001_tie (.L(spare_001_lo));
  SDFHx1_ASAP7_75t_R spare_001_flop0 (.CLK(clk), .D(spare_001_lo), .SE(spare_001_lo), .SI(q[3]), .QN(spare_q));

  assign scan_out[0] = q[0];
  assign scan_out[1] = q[1];
  assign scan_out[2] = q[2];
  assign scan_out[3] = spare_q;
  assign scan_out[4] = q[4];
  assign scan_out[5] = q[5];
  assign scan_out[6] = q[6];
  assign scan_out[7] = q[7];
  assign scan_out[8] = q[8];
  assign scan_out[9] = q[9];
  assign scan_out[10] = q[10];
  assign scan_out[11] = q[11];
  assign scan_out[12] = q[12];
  assign scan_out[13] = q[13];
  assign scan_out[14] = q[14];
  assign scan_out[15] = q[15];
endmodule
