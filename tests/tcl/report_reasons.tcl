# Latency report reasons, each cause planted in its own copy of the tiny case
#   tclsh report_reasons.tcl route_length|route_resistance|corner_conflict|slew_window|unexplained|trunk_stop
source [file join [file dirname [info script]] lib session.tcl]
source [file join [file dirname [info script]] lib reasons.tcl]
set variant [lindex $argv 0]
if {$variant ni {route_length route_resistance corner_conflict slew_window unexplained trunk_stop}} {
  puts "report_reasons: unknown variant '$variant'"
  exit 2
}
check::begin reasons_$variant

lassign [session::prepare] odb tables problem
if {$variant eq "trunk_stop"} { set problem [reasons::export_two_modes $odb $tables [check::path two_mode_problem.json]] }
set planned [check::path planned.json]
set result [check::plan $problem $planned]
if {[dict get $result code] != 0} {
  check::abort "kcts-plan plans the tiny case: [string trim [dict get $result stderr]]"
}
set changes [check::read_json $planned]
if {![plant::round_trip $changes [check::path round_trip.json]]} {
  check::abort "the change list survives a read and a write unchanged, so that planted copies differ only where edited"
}

# The tiny case's arrivals move by well under the tolerance when a cell shifts a few sites or a
# net a few um, so the rows under test are put out of balance by moving their targets instead.
# The reason rules then have to find the planted cause behind them.
set shift 8.0

# p0 put late and p1 early by the shift, so that p0 takes REASON and p1's walk finds no cause
proc late_and_early {changes shift reason expected_name} {
  upvar 1 $expected_name expected
  set changes [plant::move_targets $changes p0/clk {} [expr {-$shift}]]
  set changes [plant::move_targets $changes p1/clk {} $shift]
  foreach corner {slow fast} {
    foreach edge {rise fall} {
      lappend expected [list p0/clk func $corner $edge $reason]
      lappend expected [list p1/clk func $corner $edge unexplained]
    }
  }
  return $changes
}

set p0_net [plant::net_to $changes p0/clk]
set p1_net [plant::net_to $changes p1/clk]
set expected {}
set copy_problem $problem

