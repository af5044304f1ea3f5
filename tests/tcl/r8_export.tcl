# R8: export refuses a turned instance, mixed or missing tables and a stale digest
#   tclsh r8_export.tcl turned_instance|mixed_corners|missing_corner|missing_table|stale_digest
source [file join [file dirname [info script]] lib session.tcl]
set variant [lindex $argv 0]
check::begin r8_$variant

set odb [check::path placed.odb]
session::build $odb
set tables {}
foreach master {TINYPIPE TINYCODER} {
  foreach corner {slow fast} {
    lappend tables [session::latency_table [check::path [string tolower $master]_$corner.json] $master $corner]
  }
}

switch $variant {
  turned_instance {
    # p1 turned by 90 degrees, written as its own start database
    set turned [check::path turned.odb]
    set result [session::run turn "read_db [list $odb]
      set inst \[\[ord::get_db_block\] findInst p1\]
      \$inst setPlacementStatus PLACED
      \$inst setOrient R90
      \$inst setPlacementStatus FIRM
      write_db [list $turned]"]
    if {[dict exists $result session_error]} { check::abort "could not turn p1: [dict get $result session_error]" }
    set odb $turned
    set expect {KCTS-10 p1}
  }
  mixed_corners {
    # Fast table of TINYCODER taken from another netlist than its slow table
    set other [check::path other_netlist.v]
    file copy -force [file join $session::case tinyparts.v] $other
    set channel [open $other a]
    puts $channel "// netlist drop"
    close $channel
    session::latency_table [check::path tinycoder_fast.json] TINYCODER fast -netlist $other
    set expect {KCTS-11 TINYCODER}
  }
  missing_corner {
    # TINYCODER has a slow table and no fast one
    set tables [lsearch -all -inline -not $tables *tinycoder_fast*]
    set expect {KCTS-11 TINYCODER}
  }
  missing_table {
    # No table at all for TINYCODER
    set tables [lsearch -all -inline -not $tables *tinycoder*]
    set expect {KCTS-12 TINYCODER}
  }
  stale_digest {
    # Slow table of TINYPIPE characterized with the TT Liberty, not the SS set the session uses
    set typical [lmap path [session::kit_liberty slow] {string map {_SS_ _TT_} $path}]
    session::latency_table [check::path tinypipe_slow.json] TINYPIPE slow -liberty $typical
    set expect {KCTS-13 TINYPIPE}
  }
  default { check::abort "unknown variant $variant" }
}

lassign $expect code item
set digest [session::sha256 $odb]
set problem [check::path problem.json]
set result [session::export export $odb $problem $tables]
check::that [expr {![dict exists $result session_error]}] \
  "the session ran [expr {[dict exists $result session_error] ? [dict get $result session_error] : ""}]"
check::that [expr {[dict exists $result code] && [dict get $result code] != 0}] "export is refused"
check::that [regexp "^$code\[^0-9\]" "[dict get $result message] "] "the error is $code: [dict get $result message]"
set named 0
foreach name $item {
  if {[string match -nocase *$name* [dict get $result message]]} { set named 1 }
}
check::that $named "the error names [join $item { or }]"
check::that [expr {[dict exists $result unchanged] && [dict get $result unchanged]}] "the database in the session is unchanged"
check::that [expr {![file exists $problem]}] "no problem file was written"
check::that [expr {[session::sha256 $odb] eq $digest}] "the database file is untouched"
foreach table $tables {
  check::that [file exists $table] "[file tail $table] is still there"
}
check::done
