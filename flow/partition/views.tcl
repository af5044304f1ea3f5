# Timing view, abstract and figures of a routed partition at one corner

# Run through ORFS's 'run' target with PART_CORNER set, one corner per
# process: with both corners loaded, the fast view would take the slow
# corner's clock-to-output.
set corner $::env(PART_CORNER)
set master $::env(DESIGN_NAME)
set views $::env(PART_VIEWS)
file mkdir $views

read_db $::env(RESULTS_DIR)/6_final.odb
foreach path $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $path
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]

# Figures as constrained
set report [open $views/${master}_$corner.rpt w]
puts $report "corner $corner"
puts $report "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $report "hold_tns_ps [format %.1f [total_negative_slack -min]]"

# Insertion delay: the rising entry edge at every register and memory clock
# pin, without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  error "no clock arrival at any register of $master"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $report "clock_sinks [llength $arrivals]"
puts $report "insertion_min_ps [format %.1f [tcl::mathfunc::min {*}$arrivals]]"
puts $report "insertion_mean_ps [format %.1f $mean]"
puts $report "insertion_max_ps [format %.1f [tcl::mathfunc::max {*}$arrivals]]"
close $report

# Timing view
# The 5 % derates are taken off because the top applies its own. The memory
# derate stays: it belongs to the memory's single typical view.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${master}_$corner -cell_name $master $views/${master}_$corner.lib

# Abstract, the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$master.lef
}