switch $variant {
  route_length {
    # Both leaf nets planned at half their length. p0 arrives late, which a longer route explains,
    # and p1 early, which it does not, so p1's walk finds no cause.
    set changes [plant::set_length $changes [dict get $p0_net name] [expr {[dict get $p0_net length_um] / 2.0}]]
    set changes [plant::set_length $changes [dict get $p1_net name] [expr {[dict get $p1_net length_um] / 2.0}]]
    set changes [late_and_early $changes $shift route_length expected]
  }
  route_resistance {
    # The problem's wire resistance halved, so that both leaf nets extract well above what its
    # figures give for their routed wire. p0 arrives late, which the extra resistance explains,
    # and p1 early, which it does not. The rule needs the extracted trunk, so this replay extracts.
    set copy_problem [check::path resistance_problem.json]
    set text [check::read_text $problem]
    set start 0
    set halved 0
    while {[regexp -indices -start $start {"r_ohm_per_um"\s*:\s*\{([^\}]*)\}} $text -> span]} {
      set figures [string range $text {*}$span]
      regsub -all {(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*(,|$)} $figures {[expr {\1 / 2.0}]\2} figures
      set figures [subst -novariables -nobackslashes $figures]
      set text [string replace $text {*}$span $figures]
      set start [expr {[lindex $span 0] + [string length $figures]}]
      incr halved
    }
    if {$halved == 0} { check::abort "the problem file gives r_ohm_per_um for its trunk layers" }
    set channel [open $copy_problem w]
    puts -nonewline $channel $text
    close $channel
    dict set changes problem_digest [session::sha256 $copy_problem]
    set platform [file dirname [file dirname [file dirname [lindex [session::kit_liberty slow] 0]]]]
    set ::env(RCX_RULES) [file join $platform rcx_patterns.rules]
    set changes [late_and_early $changes $shift route_resistance expected]
  }
  corner_conflict {
    # An entry flag on p0 gives its reason, while a pair flag from p1 gives none
    set changes [plant::move_targets $changes p0/clk slow $shift]
    set changes [plant::move_targets $changes p1/clk slow $shift]
    set flagged [dict get $changes flagged]
    lappend flagged [dict create pin p0/clk mode func corner slow error_ps [expr {-$shift}] reason corner_conflict]
    lappend flagged [dict create pin p1/clk to c0/din mode func corner slow error_ps [expr {-$shift}] reason corner_conflict]
    dict set changes flagged $flagged
    foreach edge {rise fall} {
      lappend expected [list p0/clk func slow $edge corner_conflict]
      lappend expected [list p1/clk func slow $edge unexplained]
    }
  }
  slew_window {
    # A problem whose window ends at 20 ps, below the pipelines' slow-corner entry slews. The rows
    # stay in balance and still take the reason. The fast corner is not held.
    set copy_problem [check::path window_problem.json]
    set text [check::read_text $problem]
    if {[regsub -all {"entry_slew_ps"\s*:\s*\[[^\]]*\]} $text {"entry_slew_ps": [10, 20]} text] != 1} {
      check::abort "the problem file holds exactly one entry_slew_ps window to narrow"
    }
    set channel [open $copy_problem w]
    puts -nonewline $channel $text
    close $channel
    dict set changes problem_digest [session::sha256 $copy_problem]
    foreach pin {p0/clk p1/clk} {
      foreach edge {rise fall} { lappend expected [list $pin func slow $edge slew_window] }
    }
  }
  unexplained - trunk_stop {
    set changes [plant::move_targets $changes p0/clk slow $shift]
    foreach edge {rise fall} { lappend expected [list p0/clk func slow $edge unexplained] }
  }
}

set copy [check::path changes.json]
plant::write_changes $copy $changes

# Trunk stage on the planted copy, with and without the switch, and on the plan as written
if {$variant eq "trunk_stop"} {
  set run [reasons::stage stage_stop $odb $copy $copy_problem {}]
  check::that [expr {[dict get $run code] != 0 && [string match "*unexplained rows in the latency report*" [dict get $run output]]}] \
    "the trunk stage stops on the unexplained rows (exit [dict get $run code], see [dict get $run log])"
  check::that [expr {[file exists [dict get $run out]] && [file exists [dict get $run report]]}] \
    "the stage had written the database and the report before it failed"
  if {[file exists [dict get $run report]]} {
    set stage_failures [reasons::verdict [dict get $run report] $copy $copy_problem \
      [reasons::placed_cells stage_cells [dict get $run out] $changes] $expected]
    check::that [expr {$stage_failures eq {}}] \
      "the stage's report follows the reason rules and keeps the planted rows unexplained[reasons::listing $stage_failures]"
  }

  set run [reasons::stage stage_allowed $odb $copy $copy_problem {KCTS_ALLOW_UNEXPLAINED 1}]
  check::that [expr {[dict get $run code] == 0}] "KCTS_ALLOW_UNEXPLAINED=1 lets the stage pass (exit [dict get $run code], see [dict get $run log])"
  check::that [regexp {p0/clk[^\n]*func[^\n]*slow} [dict get $run output]] "the stage prints the unexplained rows"

  set run [reasons::stage stage_planned $odb $planned $problem {}]
  set planned_code [dict get $run code]
  set unexplained [reasons::count_reason [dict get $run report] unexplained]
  if {$unexplained eq ""} {
    check::that 0 "the stage wrote a readable report for the plan as written (see [dict get $run log])"
  } else {
    check::that [expr {($unexplained == 0) == ($planned_code == 0)}] \
      "the stage on the plan as written exits $planned_code with $unexplained unexplained rows"
  }

  # The plan as written again, each summary count raised by one after replay
  foreach field {entries out_of_tolerance unexplained} {
    if {$planned_code != 0} {
      check::that 0 "the stage passes on the plan as written, so that a wrong $field count can be seen to stop it"
      continue
    }
    set root [reasons::miscounting_root root_$field $field]
    set run [reasons::stage stage_$field $odb $planned $problem {} $root]
    set raised [string match "*summary count $field raised*" [dict get $run output]]
    check::that [expr {$raised && [dict get $run code] != 0}] \
      "the trunk stage fails when the summary's $field count is one above its rows (count raised: $raised,\
       exit [dict get $run code], see [dict get $run log])"
  }
  check::done
}

