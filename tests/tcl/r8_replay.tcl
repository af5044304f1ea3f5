# R8: replay refuses a foreign fingerprint and items that the database lacks
#   tclsh r8_replay.tcl fingerprint|moved_instance|missing_master|missing_pin|occupied_site
source [file join [file dirname [info script]] lib session.tcl]
set variant [lindex $argv 0]
check::begin r8_$variant

lassign [session::prepare] odb tables problem
set changes [check::path changes.json]
switch $variant {
  fingerprint {
    set digest [dict get [check::read_json $problem] fingerprint digest]
    set other [string map {0 1 1 0 a b b a} $digest]
    session::change_list $changes $problem -fingerprint $other
    set expect {KCTS-30 fingerprint}
  }
  moved_instance {
    # The change list was planned before p1 moved by one site
    session::change_list $changes $problem
    set moved [check::path moved.odb]
    set result [session::run move "read_db [list $odb]
      set inst \[\[ord::get_db_block\] findInst p1\]
      lassign \[\$inst getLocation\] x y
      \$inst setPlacementStatus PLACED
      \$inst setLocation \[expr {\$x + 432}\] \$y
      \$inst setPlacementStatus FIRM
      write_db [list $moved]"]
    if {[dict exists $result session_error]} { check::abort "could not move p1: [dict get $result session_error]" }
    set odb $moved
    set expect {KCTS-30 {p1 fingerprint}}
  }
  missing_master {
    session::change_list $changes $problem -master BUFx99_ASAP7_75t_R
    set expect {KCTS-31 BUFx99_ASAP7_75t_R}
  }
  missing_pin {
    session::change_list $changes $problem -load p0/clock_in
    set expect {KCTS-31 p0/clock_in}
  }
  occupied_site {
    # kcts_b0 on the divider's own site
    session::change_list $changes $problem -origin {44.28 40.5}
    set expect {KCTS-31 {kcts_b0 u_div}}
  }
  default { check::abort "unknown variant $variant" }
}

lassign $expect code item
set digest [session::sha256 $odb]
set out [check::path replayed.odb]
set report [check::path report.json]
set result [session::replay replay $odb $changes $problem $out $report]
check::that [expr {![dict exists $result session_error]}] \
  "the session ran [expr {[dict exists $result session_error] ? [dict get $result session_error] : ""}]"
check::that [expr {[dict exists $result code] && [dict get $result code] != 0}] "replay is refused"
check::that [regexp "^$code\[^0-9\]" "[dict get $result message] "] "the error is $code: [dict get $result message]"
set named 0
foreach name $item {
  if {[string match -nocase *$name* [dict get $result message]]} { set named 1 }
}
check::that $named "the error names [join $item { or }]"
check::that [expr {[dict exists $result unchanged] && [dict get $result unchanged]}] "the database in the session is unchanged"
check::that [expr {![file exists $out]}] "no database was written"
check::that [expr {![file exists $report]}] "no latency report was written"
check::that [expr {[session::sha256 $odb] eq $digest}] "the database file is untouched"
check::done
