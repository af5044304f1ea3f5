# Latency report of a replay against its change list and problem
package require json

namespace eval report {
  variable reasons {corner_conflict mode_conflict channel_capacity slew_floor scheduled_offset
    legalisation_shift hold_margin derate_hold slew_window route_length unexplained}

  # Every figure is written rounded, so derived figures are compared with this slack (ps or um)
  variable slack 0.005
}

proc report::number {value} { return [string is double -strict $value] }

proc report::near {a b} {
  variable slack
  return [expr {[number $a] && [number $b] && abs($a - $b) <= $slack}]
}

proc report::listing {items} {
  return [expr {$items eq {} ? "" : ": [join $items {; }]"}]
}

proc report::load {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [json::json2dict $text]
}

# Median, with the mean of the two middle values for an even count
proc report::median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set upper [lindex $sorted [expr {$count / 2}]]
  set lower [lindex $sorted [expr {($count - 1) / 2}]]
  return [expr {($lower + $upper) / 2.0}]
}

# Findings as {rule passed message}. A rule that cannot be evaluated is a failing finding of rule
# "readable", never a silent pass.
proc report::findings {report_path changes_path problem_path} {
  set findings {}
  if {[catch {findings_of $report_path $changes_path $problem_path findings} message]} {
    lappend findings [list readable 0 "report $report_path can be checked against its change list: $message"]
  }
  return $findings
}