# Replay of the planted copy
set report [check::path report.json]
set replayed [check::path replayed.odb]
set result [session::replay replay $odb $copy $copy_problem $replayed $report]
if {[dict get $result code] != 0 || ![file exists $report] || ![file exists $replayed]} {
  check::abort "replay of the planted change list writes a database and a report: [dict get $result message]"
}
check::that 1 "replay of the planted change list succeeds"
set placed [reasons::placed_cells placed_cells $replayed $changes]

# Every row against the reason rules, then the planted rows
set failures [reasons::verdict $report $copy $copy_problem $placed $expected]
check::that [expr {$failures eq {}}] "the report follows the reason rules and gives the planted reasons[reasons::listing $failures]"
foreach finding [reasons::planted_findings $report $expected] {
  check::that [lindex $finding 1] [lindex $finding 2]
}
foreach finding [reasons::cause_findings $variant $report $copy] {
  check::that [lindex $finding 1] [lindex $finding 2]
}

# Spoiled copies of the report must fail
set text [check::read_text $report]
set target [lindex $expected 0]
set wrong [expr {[lindex $target 4] eq "unexplained" ? "route_length" : "unexplained"}]
set edited [reasons::set_reason $text {*}[lrange $target 0 3] $wrong]
reasons::spoiled reason_copy $edited $copy $copy_problem $placed $expected \
  "[lrange $target 0 3] written as $wrong instead of [lindex $target 4]"
foreach section {entries nets summary} {
  set edited [reasons::rename_key $text $section]
  reasons::spoiled no_${section}_copy $edited $copy $copy_problem $placed $expected "report without its $section section"
}
reasons::spoiled truncated_copy [string range $text 0 [expr {[string length $text] / 2}]] $copy $copy_problem $placed \
  $expected "report cut off half way"

# Version 2 where 3 is required, and each clock's offset 1 ps high at the first mode and corner
set edited ""
if {[regexp -indices {"version"\s*:\s*(4)} $text -> span]} { set edited [string replace $text {*}$span 2] }
reasons::spoiled version_copy $edited $copy $copy_problem $placed $expected "version 2 in place of 4"
set summary [dict get [check::read_json $report] summary]
set mode [lindex [dict keys $summary] 0]
set corner [lindex [dict keys [dict get $summary $mode]] 0]
regexp -indices {"offset_ps"\s*:} $text first
foreach clock [dict keys [dict get $summary $mode $corner offset_ps]] {
  set edited ""
  set pattern [string cat {"} [string map {. \\.} $clock] {"\s*:\s*\{\s*"(?:rise|fall)"\s*:\s*(-?[0-9.eE+]+)}]
  if {[regexp -indices -start [lindex $first 0] $pattern $text -> span]} {
    set edited [string replace $text {*}$span [expr {[string range $text {*}$span] + 1.0}]]
  }
  reasons::spoiled offset_${clock}_copy $edited $copy $copy_problem $placed $expected "$mode $corner offset of $clock 1 ps high"
}

if {$variant eq "unexplained"} {
  set edited ""
  if {[regexp -indices {"unexplained"\s*:\s*([0-9]+)} $text -> span] && [string range $text {*}$span] > 0} {
    set edited [string replace $text {*}$span 0]
  }
  reasons::spoiled count_copy $edited $copy $copy_problem $placed $expected "summary counting no unexplained row"
}

check::done
