// Stand-in top: test mux, divider with a gate, bypass mux, two tiles and a coder
module chip (clk, test_clk, test_mode, din, dout);
  input clk, test_clk, test_mode;
  input [1:0] din;
  output dout;
  wire test_mode_n, ck_mux, ck_div_q, ck_div, ck_cod, ck_t0, ck_t1, c_in1, c_out, q_top;
  wire [1:0] t0_out, t1_out;

  INVx1_ASAP7_75t_R u_tmn (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R u_mux (.A1(clk), .A2(test_mode_n), .B1(test_clk), .B2(test_mode), .Y(ck_mux));
  DFFHQNx1_ASAP7_75t_R u_div (.CLK(ck_mux), .D(ck_div_q), .QN(ck_div_q));
  BUFx2_ASAP7_75t_R u_divbuf (.A(ck_div_q), .Y(ck_div));
  AO22x1_ASAP7_75t_R u_bypass (.A1(ck_div), .A2(test_mode_n), .B1(ck_mux), .B2(test_mode), .Y(ck_cod));
  BUFx4_ASAP7_75t_R u_ckt0 (.A(ck_mux), .Y(ck_t0));
  BUFx4_ASAP7_75t_R u_ckt1 (.A(ck_t0), .Y(ck_t1));

  tile u_tile0 (.clk(ck_t0), .din(din), .dout(t0_out));
  tile u_tile1 (.clk(ck_t1), .din(t0_out), .dout(t1_out));
  INVx1_ASAP7_75t_R u_x (.A(t1_out[1]), .Y(c_in1));
  coder u_coder (.clk(ck_cod), .din({c_in1, t1_out[0]}), .dout(c_out));

  DFFHQNx1_ASAP7_75t_R u_rtop (.CLK(ck_t0), .D(c_out), .QN(q_top));
  BUFx2_ASAP7_75t_R u_obuf (.A(q_top), .Y(dout));
endmodule
