# OpenSTA's own transition limit at one clock pin under the small case's
# functional SDC, for the clock_limit test
source $::env(JUDGE_ROOT)/flow/judge/measure.tcl

set case $::env(JUDGE_ROOT)/tests/cases/judge/small
set netlists [list $case/tile.v $case/coder.v $case/chip.v]
foreach path [judge::liberty_files $::env(FLOW_HOME)/platforms/asap7/lib/NLDM slow $netlists] {
  read_liberty $path
}
set_cmd_units -time ps -capacitance fF
foreach netlist $netlists { read_verilog $netlist }
link_design chip
read_sdc $case/func.sdc
set_propagated_clock [all_clocks]
set report [judge::capture {report_check_types -max_slew -max_count 100 -net [get_nets u_coder/ck_leaf]}]
set checks [judge::parse_checks $report]
puts "sta_limit [lindex [dict get $checks slew u_coder/r_d0/CLK] 0]"
puts "memory_checked [dict exists $checks slew u_coder/mem/clk]"
