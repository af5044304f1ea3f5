# Latency report of a planned replay on the tiny case, and the same checks on spoiled copies
source [file join [file dirname [info script]] lib session.tcl]
source [file join [file dirname [info script]] lib report.tcl]
check::begin latency_report

lassign [session::prepare] odb tables problem
set changes [check::path planned.json]
set result [check::plan $problem $changes]
if {[dict get $result code] != 0} {
  check::abort "kcts-plan plans the tiny case: [string trim [dict get $result stderr]]"
}
set report [check::path report.json]
set result [session::replay replay $odb $changes $problem [check::path replayed.odb] $report]
check::that [expr {[dict get $result code] == 0}] "replay of the planned change list succeeds: [dict get $result message]"
if {![file exists $report]} { check::abort "replay wrote $report" }

# Report as written
set clean [report::findings $report $changes $problem]
foreach finding $clean {
  lassign $finding rule passed message
  check::that $passed $message
}

# Write TEXT as a copy of the report and require that RULE, which passes on the written report, fails on it
proc spoiled {name text rule changes problem clean} {
  if {$text eq ""} {
    check::that 0 "$name: the edit applies to the report"
    return
  }
  foreach finding $clean {
    if {[lindex $finding 0] eq $rule && ![lindex $finding 1]} {
      check::that 0 "$name: rule $rule passes on the written report, so the copy can show it failing"
      return
    }
  }
  set copy [check::path $name.json]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  set caught {}
  foreach finding [report::findings $copy $changes $problem] {
    lassign $finding found passed message
    if {$found eq $rule && !$passed} { lappend caught $message }
  }
  check::that [expr {$caught ne {}}] "$name: rule $rule fails on the copy[expr {$caught eq {} ? "" : ": [lindex $caught 0]"}]"
}

