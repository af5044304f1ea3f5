# R9: the judge's fast-corner latency of a divided clock equals that of a
# session with only the fast corner loaded. A session with both corners
# gives another figure, which is why the judge runs one corner a process.
source [file join [file dirname [info script]] lib.tcl]

set pin u_coder/r_d0/CLK
lassign [judge func_fast [small_inputs func fast]] code output
check {$code == 0} "judge runs"
if {$code} { puts $output; finish }
set latencies [detail func_fast latency]
check {[dict exists $latencies $pin] && [lindex [dict get $latencies $pin] 0] eq "clk_div"} "$pin is on clk_div"
set judged [lindex [dict get $latencies $pin] 1]

set arrivals {}
foreach corners {fast {slow fast}} {
  set name [join $corners _]
  lassign [run_sta $root/tests/judge/r9_reference.tcl [list R9_ROOT $root R9_CORNERS $corners] $work/$name.log] \
    code output
  check {$code == 0 && [regexp {arrival (\S+)} $output -> arrival]} "reference session with $corners runs"
  if {$code} { puts $output; finish }
  dict set arrivals $name $arrival
}

set alone [dict get $arrivals fast]
set both [dict get $arrivals slow_fast]
check {[near $judged $alone]} "judge $judged ps, fast corner alone $alone ps"
check {abs($both - $alone) > 1.0} "both corners loaded give $both ps at the fast corner, not $alone ps"
finish
