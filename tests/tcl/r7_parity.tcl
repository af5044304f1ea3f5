# R7: clock sense kept through replay, and an odd number of added inversions refused
source [file join [file dirname [info script]] lib session.tcl]
check::begin r7_parity

# The divider drives c0 from QN. The planner's trunk and a hand-made trunk of buffers keep every
# entry's sense, while one added CKINVDC on p0's branch turns p0/clk negative, which replay must
# refuse with KCTS-32.
lassign [session::prepare] odb tables problem
set senses [session::run start_senses "design::read_design [list $odb] slow
  design::result senses \[design::clock_senses [list [file join $session::case func.sdc]]\]"]
set start [dict get $senses senses]
check::that [expr {[dict get $start c0] eq {clk_div {clk_div positive}} && [dict get $start p0] eq {clk {clk positive}}}] \
  "start database: c0 on clk_div and p0 on clk, both positive ($start)"

# The planner's own trunk for the tiny case
set planned [check::path planned.json]
if {![file executable [check::planner_path]]} {
  check::that 0 "planner [check::planner_path] is missing"
} else {
  set result [check::plan $problem $planned]
  check::that [expr {[dict get $result code] == 0}] "kcts-plan plans the tiny case: [string trim [dict get $result stderr]]"
}
if {[file exists $planned]} {
  set result [session::replay replay_planned $odb $planned $problem [check::path planned.odb] [check::path planned_report.json]]
  check::that [expr {[dict get $result code] == 0}] "replay of the planned change list succeeds: [dict get $result message]"
  if {[file exists [check::path planned.odb]]} {
    set after [session::run planned_senses "design::read_design [list [check::path planned.odb]] slow
      design::result senses \[design::clock_senses [list [file join $session::case func.sdc]]\]"]
    check::that [expr {[dict get $after senses] eq $start}] "planned trunk: every entry keeps its start clock and sense ([dict get $after senses])"
  } else {
    check::that 0 "replay wrote [check::path planned.odb]"
  }
}

# Buffers only, by hand
set even [session::change_list [check::path even.json] $problem]
set result [session::replay replay_even $odb $even $problem [check::path even.odb] [check::path even_report.json]]
check::that [expr {![dict exists $result session_error] && [dict get $result code] == 0}] \
  "replay of a buffer-only change list succeeds: [dict get $result message]"
if {[file exists [check::path even.odb]]} {
  set after [session::run even_senses "design::read_design [list [check::path even.odb]] slow
    design::result senses \[design::clock_senses [list [file join $session::case func.sdc]]\]
    design::result dump \[design::dump\]"]
  check::that [expr {[dict get $after senses] eq $start}] "every entry keeps its start clock and sense ([dict get $after senses])"
  check::that [regexp -line {^net kcts_p0 \S+ kcts_b0/Y p0/clk } [dict get $after dump]] "p0/clk is driven by kcts_b0 after replay"
} else {
  check::that 0 "replay wrote [check::path even.odb]"
}

# One inverter on p0's branch
set digest [session::sha256 $odb]
set odd [session::change_list [check::path odd.json] $problem -invert 1]
set result [session::replay replay_odd $odb $odd $problem [check::path odd.odb] [check::path odd_report.json]]
check::that [expr {[dict exists $result code] && [dict get $result code] != 0}] "replay of an odd inversion is refused"
check::that [regexp {^KCTS-32[^0-9]} "[dict get $result message] "] "the error is KCTS-32: [dict get $result message]"
check::that [string match *p0/clk* [dict get $result message]] "the error names p0/clk"
check::that [expr {![file exists [check::path odd.odb]]}] "no database was written"
check::that [expr {[session::sha256 $odb] eq $digest}] "the start database file is untouched"
check::done
