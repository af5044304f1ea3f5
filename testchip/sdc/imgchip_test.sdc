# imgchip test mode (ps, fF)
#
# The 5 % early and late derates are not set here. The top flow's repair
# sessions and the judge apply them, each to the corner it has loaded.

source /opt/signoff/sdc.tcl

# Test clock, at twice the core period so the coders' paths, which run
# undivided in this mode, fit
set core_period 1140
set test_period [expr {2 * $core_period}]
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_input_transition 20 [get_ports test_clk]

# Test mux output, the divided clock's master as in the functional mode
create_generated_clock -name clk_root -combinational -source [get_ports test_clk] [get_pins u_tmux/Y]

# Coder clock. The bypass mux passes clk_root, so it is a combinational
# copy on the same pin as the functional mode's divided clock.
create_generated_clock -name clk_div -combinational -source [get_pins u_tmux/Y] -master_clock clk_root \
  [get_pins u_bypass/Y]

# The test mode holds test_mode high: clk is unused and the bypass mux
# passes clk_root around the divider.
set_case_analysis 1 [get_ports test_mode]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Clock limits, below the kit's Liberty limits (320 ps on cells, 227 ps at
# the memories, 184 fF and more on clock buffers from x4 up)
set_max_transition 60 -clock_path [all_clocks]
set_max_capacitance 150 [current_design]

# Data limit at every pin. The partitions' timing views carry no transition
# limit on their input pins, so without this the top's repair leaves a long
# net into a partition at any slew, which flat timing carries inside. The
# value is the kit's own cell limit.
set_max_transition 320 [current_design]

# The memories have one typical view, which stands for both corners, so
# their delays get 10 % either way. They are loaded only in flat timing.
set memories [get_lib_cells -quiet */fakeram7_256x32]
if {[llength $memories]} {
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories
}

# Resets
# Both resets assert asynchronously and are released through the
# synchronisers, so they carry a bound instead of a clocked budget.
set resets [get_ports {core_rst_n coder_rst_n}]
set_input_transition 30 $resets
set_max_delay -ignore_clock_latency [expr {0.5 * $test_period}] -from $resets
set_false_path -hold -from $resets

# Chip ports, on the test clock
set inputs [get_ports {cfg_valid cfg_addr* cfg_data* pix_valid* pix_data* out_ready}]
set outputs [all_outputs]
set_input_transition 30 $inputs
set_load 5 $outputs
set outside [at_mean_arrival clk_root]
set_input_delay {*}$outside -max [expr {0.4 * $test_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.4 * $test_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