# Report text with FIELD VALUE pairs replaced in the entries named by EDITS ({pin mode corner edge} to
# pairs). Empty when an edit does not apply.
proc edit_rows {text edits} {
  set start 0
  set done 0
  while {[regexp -indices -start $start {\{[^{}]*\}} $text span]} {
    lassign $span first last
    set object [string range $text $first $last]
    if {![catch {json::json2dict $object} row] && [dict exists $row pin] && [dict exists $row edge]} {
      set key [list [dict get $row pin] [dict get $row mode] [dict get $row corner] [dict get $row edge]]
      if {[dict exists $edits $key]} {
        foreach {field value} [dict get $edits $key] {
          set pattern [string cat {"} $field {"\s*:\s*(-?[0-9.eE+]+|null|true|false|"[^"]*")}]
          if {![regsub $pattern $object [string cat {"} $field {": } $value] object]} { return "" }
        }
        set text [string replace $text $first $last $object]
        set last [expr {$first + [string length $object] - 1}]
        incr done
      }
    }
    set start [expr {$last + 1}]
  }
  return [expr {$done == [dict size $edits] ? $text : ""}]
}

set text [check::read_text $report]
set written [check::read_json $report]
set rows [dict get $written entries]
set problem_data [check::read_json $problem]
set changes_data [check::read_json $changes]

# Version 2 where 4 is required
set edited ""
if {[regexp -indices {"version"\s*:\s*(4)} $text -> span]} {
  set edited [string replace $text {*}$span 2]
}
spoiled version_copy $edited format $changes $problem $clean

# One clock's offset 1 ps high at the first mode and corner, in turn for every clock written there
set summary [dict get $written summary]
set mode [lindex [dict keys $summary] 0]
set corner [lindex [dict keys [dict get $summary $mode]] 0]
set clocks [dict keys [dict get $summary $mode $corner offset_ps]]
check::that [expr {[llength $clocks] >= 2}] "$mode $corner summary offset_ps has the core and the divided clock ($clocks)"
regexp -indices {"offset_ps"\s*:} $text first
foreach clock $clocks {
  set edited ""
  set pattern [string cat {"} [string map {. \\.} $clock] {"\s*:\s*\{\s*"(?:rise|fall)"\s*:\s*(-?[0-9.eE+]+)}]
  if {[regexp -indices -start [lindex $first 0] $pattern $text -> span]} {
    set value [string range $text {*}$span]
    set edited [string replace $text {*}$span [expr {$value + 1.0}]]
  }
  spoiled offset_${clock}_copy $edited offset $changes $problem $clean
}

# Offset written in the version 2 form, one figure per edge over every clock
set edited ""
if {[regexp -indices {"offset_ps"\s*:\s*(\{(?:[^{}]*\{[^{}]*\})*[^{}]*\})} $text -> span]} {
  set rise [dict get $summary $mode $corner offset_ps [lindex $clocks 0] rise]
  set fall [dict get $summary $mode $corner offset_ps [lindex $clocks 0] fall]
  set edited [string replace $text {*}$span "{\"rise\": $rise, \"fall\": $fall}"]
}
spoiled flat_offset_copy $edited offset $changes $problem $clean

# Balance errors against one offset over every clock, as version 2 took it
set new_cells [lmap cell [dict get $changes_data cells] {dict get $cell name}]
set trunk_driven {}
foreach net [dict get $changes_data nets] {
  if {[lindex [split [dict get $net driver] /] 0] in $new_cells} { lappend trunk_driven {*}[dict get $net loads] }
}
set differences {}
foreach row $rows {
  if {[dict get $row pin] ni $trunk_driven || ![string is double -strict [dict get $row achieved_ps]]} { continue }
  dict lappend differences [list [dict get $row mode] [dict get $row corner] [dict get $row edge]] \
    [expr {[dict get $row achieved_ps] - [dict get $row planned_ps]}]
}
set edits {}
foreach row $rows {
  set group [list [dict get $row mode] [dict get $row corner] [dict get $row edge]]
  if {![dict exists $differences $group] || [dict get $row pin] ni $trunk_driven} { continue }
  set balance [format %.3f [expr {[dict get $row error_ps] - [report::median [dict get $differences $group]]}]]
  dict set edits [list [dict get $row pin] {*}$group] [list balance_error_ps $balance]
}
spoiled single_offset_copy [edit_rows $text $edits] balance $changes $problem $clean

# Slow-corner entry slew 20 ps above the window on a row in tolerance
set entry_pins [lmap sink [dict get $problem_data sinks] {
  expr {[dict get $sink kind] eq "entry" ? [dict get $sink pin] : [continue]}
}]
set high [lindex [dict get $problem_data settings entry_slew_ps] 1]
set edits {}
foreach row $rows {
  if {[dict get $row corner] eq "slow" && [dict get $row pin] in $entry_pins && [dict get $row in_tolerance]} {
    set edits [dict create [list [dict get $row pin] [dict get $row mode] slow [dict get $row edge]] \
      [list slew_ps [expr {$high + 20.0}]]]
    break
  }
}
spoiled slew_copy [edit_rows $text $edits] in_tolerance $changes $problem $clean

# Arrival of a row in tolerance written as null while its errors stay
set edits {}
foreach row $rows {
  if {[dict get $row in_tolerance]} {
    set edits [dict create [list [dict get $row pin] [dict get $row mode] [dict get $row corner] [dict get $row edge]] \
      {achieved_ps null}]
    break
  }
}
spoiled null_copy [edit_rows $text $edits] fields $changes $problem $clean

# First entry in tolerance written as out of tolerance
set edited ""
if {[regexp -indices {"in_tolerance"\s*:\s*true} $text span]} {
  set edited [string replace $text {*}$span {"in_tolerance": false}]
}
spoiled flag_copy $edited in_tolerance $changes $problem $clean

# Summary counting the rising edge only, and one unexplained row too many
set edited ""
if {[regexp -indices {"entries"\s*:\s*([0-9]+)} $text -> span]} {
  set edited [string replace $text {*}$span [expr {[string range $text {*}$span] / 2}]]
}
spoiled rising_count_copy $edited summary_counts $changes $problem $clean
set edited ""
if {[regexp -indices {"unexplained"\s*:\s*([0-9]+)} $text -> span]} {
  set edited [string replace $text {*}$span [expr {[string range $text {*}$span] + 1}]]
}
spoiled unexplained_count_copy $edited summary_counts $changes $problem $clean
check::done
