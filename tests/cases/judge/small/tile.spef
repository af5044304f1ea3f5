*SPEF "IEEE 1481-1998"
*DESIGN "tile"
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
din[0] I
din[1] I
dout[0] O
dout[1] O

*D_NET clk 1.1
*CONN
*P clk I
*I ckbuf:A I
*CAP
1 clk 0.5
2 ckbuf:A 0.6
*RES
1 clk ckbuf:A 18
*END

*D_NET ck_root 6.0
*CONN
*I ckbuf:Y O
*I ckgate:CLK I
*I r_en:CLK I
*I r_in0:CLK I
*I r_in1:CLK I
*I r_out0:CLK I
*CAP
1 ckbuf:Y 0.4
2 ck_root:1 2.6
3 ckgate:CLK 0.6
4 r_en:CLK 0.6
5 r_in0:CLK 0.6
6 r_in1:CLK 0.6
7 r_out0:CLK 0.6
*RES
1 ckbuf:Y ck_root:1 24
2 ck_root:1 ckgate:CLK 15
3 ck_root:1 r_en:CLK 22
4 ck_root:1 r_in0:CLK 31
5 ck_root:1 r_in1:CLK 27
6 ck_root:1 r_out0:CLK 35
*END

*D_NET ck_gated 1.3
*CONN
*I ckgate:GCLK O
*I r_out1:CLK I
*CAP
1 ckgate:GCLK 0.6
2 r_out1:CLK 0.7
*RES
1 ckgate:GCLK r_out1:CLK 21
*END

*D_NET en_q 0.9
*CONN
*I r_en:QN O
*I ckgate:ENA I
*CAP
1 r_en:QN 0.4
2 ckgate:ENA 0.5
*RES
1 r_en:QN ckgate:ENA 12
*END

*D_NET tie_lo 0.6
*CONN
*I tie0:L O
*I ckgate:SE I
*CAP
1 tie0:L 0.3
2 ckgate:SE 0.3
*RES
1 tie0:L ckgate:SE 8
*END

*D_NET din[0] 1.4
*CONN
*P din[0] I
*I g1:A I
*CAP
1 din[0] 0.6
2 g1:A 0.8
*RES
1 din[0] g1:A 40
*END

*D_NET din[1] 1.2
*CONN
*P din[1] I
*I inv_in1:A I
*CAP
1 din[1] 0.6
2 inv_in1:A 0.6
*RES
1 din[1] inv_in1:A 36
*END

*D_NET din1_n 1.1
*CONN
*I inv_in1:Y O
*I r_in1:D I
*I g1:B I
*CAP
1 inv_in1:Y 0.3
2 r_in1:D 0.4
3 g1:B 0.4
*RES
1 inv_in1:Y r_in1:D 10
2 inv_in1:Y g1:B 12
*END

*D_NET s1 0.7
*CONN
*I g1:Y O
*I r_in0:D I
*CAP
1 g1:Y 0.3
2 r_in0:D 0.4
*RES
1 g1:Y r_in0:D 10
*END

*D_NET q_in0 1.2
*CONN
*I r_in0:QN O
*I r_en:D I
*I g0:A I
*CAP
1 r_in0:QN 0.4
2 r_en:D 0.4
3 g0:A 0.4
*RES
1 r_in0:QN r_en:D 14
2 r_in0:QN g0:A 11
*END

*D_NET q_in1 1.2
*CONN
*I r_in1:QN O
*I g0:B I
*I r_out1:D I
*CAP
1 r_in1:QN 0.4
2 g0:B 0.4
3 r_out1:D 0.4
*RES
1 r_in1:QN g0:B 9
2 r_in1:QN r_out1:D 16
*END

*D_NET s0 0.7
*CONN
*I g0:Y O
*I r_out0:D I
*CAP
1 g0:Y 0.3
2 r_out0:D 0.4
*RES
1 g0:Y r_out0:D 10
*END

*D_NET dout[0] 1.5
*CONN
*I r_out0:QN O
*P dout[0] O
*CAP
1 r_out0:QN 0.7
2 dout[0] 0.8
*RES
1 r_out0:QN dout[0] 45
*END

*D_NET q_out1 0.7
*CONN
*I r_out1:QN O
*I obuf1:A I
*CAP
1 r_out1:QN 0.3
2 obuf1:A 0.4
*RES
1 r_out1:QN obuf1:A 9
*END

*D_NET dout[1] 1.5
*CONN
*I obuf1:Y O
*P dout[1] O
*CAP
1 obuf1:Y 0.7
2 dout[1] 0.8
*RES
1 obuf1:Y dout[1] 42
*END
