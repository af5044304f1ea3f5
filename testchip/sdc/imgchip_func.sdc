# imgchip functional mode (ps, fF)
#
# The 5 % early and late derates are not set here. The top flow's repair
# sessions and the judge apply them, each to the corner it has loaded.

source /opt/signoff/sdc.tcl

# Core clock
set core_period 1140
create_clock -name clk -period $core_period [get_ports clk]
set_input_transition 20 [get_ports clk]

# Test mux output. A combinational clock here is the divided clock's master,
# so the divided clock's latency is traced from this pin and never through
# the mux's enable registers.
create_generated_clock -name clk_root -combinational -source [get_ports clk] [get_pins u_tmux/Y]

# Divided clock. It is defined on the bypass mux after the divider register,
# because the tree builder stops at a clock defined on a register output.
create_generated_clock -name clk_div -divide_by 2 -source [get_pins u_tmux/Y] -master_clock clk_root \
  [get_pins u_bypass/Y]

# The functional mode holds test_mode low: test_clk is unused and the bypass
# mux passes the divider.
set_case_analysis 0 [get_ports test_mode]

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
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from $resets
set_false_path -hold -from $resets

# Chip ports, on the core clock
# Budgets count from the registers' mean clock arrival. A partition leaves
# 60 % of the period to the outside of its registered ports, so the chip
# boundary takes 40 % and the top's wires and buffers the rest.
set inputs [get_ports {cfg_valid cfg_addr* cfg_data* pix_valid* pix_data* out_ready}]
set outputs [all_outputs]
set_input_transition 30 $inputs
set_load 5 $outputs
set outside [at_mean_arrival clk_root]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
