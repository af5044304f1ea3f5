# entcoder partition constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Divided clock
# The coder runs on the core clock divided by two. Its port paths start or
# end at core-clock registers, which leaves them one core period at the top,
# so the port budgets below are shares of the core period.
set core_period 1000
set coder_period [expr {2 * $core_period}]
create_clock -name clk -period $coder_period [get_ports clk]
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

# The code tables have one typical view, which stands for both corners, so
# their delays get 10 % either way.
set memories [get_lib_cells -quiet */fakeram7_256x32]
if {[llength $memories]} {
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories
}

# Ports
# Budgets count from the registers' mean clock arrival. Every port is
# registered inside and keeps 40 % of the core period there. The outside
# delay is the rest of the coder's own period.
set outside [at_mean_arrival clk]
set input_max [expr {$coder_period - 0.4 * $core_period}]
set output_max [expr {$coder_period - 0.4 * $core_period}]
set_input_transition 30 [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Resets
# They fan out to most registers, so they get 60 % inside.
set resets [get_ports {rst_n link_rst_n}]
set_input_delay {*}$outside -max [expr {$coder_period - 0.6 * $core_period}] $resets
set_input_delay {*}$outside -min 0 $resets

# Configuration port
set_input_delay {*}$outside -max $input_max [get_ports {cfg_valid cfg_addr* cfg_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_addr* cfg_data*}]
set_output_delay {*}$outside -max $output_max [get_ports cfg_ack]
set_output_delay {*}$outside -min 0 [get_ports cfg_ack]

# Results from the pipelines
set_input_delay {*}$outside -max $input_max [get_ports {in0_* in1_*}]
set_input_delay {*}$outside -min 0 [get_ports {in0_* in1_*}]

# Code words to the merge
set_input_delay {*}$outside -max $input_max [get_ports {code_ack}]
set_input_delay {*}$outside -min 0 [get_ports {code_ack}]
set_output_delay {*}$outside -max $output_max [get_ports {code_toggle code_data* code_lane}]
set_output_delay {*}$outside -min 0 [get_ports {code_toggle code_data* code_lane}]
