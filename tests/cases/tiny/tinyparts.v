// Gate-level netlists behind the TINYPIPE and TINYCODER abstracts
module TINYPIPE (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_buf, stage_n, out_n;

  BUFx4_ASAP7_75t_R u_clkbuf (.A(clk), .Y(clk_buf));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk_buf), .D(din), .QN(stage_n));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk_buf), .D(stage_n), .QN(out_n));
  BUFx2_ASAP7_75t_R u_outbuf (.A(out_n), .Y(dout));
endmodule

module TINYCODER (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_buf, stage_n, out_n;

  BUFx4_ASAP7_75t_L u_clkbuf (.A(clk), .Y(clk_buf));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk_buf), .D(din), .QN(stage_n));
  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk_buf), .D(stage_n), .QN(out_n));
  BUFx2_ASAP7_75t_L u_outbuf (.A(out_n), .Y(dout));
endmodule
