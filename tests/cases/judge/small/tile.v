// Stand-in partition on the core clock, RVT, with a gated leaf
module tile (clk, din, dout);
  input clk;
  input [1:0] din;
  output [1:0] dout;
  wire ck_root, ck_gated, en_q, tie_lo, din1_n, s1, q_in0, q_in1, s0, q_out1;

  BUFx4_ASAP7_75t_R ckbuf (.A(clk), .Y(ck_root));
  ICGx1_ASAP7_75t_R ckgate (.CLK(ck_root), .ENA(en_q), .SE(tie_lo), .GCLK(ck_gated));
  TIELOx1_ASAP7_75t_R tie0 (.L(tie_lo));

  DFFHQNx1_ASAP7_75t_R r_en (.CLK(ck_root), .D(q_in0), .QN(en_q));
  INVx1_ASAP7_75t_R inv_in1 (.A(din[1]), .Y(din1_n));
  NAND2xp5_ASAP7_75t_R g1 (.A(din[0]), .B(din1_n), .Y(s1));
  DFFHQNx1_ASAP7_75t_R r_in0 (.CLK(ck_root), .D(s1), .QN(q_in0));
  DFFHQNx1_ASAP7_75t_R r_in1 (.CLK(ck_root), .D(din1_n), .QN(q_in1));
  NAND2xp5_ASAP7_75t_R g0 (.A(q_in0), .B(q_in1), .Y(s0));
  DFFHQNx1_ASAP7_75t_R r_out0 (.CLK(ck_root), .D(s0), .QN(dout[0]));
  DFFHQNx1_ASAP7_75t_R r_out1 (.CLK(ck_gated), .D(q_in1), .QN(q_out1));
  BUFx2_ASAP7_75t_R obuf1 (.A(q_out1), .Y(dout[1]));
endmodule
