module top (clk, d, y, z);
  input clk;
  input [2:0] d;
  output y;
  output z;
  wire qn0, qn1, qn2, q1, hit, yn, zn, parity;
  DFFHQNx1_ASAP7_75t_R \u.r[0]$_DFF_P_  (.CLK(clk), .D(d[0]), .QN(qn0));
  DFFHQNx1_ASAP7_75t_R \u.r[1]$_DFF_P_  (.CLK(clk), .D(d[1]), .QN(qn1));
  DFFHQNx1_ASAP7_75t_R \u.r[2]$_DFF_P_  (.CLK(clk), .D(d[2]), .QN(qn2));
  INVx1_ASAP7_75t_R n1 (.A(qn1), .Y(q1));
  AND3x1_ASAP7_75t_R n3 (.A(qn2), .B(q1), .C(zn), .Y(hit));
  DFFHQNx1_ASAP7_75t_R \u.o$_DFF_P_  (.CLK(clk), .D(hit), .QN(yn));
  XOR2xp5_ASAP7_75t_R n4 (.A(qn0), .B(qn1), .Y(parity));
  DFFHQNx1_ASAP7_75t_R \u.p$_DFF_P_  (.CLK(clk), .D(parity), .QN(zn));
  INVx1_ASAP7_75t_R n5 (.A(yn), .Y(y));
  INVx1_ASAP7_75t_R n6 (.A(zn), .Y(z));
endmodule
