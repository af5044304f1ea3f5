# Test mode: test_clk at 800 ps drives everything through the mux and the bypass
create_clock -name test_clk -period 800 [get_ports test_clk]
set_case_analysis 1 [get_ports test_mode]
create_generated_clock -name clk_mux -combinational -source [get_ports test_clk] -master_clock test_clk [get_pins u_mux/Y]
create_generated_clock -name clk_div -combinational -source [get_pins u_mux/Y] -master_clock clk_mux [get_pins u_bypass/Y]

set_max_transition 60 -clock_path [all_clocks]

set_input_delay 50 -clock test_clk [get_ports din]
set_input_transition 20 [get_ports {din test_mode}]
set_output_delay 50 -clock test_clk [get_ports dout]
set_load 2 [get_ports dout]
