create_clock -name clk -period 400 [get_ports clk]
create_generated_clock -name clk_div -source [get_ports clk] -divide_by 2 [get_pins u_div/QN]
set_propagated_clock [all_clocks]

set_input_delay 50 -clock clk [get_ports din]
set_output_delay 50 -clock clk_div [get_ports dout]
