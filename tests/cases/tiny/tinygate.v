// Tiny top with a clock gate on p0's branch, its enable and test enable from ports at opposite corners
module tinygate (clk, din, en, en_near, dout, en_seen);
  input clk;
  input din;
  input en;
  input en_near;
  output dout;
  output en_seen;
  wire div_clk, p0_clk, p0_out, p1_out;

  DFFHQNx1_ASAP7_75t_R u_div (.CLK(clk), .D(div_clk), .QN(div_clk));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(en), .SE(en_near), .GCLK(p0_clk));
  BUFx2_ASAP7_75t_R u_en_seen (.A(en), .Y(en_seen));
  TINYPIPE p0 (.clk(p0_clk), .din(din), .dout(p0_out));
  TINYPIPE p1 (.clk(clk), .din(p0_out), .dout(p1_out));
  TINYCODER c0 (.clk(div_clk), .din(p1_out), .dout(dout));
endmodule
