*SPEF "IEEE 1481-1998"
*DESIGN "TINYCODER"
*DATE "case input"
*VENDOR "karratha-cts"
*PROGRAM "hand written"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
clk I
din I
dout O

*D_NET clk 0.8
*CONN
*P clk I
*I u_clkbuf:A I
*CAP
1 clk 0.8
*END

*D_NET clk_buf 2.4
*CONN
*I u_clkbuf:Y O
*I u_capture:CLK I
*I u_launch:CLK I
*CAP
1 clk_buf 2.4
*END

*D_NET din 0.5
*CONN
*P din I
*I u_capture:D I
*CAP
1 din 0.5
*END

*D_NET stage_n 0.4
*CONN
*I u_capture:QN O
*I u_launch:D I
*CAP
1 stage_n 0.4
*END

*D_NET out_n 0.3
*CONN
*I u_launch:QN O
*I u_outbuf:A I
*CAP
1 out_n 0.3
*END

*D_NET dout 0.5
*CONN
*I u_outbuf:Y O
*P dout O
*CAP
1 dout 0.5
*END