proc report::findings_of {report_path changes_path problem_path findings_name} {
  upvar $findings_name findings
  variable reasons
  variable slack
  set report [load $report_path]
  set changes [load $changes_path]
  set problem [load $problem_path]
  set tolerance [dict get $problem settings tolerance_ps]

  # Header
  set format [dict get $report format]
  set version [dict get $report version]
  lappend findings [list format [expr {$format eq "kcts-latency-report" && $version eq "4"}] \
    "format $format version $version is kcts-latency-report version 4"]
  set design [dict get $report design]
  lappend findings [list design [expr {$design eq [dict get $changes design] && $design eq [dict get $problem design]}] \
    "design $design is the change list's [dict get $changes design] and the problem's [dict get $problem design]"]
  set digest [lindex [exec sha256sum $changes_path] 0]
  lappend findings [list digest [expr {[dict get $report changes_digest] eq $digest}] \
    "changes_digest [dict get $report changes_digest] is the SHA-256 of the change list ($digest)"]

  # Clock of every sink in each of its modes, entry pins and the slew window
  set clocks {}
  set entry_pins {}
  foreach sink [dict get $problem sinks] {
    dict for {mode sense} [dict get $sink modes] { dict set clocks [list [dict get $sink pin] $mode] [dict get $sense clock] }
    if {[dict get $sink kind] eq "entry"} { lappend entry_pins [dict get $sink pin] }
  }
  lassign [dict get $problem settings entry_slew_ps] low high
  set corners [dict get $problem corners]
  set held_corners [expr {"slow" in $corners ? "slow" : $corners}]

  # Rows against the predicted list
  set predicted {}
  foreach row [dict get $changes predicted] {
    dict set predicted [list [dict get $row pin] [dict get $row mode] [dict get $row corner] [dict get $row edge]] $row
  }
  set entries {}
  set duplicates {}
  foreach row [dict get $report entries] {
    set key [list [dict get $row pin] [dict get $row mode] [dict get $row corner] [dict get $row edge]]
    if {[dict exists $entries $key]} { lappend duplicates $key }
    dict set entries $key $row
  }
  set wrong [lmap key $duplicates {string cat "$key repeated"}]
  foreach key [dict keys $predicted] {
    if {![dict exists $entries $key]} { lappend wrong "$key missing" }
  }
  foreach key [dict keys $entries] {
    if {![dict exists $predicted $key]} { lappend wrong "$key not predicted" }
  }
  lappend findings [list rows [expr {$wrong eq {}}] "one entry per predicted row ([dict size $predicted] predicted,\
    [llength [dict get $report entries]] entries)[listing $wrong]"]

  # A row without an arrival has all three timed figures null, and its reason is unexplained
  set bad {}
  set arrived {}
  foreach {key row} $entries {
    foreach field {target_ps planned_ps slew_ps} {
      if {![number [dict get $row $field]]} { lappend bad "$key $field [dict get $row $field]" }
    }
    set timed [lmap field {achieved_ps error_ps balance_error_ps} {dict get $row $field}]
    if {$timed eq {null null null}} {
      if {[dict get $row reason] ne "unexplained" || ![string is false -strict [dict get $row in_tolerance]]} {
        lappend bad "$key has no arrival but reason '[dict get $row reason]' and in_tolerance [dict get $row in_tolerance]"
      }
    } elseif {[number [lindex $timed 0]] && [number [lindex $timed 1]] && [number [lindex $timed 2]]} {
      dict set arrived $key $row
    } else {
      lappend bad "$key achieved, error and balance error $timed"
    }
    if {![string is boolean -strict [dict get $row in_tolerance]]} { lappend bad "$key in_tolerance [dict get $row in_tolerance]" }
  }
  lappend findings [list fields [expr {$bad eq {}}] \
    "every entry's figures are numbers, or null together where no arrival reached it, and in_tolerance a boolean[listing $bad]"]
  if {$bad ne {}} { return }

  set target {}
  set planned {}
  foreach {key row} $entries {
    if {![dict exists $predicted $key]} { continue }
    set prediction [dict get $predicted $key]
    if {![near [dict get $row target_ps] [dict get $prediction target_ps]]} {
      lappend target "$key [dict get $row target_ps] against [dict get $prediction target_ps]"
    }
    if {![near [dict get $row planned_ps] [dict get $prediction arrival_ps]]} {
      lappend planned "$key [dict get $row planned_ps] against [dict get $prediction arrival_ps]"
    }
  }
  lappend findings [list target [expr {$target eq {}}] "target_ps is the predicted target on every entry[listing $target]"]
  lappend findings [list planned [expr {$planned eq {}}] "planned_ps is the predicted arrival on every entry[listing $planned]"]

  set wrong {}
  foreach {key row} $arrived {
    set expected [expr {[dict get $row achieved_ps] - [dict get $row target_ps]}]
    if {![near [dict get $row error_ps] $expected]} {
      lappend wrong "$key [dict get $row error_ps] against [format %.3f $expected]"
    }
  }
  lappend findings [list error [expr {$wrong eq {}}] "error_ps is achieved_ps less target_ps on every entry[listing $wrong]"]

  # Pins on a net that a new cell drives
  set new_cells [lmap cell [dict get $changes cells] {dict get $cell name}]
  set trunk_driven {}
  foreach net [dict get $changes nets] {
    if {[lindex [split [dict get $net driver] /] 0] in $new_cells} { lappend trunk_driven {*}[dict get $net loads] }
  }

  # Common offset per mode, corner, edge and clock
  set differences {}
  foreach {key row} $arrived {
    lassign $key pin mode corner edge
    if {$pin ni $trunk_driven} { continue }
    if {![dict exists $clocks [list $pin $mode]]} { error "the problem's sinks give $pin no clock in mode $mode" }
    set clock [dict get $clocks [list $pin $mode]]
    dict lappend differences [list $mode $corner $edge $clock] [expr {[dict get $row achieved_ps] - [dict get $row planned_ps]}]
  }
  set summary [dict get $report summary]
  set taken [lsort -unique [lmap group [dict keys $differences] {lrange $group 0 2}]]
  foreach group [lsort -unique [lmap {key row} $entries {lrange $key 1 3}]] {
    if {$group ni $taken} {
      lappend findings [list offset 0 "[join $group] has a pin driven by a trunk cell to take the offset over"]
    }
  }
  set offsets {}
  foreach group [lsort [dict keys $differences]] {
    lassign $group mode corner edge clock
    set values [dict get $differences $group]
    set median [median $values]
    dict set offsets $group $median
    set written [expr {[dict exists $summary $mode $corner offset_ps $clock $edge] ?
      [dict get $summary $mode $corner offset_ps $clock $edge] : "none"}]
    lappend findings [list offset [near $written $median] "$mode $corner $clock $edge summary offset_ps $written is the\
      median [format %.3f $median] of achieved less planned over [llength $values] trunk-driven pins"]
  }

  # Balance against the offset of the pin's clock
  set wrong {}
  foreach {key row} $arrived {
    lassign $key pin mode corner edge
    set offset 0.0
    if {$pin in $trunk_driven} { set offset [dict get $offsets [list $mode $corner $edge [dict get $clocks [list $pin $mode]]]] }
    set expected [expr {[dict get $row error_ps] - $offset}]
    if {![near [dict get $row balance_error_ps] $expected]} {
      lappend wrong "$key [dict get $row balance_error_ps] against [format %.3f $expected]"
    }
  }
  set shifted {}
  foreach key [dict keys $entries] {
    if {[lindex $key 0] in $trunk_driven} { lappend shifted [lindex $key 0] }
  }
  set shifted [lsort -unique $shifted]
  lappend findings [list balance [expr {$wrong eq {}}] "balance_error_ps is error_ps less its clock's offset on\
    trunk-driven pins ($shifted) and error_ps elsewhere[listing $wrong]"]

  # Tolerance and reasons
  set wrong {}
  set unreasoned {}
  foreach {key row} $arrived {
    lassign $key pin mode corner edge
    set balance [expr {abs([dict get $row balance_error_ps])}]
    set slew [dict get $row slew_ps]
    set held [expr {$pin in $entry_pins && $corner in $held_corners}]
    set flag [expr {[dict get $row in_tolerance] ? 1 : 0}]

    # A figure within rounding of its bound can be written either way
    set near_bound [expr {abs($balance - $tolerance) <= $slack ||
      ($held && (abs($slew - $low) <= $slack || abs($slew - $high) <= $slack))}]
    set outside [expr {$held && ($slew < $low || $slew > $high)}]
    if {!$near_bound && $flag != ($balance <= $tolerance && !$outside)} {
      lappend wrong "$key balance [dict get $row balance_error_ps] slew $slew in_tolerance [dict get $row in_tolerance]"
    }
    if {!$near_bound && $outside && [dict get $row reason] ne "slew_window"} {
      lappend wrong "$key slew $slew outside the window with reason '[dict get $row reason]'"
    }
  }
  foreach {key row} $entries {
    set reason [dict get $row reason]
    if {[dict get $row in_tolerance] ? $reason ne "" : $reason ni $reasons} {
      lappend unreasoned "$key in_tolerance [dict get $row in_tolerance] reason '$reason'"
    }
  }
  lappend findings [list in_tolerance [expr {$wrong eq {}}] "in_tolerance is set exactly where |balance_error_ps| <=\
    tolerance_ps $tolerance and the slew lies in the window $low to $high ps where held ($held_corners)[listing $wrong]"]
  lappend findings [list reason [expr {$unreasoned eq {}}] \
    "reason is empty on every entry in tolerance and a listed reason on every other[listing $unreasoned]"]

  # Summary
  set pairs [lsort -unique [lmap {key row} $entries {lrange $key 1 2}]]
  set written_pairs {}
  dict for {mode corners} $summary {
    foreach corner [dict keys $corners] { lappend written_pairs [list $mode $corner] }
  }
  lappend findings [list summary_keys [expr {[lsort $written_pairs] eq $pairs}] \
    "summary has exactly the modes and corners of the entries ([lsort $written_pairs] against $pairs)"]
  foreach pair $pairs {
    lassign $pair mode corner
    if {![dict exists $summary $mode $corner]} { continue }
    set figures [dict get $summary $mode $corner]
    set rows 0
    set out 0
    set unexplained 0
    set worst_error 0.0
    set worst_balance 0.0
    foreach {key row} $entries {
      if {[lrange $key 1 2] ne $pair} { continue }
      incr rows
      if {![dict get $row in_tolerance]} { incr out }
      if {[dict get $row reason] eq "unexplained"} { incr unexplained }
      if {![dict exists $arrived $key]} { continue }
      set worst_error [expr {max($worst_error, abs([dict get $row error_ps]))}]
      set worst_balance [expr {max($worst_balance, abs([dict get $row balance_error_ps]))}]
    }
    set written [lmap field {entries out_of_tolerance unexplained} {dict get $figures $field}]
    lappend findings [list summary_counts [expr {$written eq [list $rows $out $unexplained]}] \
      "$mode $corner summary entries, out_of_tolerance and unexplained ($written) count the rows of both edges\
       ($rows $out $unexplained)"]
    foreach field {worst_error_ps worst_balance_error_ps} worst [list $worst_error $worst_balance] {
      set value [dict get $figures $field]
      lappend findings [list summary_worst [expr {[number $value] && [near [expr {abs($value)}] $worst]}] \
        "$mode $corner summary $field $value is the largest magnitude over its entries ([format %.3f $worst])"]
    }

    # Offsets written for clocks that no trunk-driven pin is on must be zero
    set extra {}
    dict for {clock edges} [dict get $figures offset_ps] {
      dict for {edge value} $edges {
        if {![dict exists $offsets [list $mode $corner $edge $clock]] && ![near $value 0.0]} { lappend extra "$clock $edge $value" }
      }
    }
    lappend findings [list offset [expr {$extra eq {}}] \
      "$mode $corner summary offset_ps has no offset for a clock without trunk-driven pins[listing $extra]"]
  }

  # Nets against the change list
  set lengths {}
  foreach net [dict get $changes nets] { dict set lengths [dict get $net name] [dict get $net length_um] }
  set wrong {}
  set seen {}
  foreach net [dict get $report nets] {
    set name [dict get $net name]
    lappend seen $name
    if {![dict exists $lengths $name]} {
      lappend wrong "$name is not a net of the change list"
    } elseif {![near [dict get $net planned_um] [dict get $lengths $name]]} {
      lappend wrong "$name planned_um [dict get $net planned_um] against length_um [dict get $lengths $name]"
    }
    if {![number [dict get $net routed_um]] || [dict get $net routed_um] < 0} {
      lappend wrong "$name routed_um [dict get $net routed_um]"
    }
  }
  if {[lsort $seen] ne [lsort [dict keys $lengths]]} { lappend wrong "nets [lsort $seen] against [lsort [dict keys $lengths]]" }
  lappend findings [list nets [expr {$wrong eq {}}] \
    "one net per change-list net, planned_um its length_um and routed_um a length[listing $wrong]"]
}
