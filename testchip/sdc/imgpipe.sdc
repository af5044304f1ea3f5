# imgpipe partition constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_input_transition 20 [get_ports clk]
set_max_transition 60 -clock_path [get_clocks clk]
set_max_capacitance 150 [current_design]

# Derates
# The timing views and latency tables are written with these two taken off,
# because the top applies its own.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The line buffers have one typical view, which stands for both corners, so
# their delays get 10 % either way.
set memories [get_lib_cells -quiet */fakeram7_256x32]
if {[llength $memories]} {
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories
}

# Ports
# Budgets count from the registers' mean clock arrival. Every port is
# registered inside, and the outside of a port path may take 60 % of the
# period, which leaves 40 % to the logic on either side.
set outside [at_mean_arrival clk]
set input_max [expr {0.6 * $core_period}]
set output_max [expr {0.6 * $core_period}]
set_input_transition 30 [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Resets
# They fan out to most registers, so they get 60 % inside.
set resets [get_ports {rst_n link_rst_n}]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $resets
set_input_delay {*}$outside -min 0 $resets

# Configuration port
set_input_delay {*}$outside -max $input_max [get_ports {cfg_valid cfg_addr* cfg_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_addr* cfg_data*}]
set_output_delay {*}$outside -max $output_max [get_ports cfg_ack]
set_output_delay {*}$outside -min 0 [get_ports cfg_ack]

# Pixel stream
set_input_delay {*}$outside -max $input_max [get_ports {pix_valid pix_data*}]
set_input_delay {*}$outside -min 0 [get_ports {pix_valid pix_data*}]
set_output_delay {*}$outside -max $output_max [get_ports {pix_ready}]
set_output_delay {*}$outside -min 0 [get_ports {pix_ready}]

# Edge words to and from the neighbours
set_input_delay {*}$outside -max $input_max [get_ports {west_in_* east_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {west_in_* east_in_*}]
set_output_delay {*}$outside -max $output_max [get_ports {west_out_* east_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {west_out_* east_out_*}]

# Results to the coder
set_output_delay {*}$outside -max $output_max [get_ports {res_*}]
set_output_delay {*}$outside -min 0 [get_ports {res_*}]

# Credits from the merge
set_input_delay {*}$outside -max $input_max [get_ports {credit}]
set_input_delay {*}$outside -min 0 [get_ports {credit}]
