# Divided clock arrival at one coder register, with the fast corner alone or
# with both corners loaded (R9_CORNERS), for the R9 test
source $::env(R9_ROOT)/flow/judge/measure.tcl

set case $::env(R9_ROOT)/tests/cases/judge/small
set netlists [list $case/tile.v $case/coder.v $case/chip.v]
set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners $::env(R9_CORNERS)

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach path [judge::liberty_files $directory $corner $netlists] { read_liberty -corner $corner $path }
  }
} else {
  foreach path [judge::liberty_files $directory $corners $netlists] { read_liberty $path }
}
set_cmd_units -time ps -capacitance fF
foreach netlist $netlists { read_verilog $netlist }
link_design chip

foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$scope $case/chip.spef
  foreach {instance master} {u_tile0 tile u_tile1 tile u_coder coder} {
    read_spef {*}$scope -path $instance $case/$master.spef
  }
}
read_sdc $case/func.sdc
set_propagated_clock [all_clocks]

# The hold check's capture clock is the late arrival, as in the judge
set scope [expr {[llength $corners] > 1 ? {-corner fast} : {}}]
set report [judge::capture {
  report_checks -path_delay min -to [get_pins u_coder/r_d0/D] -format full_clock_expanded -digits 3 {*}$scope
}]
set clocked 0
foreach line [split $report \n] {
  if {[regexp {clock clk_div \(rise edge\)} $line]} { set clocked 1 }
  if {$clocked && [regexp {^\s*[-0-9.]+\s+([-0-9.]+) \^ u_coder/r_d0/CLK } $line -> arrival]} {
    puts "arrival $arrival"
    exit 0
  }
}
puts $report
error "no clk_div arrival at u_coder/r_d0/CLK"
