// the nearest mapping of this case with one gate turned from AOI21 into OAI21, which the check must refuse
module meco_patch(in_0, in_1, in_2, out_bit_0_n, out_bit_1_n, out_bit_2_n);
  input in_0;
  input in_1;
  input in_2;
  output out_bit_0_n;
  output out_bit_1_n;
  output out_bit_2_n;
  wire _01_;
  wire _02_;
  wire _03_;
  INVx2_ASAP7_75t_L _04_ (
    .Y(_01_),
    .A(in_1)
  );
  INVx2_ASAP7_75t_L _05_ (
    .Y(_02_),
    .A(in_0)
  );
  AOI21x1_ASAP7_75t_L _06_ (
    .Y(_03_),
    .A1(in_1),
    .A2(_02_),
    .B(in_2)
  );
  AOI21x1_ASAP7_75t_L _07_ (
    .Y(out_bit_2_n),
    .A1(in_0),
    .A2(_01_),
    .B(_03_)
  );
  OAI21x1_ASAP7_75t_L _08_ (
    .Y(out_bit_0_n),
    .A1(in_2),
    .A2(_01_),
    .B(_02_)
  );
  OAI21x1_ASAP7_75t_L _09_ (
    .Y(out_bit_1_n),
    .A1(_02_),
    .A2(_03_),
    .B(_01_)
  );
endmodule
