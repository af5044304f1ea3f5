# Latency report of a replay against its change list and problem
package require json

namespace eval report {
  variable reasons {corner_conflict mode_conflict channel_capacity slew_floor scheduled_offset
    legalisation_shift hold_margin route_length unexplained}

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

proc report::median_range {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set upper [lindex $sorted [expr {$count / 2}]]
  set lower [lindex $sorted [expr {($count - 1) / 2}]]
  return [list $lower $upper]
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
  lappend findings [list format [expr {$format eq "kcts-latency-report" && $version eq "2"}] \
    "format $format version $version is kcts-latency-report version 2"]
  set design [dict get $report design]
  lappend findings [list design [expr {$design eq [dict get $changes design] && $design eq [dict get $problem design]}] \
    "design $design is the change list's [dict get $changes design] and the problem's [dict get $problem design]"]
  set digest [lindex [exec sha256sum $changes_path] 0]
  lappend findings [list digest [expr {[dict get $report changes_digest] eq $digest}] \
    "changes_digest [dict get $report changes_digest] is the SHA-256 of the change list ($digest)"]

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

  set numeric {target_ps planned_ps achieved_ps error_ps balance_error_ps slew_ps}
  set bad {}
  foreach {key row} $entries {
    foreach field $numeric {
      if {![number [dict get $row $field]]} { lappend bad "$key $field [dict get $row $field]" }
    }
    if {![string is boolean -strict [dict get $row in_tolerance]]} { lappend bad "$key in_tolerance [dict get $row in_tolerance]" }
  }
  lappend findings [list fields [expr {$bad eq {}}] "every entry's figures are numbers and in_tolerance a boolean[listing $bad]"]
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
  foreach {key row} $entries {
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

  # Common offset per mode, corner and edge
  set differences {}
  foreach {key row} $entries {
    lassign $key pin mode corner edge
    if {$pin in $trunk_driven} {
      dict lappend differences [list $mode $corner $edge] [expr {[dict get $row achieved_ps] - [dict get $row planned_ps]}]
    }
  }
  set groups [lsort -unique [lmap {key row} $entries {lrange $key 1 3}]]
  set summary [dict get $report summary]
  set offsets {}
  foreach group $groups {
    lassign $group mode corner edge
    if {![dict exists $differences $group]} {
      lappend findings [list offset 0 "$mode $corner $edge has a pin driven by a trunk cell to take the offset over"]
      continue
    }
    lassign [median_range [dict get $differences $group]] lower upper
    set written [expr {[dict exists $summary $mode $corner offset_ps $edge] ? [dict get $summary $mode $corner offset_ps $edge] : "none"}]
    set inside [expr {[number $written] && $written >= $lower - $slack && $written <= $upper + $slack}]
    if {$lower == $upper} {
      set median [format %.3f $lower]
    } else {
      set median "between [format %.3f $lower] and [format %.3f $upper]"
    }
    lappend findings [list offset $inside "$mode $corner $edge summary offset_ps $written is the median $median of achieved\
      less planned over [llength [dict get $differences $group]] trunk-driven pins"]
    dict set offsets $group [expr {$inside ? $written : ($lower + $upper) / 2.0}]
  }

  set wrong {}
  foreach {key row} $entries {
    lassign $key pin mode corner edge
    set offset [expr {$pin in $trunk_driven && [dict exists $offsets [list $mode $corner $edge]] ?
      [dict get $offsets [list $mode $corner $edge]] : 0}]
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
  lappend findings [list balance [expr {$wrong eq {}}] \
    "balance_error_ps is error_ps less the offset on trunk-driven pins ($shifted) and error_ps elsewhere[listing $wrong]"]

  # Tolerance and reasons
  set wrong {}
  set unreasoned {}
  foreach {key row} $entries {
    set balance [expr {abs([dict get $row balance_error_ps])}]
    set flag [expr {[dict get $row in_tolerance] ? 1 : 0}]
    # A balance error within rounding of the tolerance can be written either way
    if {abs($balance - $tolerance) > $slack && $flag != ($balance <= $tolerance)} {
      lappend wrong "$key balance [dict get $row balance_error_ps] in_tolerance [dict get $row in_tolerance]"
    }
    set reason [dict get $row reason]
    if {$flag ? $reason ne "" : $reason ni $reasons} {
      lappend unreasoned "$key in_tolerance [dict get $row in_tolerance] reason '$reason'"
    }
  }
  lappend findings [list in_tolerance [expr {$wrong eq {}}] \
    "in_tolerance is set exactly where |balance_error_ps| <= tolerance_ps $tolerance[listing $wrong]"]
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
    set rising 0
    set rising_out 0
    set worst_error 0.0
    set worst_balance 0.0
    foreach {key row} $entries {
      if {[lrange $key 1 2] ne $pair} { continue }
      set failed [expr {[dict get $row in_tolerance] ? 0 : 1}]
      incr rows
      incr out $failed
      if {[lindex $key 3] eq "rise"} {
        incr rising
        incr rising_out $failed
      }
      set worst_error [expr {max($worst_error, abs([dict get $row error_ps]))}]
      set worst_balance [expr {max($worst_balance, abs([dict get $row balance_error_ps]))}]
    }
    set count [dict get $figures entries]
    set count_out [dict get $figures out_of_tolerance]
    lappend findings [list summary_counts \
      [expr {($count == $rows && $count_out == $out) || ($count == $rising && $count_out == $rising_out)}] \
      "$mode $corner summary entries $count and out_of_tolerance $count_out count the same rows\
       (all rows $rows and $out, rising-edge rows $rising and $rising_out)"]
    foreach field {worst_error_ps worst_balance_error_ps} worst [list $worst_error $worst_balance] {
      set value [dict get $figures $field]
      lappend findings [list summary_worst [expr {[number $value] && [near [expr {abs($value)}] $worst]}] \
        "$mode $corner summary $field $value is the largest magnitude over its entries ([format %.3f $worst])"]
    }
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
