// Tiny top: two pipelines on the core clock, a coder on the clock divided from QN
module tinytop (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire div_clk, p0_out, p1_out;

  DFFHQNx1_ASAP7_75t_R u_div (.CLK(clk), .D(div_clk), .QN(div_clk));
  TINYPIPE p0 (.clk(clk), .din(din), .dout(p0_out));
  TINYPIPE p1 (.clk(clk), .din(p0_out), .dout(p1_out));
  TINYCODER c0 (.clk(div_clk), .din(p1_out), .dout(dout));
endmodule
