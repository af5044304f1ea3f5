*SPEF "IEEE 1481-1998"
*DESIGN "chip"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
test_clk I
test_mode I
din[0] I
din[1] I
dout O

*D_NET clk 2.1
*CONN
*P clk I
*I u_mux:A1 I
*CAP
1 clk 1.0
2 u_mux:A1 1.1
*RES
1 clk u_mux:A1 60
*END

*D_NET test_clk 2.0
*CONN
*P test_clk I
*I u_mux:B1 I
*CAP
1 test_clk 1.0
2 u_mux:B1 1.0
*RES
1 test_clk u_mux:B1 58
*END

*D_NET test_mode 1.6
*CONN
*P test_mode I
*I u_tmn:A I
*I u_mux:B2 I
*I u_bypass:B2 I
*CAP
1 test_mode 0.4
2 u_tmn:A 0.4
3 u_mux:B2 0.4
4 u_bypass:B2 0.4
*RES
1 test_mode u_tmn:A 20
2 test_mode u_mux:B2 25
3 test_mode u_bypass:B2 30
*END

*D_NET test_mode_n 1.0
*CONN
*I u_tmn:Y O
*I u_mux:A2 I
*I u_bypass:A2 I
*CAP
1 u_tmn:Y 0.3
2 u_mux:A2 0.3
3 u_bypass:A2 0.4
*RES
1 u_tmn:Y u_mux:A2 10
2 u_tmn:Y u_bypass:A2 18
*END

*D_NET ck_mux 4.2
*CONN
*I u_mux:Y O
*I u_div:CLK I
*I u_bypass:B1 I
*I u_ckt0:A I
*CAP
1 u_mux:Y 0.6
2 ck_mux:1 1.8
3 u_div:CLK 0.6
4 u_bypass:B1 0.6
5 u_ckt0:A 0.6
*RES
1 u_mux:Y ck_mux:1 20
2 ck_mux:1 u_div:CLK 14
3 ck_mux:1 u_bypass:B1 17
4 ck_mux:1 u_ckt0:A 12
*END

*D_NET ck_div_q 1.2
*CONN
*I u_div:QN O
*I u_div:D I
*I u_divbuf:A I
*CAP
1 u_div:QN 0.4
2 u_div:D 0.4
3 u_divbuf:A 0.4
*RES
1 u_div:QN u_div:D 8
2 u_div:QN u_divbuf:A 9
*END

*D_NET ck_div 1.0
*CONN
*I u_divbuf:Y O
*I u_bypass:A1 I
*CAP
1 u_divbuf:Y 0.5
2 u_bypass:A1 0.5
*RES
1 u_divbuf:Y u_bypass:A1 11
*END

*D_NET ck_cod 9.0
*CONN
*I u_bypass:Y O
*I u_coder:clk I
*CAP
1 u_bypass:Y 1.0
2 ck_cod:1 4.0
3 ck_cod:2 3.0
4 u_coder:clk 1.0
*RES
1 u_bypass:Y ck_cod:1 60
2 ck_cod:1 ck_cod:2 60
3 ck_cod:2 u_coder:clk 40
*END

*D_NET ck_t0 6.5
*CONN
*I u_ckt0:Y O
*I u_ckt1:A I
*I u_tile0:clk I
*I u_rtop:CLK I
*CAP
1 u_ckt0:Y 0.8
2 ck_t0:1 3.5
3 u_ckt1:A 0.7
4 u_tile0:clk 0.8
5 u_rtop:CLK 0.7
*RES
1 u_ckt0:Y ck_t0:1 45
2 ck_t0:1 u_ckt1:A 20
3 ck_t0:1 u_tile0:clk 50
4 ck_t0:1 u_rtop:CLK 30
*END

*D_NET ck_t1 8.0
*CONN
*I u_ckt1:Y O
*I u_tile1:clk I
*CAP
1 u_ckt1:Y 1.0
2 ck_t1:1 3.5
3 ck_t1:2 2.5
4 u_tile1:clk 1.0
*RES
1 u_ckt1:Y ck_t1:1 55
2 ck_t1:1 ck_t1:2 55
3 ck_t1:2 u_tile1:clk 35
*END

*D_NET din[0] 2.0
*CONN
*P din[0] I
*I u_tile0:din[0] I
*CAP
1 din[0] 1.0
2 u_tile0:din[0] 1.0
*RES
1 din[0] u_tile0:din[0] 70
*END

*D_NET din[1] 2.0
*CONN
*P din[1] I
*I u_tile0:din[1] I
*CAP
1 din[1] 1.0
2 u_tile0:din[1] 1.0
*RES
1 din[1] u_tile0:din[1] 70
*END

*D_NET t0_out[0] 3.0
*CONN
*I u_tile0:dout[0] O
*I u_tile1:din[0] I
*CAP
1 u_tile0:dout[0] 1.5
2 u_tile1:din[0] 1.5
*RES
1 u_tile0:dout[0] u_tile1:din[0] 90
*END

*D_NET t0_out[1] 3.0
*CONN
*I u_tile0:dout[1] O
*I u_tile1:din[1] I
*CAP
1 u_tile0:dout[1] 1.5
2 u_tile1:din[1] 1.5
*RES
1 u_tile0:dout[1] u_tile1:din[1] 95
*END

*D_NET t1_out[0] 3.4
*CONN
*I u_tile1:dout[0] O
*I u_coder:din[0] I
*CAP
1 u_tile1:dout[0] 1.7
2 u_coder:din[0] 1.7
*RES
1 u_tile1:dout[0] u_coder:din[0] 110
*END

*D_NET t1_out[1] 1.8
*CONN
*I u_tile1:dout[1] O
*I u_x:A I
*CAP
1 u_tile1:dout[1] 0.9
2 u_x:A 0.9
*RES
1 u_tile1:dout[1] u_x:A 50
*END

*D_NET c_in1 1.8
*CONN
*I u_x:Y O
*I u_coder:din[1] I
*CAP
1 u_x:Y 0.9
2 u_coder:din[1] 0.9
*RES
1 u_x:Y u_coder:din[1] 60
*END

*D_NET c_out 2.4
*CONN
*I u_coder:dout O
*I u_rtop:D I
*CAP
1 u_coder:dout 1.2
2 u_rtop:D 1.2
*RES
1 u_coder:dout u_rtop:D 80
*END

*D_NET q_top 0.8
*CONN
*I u_rtop:QN O
*I u_obuf:A I
*CAP
1 u_rtop:QN 0.4
2 u_obuf:A 0.4
*RES
1 u_rtop:QN u_obuf:A 10
*END

*D_NET dout 1.6
*CONN
*I u_obuf:Y O
*P dout O
*CAP
1 u_obuf:Y 0.8
2 dout 0.8
*RES
1 u_obuf:Y dout 40
*END
