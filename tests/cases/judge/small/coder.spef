*SPEF "IEEE 1481-1998"
*DESIGN "coder"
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
dout O

*D_NET clk 1.0
*CONN
*P clk I
*I ckinv0:A I
*CAP
1 clk 0.4
2 ckinv0:A 0.6
*RES
1 clk ckinv0:A 15
*END

*D_NET ck_n 1.8
*CONN
*I ckinv0:Y O
*I ckinv1:A I
*CAP
1 ckinv0:Y 0.8
2 ckinv1:A 1.0
*RES
1 ckinv0:Y ckinv1:A 20
*END

*D_NET ck_leaf 7.5
*CONN
*I ckinv1:Y O
*I r_d0:CLK I
*I r_d1:CLK I
*I r_d2:CLK I
*I mem:clk I
*CAP
1 ckinv1:Y 0.5
2 ck_leaf:1 3.0
3 r_d0:CLK 0.7
4 r_d1:CLK 0.7
5 r_d2:CLK 0.7
6 mem:clk 1.9
*RES
1 ckinv1:Y ck_leaf:1 30
2 ck_leaf:1 r_d0:CLK 25
3 ck_leaf:1 r_d1:CLK 28
4 ck_leaf:1 r_d2:CLK 33
5 ck_leaf:1 mem:clk 64
*END

*D_NET tie_hi 0.5
*CONN
*I tie1:H O
*I mem:ce_in I
*CAP
1 tie1:H 0.2
2 mem:ce_in 0.3
*RES
1 tie1:H mem:ce_in 12
*END

*D_NET din[0] 1.3
*CONN
*P din[0] I
*I r_d0:D I
*CAP
1 din[0] 0.6
2 r_d0:D 0.7
*RES
1 din[0] r_d0:D 38
*END

*D_NET din[1] 1.3
*CONN
*P din[1] I
*I r_d1:D I
*CAP
1 din[1] 0.6
2 r_d1:D 0.7
*RES
1 din[1] r_d1:D 41
*END

*D_NET q0 0.8
*CONN
*I r_d0:QN O
*I x:A I
*CAP
1 r_d0:QN 0.4
2 x:A 0.4
*RES
1 r_d0:QN x:A 11
*END

*D_NET q1 1.1
*CONN
*I r_d1:QN O
*I mem:we_in I
*CAP
1 r_d1:QN 0.5
2 mem:we_in 0.6
*RES
1 r_d1:QN mem:we_in 26
*END

*D_NET rd[0] 1.0
*CONN
*I mem:rd_out[0] O
*I x:B I
*CAP
1 mem:rd_out[0] 0.5
2 x:B 0.5
*RES
1 mem:rd_out[0] x:B 29
*END

*D_NET x0 0.7
*CONN
*I x:Y O
*I r_d2:D I
*CAP
1 x:Y 0.3
2 r_d2:D 0.4
*RES
1 x:Y r_d2:D 10
*END

*D_NET dout 1.4
*CONN
*I r_d2:QN O
*P dout O
*CAP
1 r_d2:QN 0.6
2 dout 0.8
*RES
1 r_d2:QN dout 44
*END
