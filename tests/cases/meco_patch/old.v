module top (clk, d, y, z);
  input clk;
  input [2:0] d;
  output y;
  output z;
  wire qn0, qn1, qn2, q0, q2, hit, yn, zn, parity;
  DFFHQNx1_ASAP7_75t_R \u.r[0]$_DFF_P_  (.CLK(clk), .D(d[0]), .QN(qn0));
  DFFHQNx1_ASAP7_75t_R \u.r[1]$_DFF_P_  (.CLK(clk), .D(d[1]), .QN(qn1));
  DFFHQNx1_ASAP7_75t_R \u.r[2]$_DFF_P_  (.CLK(clk), .D(d[2]), .QN(qn2));
  INVx1_ASAP7_75t_R g0 (.A(qn0), .Y(q0));
  INVx1_ASAP7_75t_R g2 (.A(qn2), .Y(q2));
  AND3x1_ASAP7_75t_R g3 (.A(q2), .B(qn1), .C(q0), .Y(hit));
  DFFHQNx1_ASAP7_75t_R \u.o$_DFF_P_  (.CLK(clk), .D(hit), .QN(yn));
  XOR2xp5_ASAP7_75t_R g4 (.A(qn0), .B(qn1), .Y(parity));
  DFFHQNx1_ASAP7_75t_R \u.p$_DFF_P_  (.CLK(clk), .D(parity), .QN(zn));
  INVx1_ASAP7_75t_R g5 (.A(yn), .Y(y));
  INVx1_ASAP7_75t_R g6 (.A(zn), .Y(z));
endmodule
