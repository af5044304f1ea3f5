# Functional mode: clk at 400 ps, coder on clk / 2
create_clock -name clk -period 400 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]

# The mux output is the divided clock's master so that its latency does not
# run through the mux select. The divided clock is defined on the bypass mux
# after the divider, as on the test chip.
create_generated_clock -name clk_mux -combinational -source [get_ports clk] -master_clock clk [get_pins u_mux/Y]
create_generated_clock -name clk_div -divide_by 2 -source [get_pins u_mux/Y] -master_clock clk_mux [get_pins u_bypass/Y]

set_max_transition 60 -clock_path [all_clocks]

set_input_delay 50 -clock clk [get_ports din]
set_input_transition 20 [get_ports {din test_mode}]
set_output_delay 50 -clock clk [get_ports dout]
set_load 2 [get_ports dout]
