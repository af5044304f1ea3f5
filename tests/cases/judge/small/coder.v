// Stand-in partition on the divided clock, LVT, with one SRAM
module coder (clk, din, dout);
  input clk;
  input [1:0] din;
  output dout;
  wire ck_n, ck_leaf, q0, q1, x0, tie_hi;
  wire [31:0] rd;

  CKINVDCx5p33_ASAP7_75t_L ckinv0 (.A(clk), .Y(ck_n));
  INVx2_ASAP7_75t_L ckinv1 (.A(ck_n), .Y(ck_leaf));
  TIEHIx1_ASAP7_75t_L tie1 (.H(tie_hi));

  DFFHQNx1_ASAP7_75t_L r_d0 (.CLK(ck_leaf), .D(din[0]), .QN(q0));
  DFFHQNx1_ASAP7_75t_L r_d1 (.CLK(ck_leaf), .D(din[1]), .QN(q1));
  fakeram7_256x32 mem (.clk(ck_leaf), .ce_in(tie_hi), .we_in(q1), .rd_out(rd));
  XOR2xp5_ASAP7_75t_L x (.A(q0), .B(rd[0]), .Y(x0));
  DFFHQNx1_ASAP7_75t_L r_d2 (.CLK(ck_leaf), .D(x0), .QN(dout));
endmodule
