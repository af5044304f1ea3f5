# Cross-partition skew of the small case by brute force over register pairs,
# for the skew_pairs test
source $::env(JUDGE_ROOT)/flow/judge/measure.tcl

set case $::env(JUDGE_ROOT)/tests/cases/judge/small
set netlists [list $case/tile.v $case/coder.v $case/chip.v]
set corner $::env(SKEW_CORNER)
foreach path [judge::liberty_files $::env(FLOW_HOME)/platforms/asap7/lib/NLDM $corner $netlists] {
  read_liberty $path
}
set_cmd_units -time ps -capacitance fF
foreach netlist $netlists { read_verilog $netlist }
link_design chip
read_spef $case/chip.spef
foreach {instance master} {u_tile0 tile u_tile1 tile u_coder coder} {
  read_spef -path $instance $case/$master.spef
}
read_sdc $case/$::env(SKEW_MODE).sdc
set_propagated_clock [all_clocks]

# Every clock path in the case is positive, so the rising arrival at a
# register clock pin is its latency.
set registers {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  if {$instance ni {u_tile0 u_tile1 u_coder}} continue
  lappend registers [list $name $instance [get_property $pin arrival_max_rise]]
}

set count 0
set worst -1
set pairs {}
foreach launch $registers {
  lassign $launch launch_pin launch_instance launch_latency
  foreach capture $registers {
    lassign $capture capture_pin capture_instance capture_latency
    if {$launch_instance eq $capture_instance} continue
    set paths [find_timing_paths -from [get_cells -of_objects [get_pins $launch_pin]] \
                 -to [get_cells -of_objects [get_pins $capture_pin]] -unconstrained -path_delay max]
    if {![llength $paths]} continue
    incr count
    set skew [expr {abs($capture_latency - $launch_latency)}]
    set key "$launch_instance $capture_instance"
    if {![dict exists $pairs $key] || $skew > [dict get $pairs $key]} { dict set pairs $key $skew }
    if {$skew > $worst} {
      set worst $skew
      set worst_pair "$launch_pin $capture_pin"
    }
  }
}
puts "pairs $count"
puts "worst [format %.3f $worst] $worst_pair"
dict for {key skew} $pairs { puts "instances $key [format %.3f $skew]" }

# Launch of the worst setup path into one register that two launches reach
set path_end [lindex [find_timing_paths -to [get_pins u_tile1/r_in0/D] -path_delay max] 0]
puts "worst_slack_launch [get_full_name [get_property $path_end startpoint]]"
