# Planted change lists and the latency report's reason rules, for report_reasons.tcl
package require json
package require json::write

namespace eval plant {
  variable strings {format design fingerprint problem_digest name master orient cell pin to mode corner edge reason
    driver min_layer max_layer}
}

# JSON text of one change-list value, typed by its key. An unknown key stops the write rather
# than guess a type.
proc plant::encode {key value} {
  variable strings
  if {$key in $strings} { return [json::write string $value] }

  # Summary's cells is a count, not the cell list
  if {[string is double -strict $value]} { return $value }
  switch -- $key {
    new { return [expr {$value ? "true" : "false"}] }
    disconnect - loads { return [json::write array {*}[lmap item $value {json::write string $item}]] }
    origin { return [json::write array {*}$value] }
    route { return [json::write array {*}[lmap point $value {json::write array {*}$point}]] }
    cells - moves - nets - predicted - flagged { return [json::write array {*}[lmap item $value {encode_object $item}]] }
    ndr - summary { return [encode_object $value] }
    floor_ps - skew_ps - insertion_ps { return [numbers $value] }
  }
  error "no JSON type known for change-list key $key"
}

proc plant::encode_object {object} {
  set members {}
  dict for {key value} $object { lappend members $key [encode $key $value] }
  return [json::write object {*}$members]
}

# {MODE: {CORNER: ps}}
proc plant::numbers {value} {
  if {[string is double -strict $value]} { return $value }
  set members {}
  dict for {key item} $value { lappend members $key [numbers $item] }
  return [json::write object {*}$members]
}

proc plant::write_changes {path changes} {
  set channel [open $path w]
  puts $channel [encode_object $changes]
  close $channel
}

proc plant::round_trip {changes path} {
  if {[catch {write_changes $path $changes} message]} {
    check::that 0 "change list can be written again: $message"
    return 0
  }
  return [expr {[json::json2dict [check::read_text $path]] eq $changes}]
}

# The change-list net that has PIN among its loads
proc plant::net_to {changes pin} {
  set found [lmap net [dict get $changes nets] {expr {$pin in [dict get $net loads] ? $net : [continue]}}]
  if {[llength $found] != 1} { check::abort "$pin is a load of exactly one change-list net ([llength $found] found)" }
  return [lindex $found 0]
}

proc plant::set_length {changes name length} {
  set nets {}
  foreach net [dict get $changes nets] {
    if {[dict get $net name] eq $name} { dict set net length_um [format %.3f $length] }
    lappend nets $net
  }
  dict set changes nets $nets
  return $changes
}

# Target of PIN moved by DELTA ps, at CORNER or at every corner when empty. The planned arrival
# stays, so that the common offset does not follow the target.
proc plant::move_targets {changes pin corner delta} {
  set rows {}
  set moved 0
  foreach row [dict get $changes predicted] {
    if {[dict get $row pin] eq $pin && ($corner eq "" || [dict get $row corner] eq $corner)} {
      dict set row target_ps [format %.3f [expr {[dict get $row target_ps] + $delta}]]
      incr moved
    }
    lappend rows $row
  }
  if {$moved == 0} { check::abort "the change list predicts $pin [expr {$corner eq "" ? "" : "at $corner"}]" }
  dict set changes predicted $rows
  return $changes
}

namespace eval reasons {
  variable reasons {corner_conflict mode_conflict channel_capacity slew_floor scheduled_offset legalisation_shift
    hold_margin derate_hold slew_window route_length route_resistance unexplained}

  # Figures are written rounded to the ps or um thousandth, so derived ones are compared with this slack
  variable slack 0.005
}

proc reasons::listing {items} {
  return [expr {$items eq {} ? "" : ": [join [lrange $items 0 11] {; }][expr {[llength $items] > 12 ? " ..." : ""}]"}]
}

proc reasons::number {value} { return [string is double -strict $value] }

proc reasons::near {a b} {
  variable slack
  return [expr {[number $a] && [number $b] && abs($a - $b) <= $slack}]
}

proc reasons::median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set upper [lindex $sorted [expr {$count / 2}]]
  set lower [lindex $sorted [expr {($count - 1) / 2}]]
  return [expr {($lower + $upper) / 2.0}]
}

# Origin and orientation of every new cell in the replayed database
proc reasons::placed_cells {name odb changes} {
  set names [lmap cell [dict get $changes cells] {dict get $cell name}]
  set result [session::run $name "read_db [list $odb]
    set block \[ord::get_db_block\]
    foreach name [list $names] {
      set inst \[\$block findInst \$name\]
      if {\$inst eq \"NULL\"} { error \"\$name is not in the replayed database\" }
      design::result \$name \[list {*}\[\$inst getLocation\] \[\$inst getOrient\]\]
    }"]
  if {[dict exists $result session_error]} { check::abort "new cells of $odb: [dict get $result session_error]" }
  return $result
}

# Every failing finding of the reason rules and the planted rows, as messages. A report that cannot
# be read or checked is one failure, never an empty list.
proc reasons::verdict {report changes problem placed expected} {
  set failures {}
  if {[catch {rules $report $changes $problem $placed} findings]} {
    return [list "report $report cannot be checked: $findings"]
  }
  foreach finding [concat $findings [planted_findings $report $expected]] {
    if {![lindex $finding 1]} { lappend failures [lindex $finding 2] }
  }
  return $failures
}

proc reasons::load_json {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [json::json2dict $text]
}

proc reasons::row_key {row} {
  return [list [dict get $row pin] [dict get $row mode] [dict get $row corner] [dict get $row edge]]
}

# Rows of the report named by EXPECTED ({pin mode corner edge reason}) carry that reason
proc reasons::planted_findings {report expected} {
  if {[catch {load_json $report} data] || [catch {dict get $data entries} entries]} {
    return [list [list planted 0 "report $report has entries to find the planted rows in"]]
  }
  set rows {}
  foreach row $entries {
    if {[catch {row_key $row} key]} { return [list [list planted 0 "an entry lacks pin, mode, corner or edge"]] }
    dict set rows $key $row
  }
  set findings {}
  foreach item $expected {
    set key [lrange $item 0 3]
    set reason [lindex $item 4]
    if {![dict exists $rows $key]} {
      lappend findings [list planted 0 "planted row $key is in the report"]
      continue
    }
    set row [dict get $rows $key]
    set written [expr {[dict exists $row reason] ? [dict get $row reason] : "(none)"}]
    set flag [expr {[dict exists $row in_tolerance] ? [dict get $row in_tolerance] : "(none)"}]
    lappend findings [list planted [expr {$written eq $reason && [string is false -strict $flag]}] \
      "planted row $key has reason $reason and in_tolerance false (written '$written', $flag)"]
  }
  return $findings
}

# Findings {rule passed message} of the report against the specification's rules, worked out
# from the change list, the problem and where the new cells ended up. A missing key raises.
proc reasons::rules {report_path changes_path problem_path placed} {
  variable reasons
  variable slack
  set report [load_json $report_path]
  set changes [load_json $changes_path]
  set problem [load_json $problem_path]
  set findings {}

  # Header
  set version [dict get $report version]
  lappend findings [list format [expr {[dict get $report format] eq "kcts-latency-report" && $version eq "4"}] \
    "format [dict get $report format] version $version is kcts-latency-report version 4"]
  set digest [session::sha256 $changes_path]
  lappend findings [list digest [expr {[dict get $report changes_digest] eq $digest}] \
    "changes_digest is the digest of the replayed change list"]
  lappend findings [list design [expr {[dict get $report design] eq [dict get $changes design]}] \
    "design [dict get $report design] is the change list's"]
  lappend findings [list parasitics [expr {[dict get $report parasitics] in {extracted estimated}}] \
    "parasitics [dict get $report parasitics] is extracted or estimated"]

  # Settings and sinks
  set tolerance [dict get $problem settings tolerance_ps]
  lassign [dict get $problem settings entry_slew_ps] low high
  set corners [dict get $problem corners]
  set held_corners [expr {"slow" in $corners ? "slow" : $corners}]
  set entry_pins {}
  set clocks {}
  foreach sink [dict get $problem sinks] {
    if {[dict get $sink kind] eq "entry"} { lappend entry_pins [dict get $sink pin] }
    dict for {mode sense} [dict get $sink modes] { dict set clocks [list [dict get $sink pin] $mode] [dict get $sense clock] }
  }
  set inputs {}
  foreach cell [dict get $problem library cells] { dict set inputs [dict get $cell name] [dict get $cell input] }

  # Change list: new cells, nets, entry flags
  set new_cells {}
  foreach cell [dict get $changes cells] { dict set new_cells [dict get $cell name] $cell }
  set trunk_driven {}
  foreach net [dict get $changes nets] {
    if {[dict exists $new_cells [lindex [split [dict get $net driver] /] 0]]} {
      lappend trunk_driven {*}[dict get $net loads]
    }
  }
  set entry_flags {}
  foreach flag [dict get $changes flagged] {
    if {[dict exists $flag to]} { continue }
    set key [list [dict get $flag pin] [dict get $flag mode] [dict get $flag corner]]
    if {![dict exists $entry_flags $key]} { dict set entry_flags $key [dict get $flag reason] }
  }
  set predicted {}
  foreach row [dict get $changes predicted] { dict set predicted [row_key $row] $row }

  # Routed lengths and moved cells
  set routed {}
  set resistances {}
  foreach net [dict get $report nets] {
    dict set routed [dict get $net name] [dict get $net routed_um]
    dict set resistances [dict get $net name] [list [dict get $net resistance_ohm] [dict get $net wire_ohm]]
  }
  set moved {}
  dict for {name cell} $new_cells {
    if {![dict exists $placed $name]} { error "no placement found for new cell $name" }
    lassign [dict get $placed $name] x y
    if {[list $x $y] ne [dict get $cell origin]} { lappend moved $name }
  }

  # Rows, one per predicted row
  set rows {}
  set wrong {}
  foreach row [dict get $report entries] {
    set key [row_key $row]
    if {[dict exists $rows $key]} { lappend wrong "$key repeated" }
    if {![dict exists $predicted $key]} { lappend wrong "$key not predicted" }
    dict set rows $key $row
  }
  foreach key [dict keys $predicted] {
    if {![dict exists $rows $key]} { lappend wrong "$key missing" }
  }
  lappend findings [list rows [expr {$wrong eq {}}] "one entry per predicted row[listing $wrong]"]

  # Figures and the common offset
  set wrong {}
  set differences {}
  foreach {key row} $rows {
    lassign $key pin mode corner edge
    foreach field {target_ps planned_ps slew_ps} {
      if {![number [dict get $row $field]]} { lappend wrong "$key $field [dict get $row $field]" }
    }
    if {[dict exists $predicted $key]} {
      set prediction [dict get $predicted $key]
      if {![near [dict get $row target_ps] [dict get $prediction target_ps]] ||
          ![near [dict get $row planned_ps] [dict get $prediction arrival_ps]]} {
        lappend wrong "$key target and planned are not the predicted [dict get $prediction target_ps] and [dict get $prediction arrival_ps]"
      }
    }
    set achieved [dict get $row achieved_ps]
    if {$achieved eq "null"} {
      foreach field {error_ps balance_error_ps} {
        if {[dict get $row $field] ne "null"} { lappend wrong "$key has no arrival but $field [dict get $row $field]" }
      }
      continue
    }
    if {![number $achieved]} {
      lappend wrong "$key achieved_ps $achieved"
      continue
    }
    if {![near [dict get $row error_ps] [expr {$achieved - [dict get $row target_ps]}]]} {
      lappend wrong "$key error_ps [dict get $row error_ps] is not achieved less target"
    }
    if {$pin in $trunk_driven} {
      if {![dict exists $clocks [list $pin $mode]]} { error "the problem's sinks give $pin no clock in mode $mode" }
      set group [list $mode $corner $edge [dict get $clocks [list $pin $mode]]]
      dict lappend differences $group [expr {$achieved - [dict get $row planned_ps]}]
    }
  }
  set offsets {}
  dict for {group values} $differences { dict set offsets $group [median $values] }
  set balances {}
  foreach {key row} $rows {
    lassign $key pin mode corner edge
    if {[dict get $row achieved_ps] eq "null"} { continue }
    set offset 0.0
    if {$pin in $trunk_driven} { set offset [dict get $offsets [list $mode $corner $edge [dict get $clocks [list $pin $mode]]]] }
    set balance [expr {[dict get $row error_ps] - $offset}]
    dict set balances $key $balance
    if {![near [dict get $row balance_error_ps] $balance]} {
      lappend wrong "$key balance_error_ps [dict get $row balance_error_ps] against [format %.3f $balance]"
    }
  }
  lappend findings [list figures [expr {$wrong eq {}}] \
    "target, planned, error and balance error of every entry follow the change list and the offset rule[listing $wrong]"]

  # Reasons, in the specification's order. A figure within rounding of a bound may fall either way,
  # so both outcomes are allowed there.
  set wrong {}
  set expected_reasons {}
  foreach {key row} $rows {
    lassign $key pin mode corner edge
    set options {}
    if {[dict get $row achieved_ps] eq "null"} {
      lappend options unexplained
    } else {
      set balance [dict get $balances $key]
      set out_cases [expr {abs(abs($balance) - $tolerance) <= $slack ? {0 1} : [expr {abs($balance) > $tolerance}]}]
      set slew [dict get $row slew_ps]
      set held [expr {$pin in $entry_pins && $corner in $held_corners}]
      set slew_cases 0
      if {$held} {
        set outside [expr {$slew < $low || $slew > $high}]
        set edge_case [expr {abs($slew - $low) <= $slack || abs($slew - $high) <= $slack}]
        set slew_cases [expr {$edge_case ? {0 1} : $outside}]
      }
      foreach out $out_cases {
        foreach outside $slew_cases {
          lappend options [reason_of $key $balance $out $outside $entry_flags $changes $routed $resistances $moved \
            $new_cells $inputs]
        }
      }
    }
    set options [lsort -unique $options]
    dict set expected_reasons $key $options
    set reason [dict get $row reason]
    set flag [dict get $row in_tolerance]
    if {![string is boolean -strict $flag]} {
      lappend wrong "$key in_tolerance $flag"
      continue
    }
    if {$reason ni $options} {
      lappend wrong "$key reason '$reason' where the rules give '[join $options {' or '}]'"
    }
    if {$reason ni [concat [list ""] $reasons]} { lappend wrong "$key reason '$reason' is not a listed reason" }
    if {[string is true $flag] != ($reason eq "")} { lappend wrong "$key in_tolerance $flag with reason '$reason'" }
  }
  lappend findings [list reasons [expr {$wrong eq {}}] \
    "every entry's reason and in_tolerance follow the reason rules (tolerance $tolerance ps, window $low to $high ps\
     at $held_corners)[listing $wrong]"]

  # Summary
  set summary [dict get $report summary]
  set pairs [lsort -unique [lmap {key row} $rows {lrange $key 1 2}]]
  set written_pairs {}
  dict for {mode corners} $summary {
    foreach corner [dict keys $corners] { lappend written_pairs [list $mode $corner] }
  }
  lappend findings [list summary_keys [expr {[lsort $written_pairs] eq $pairs}] \
    "summary has the modes and corners of the entries ([lsort $written_pairs] against $pairs)"]
  foreach pair $pairs {
    lassign $pair mode corner
    set figures [dict get $summary $mode $corner]
    set count 0
    set out 0
    set unexplained 0
    set worst_error 0.0
    set worst_balance 0.0
    set arrivals {}
    foreach {key row} $rows {
      if {[lrange $key 1 2] ne $pair} { continue }
      incr count
      if {[dict get $row reason] ne ""} { incr out }
      if {[dict get $row reason] eq "unexplained"} { incr unexplained }
      if {[dict get $row achieved_ps] eq "null"} { continue }
      set worst_error [expr {max($worst_error, abs([dict get $row error_ps]))}]
      set worst_balance [expr {max($worst_balance, abs([dict get $row balance_error_ps]))}]
      dict lappend arrivals [lindex $key 3] [dict get $row achieved_ps]
    }
    set spread 0.0
    dict for {edge values} $arrivals {
      set sorted [lsort -real $values]
      set spread [expr {max($spread, [lindex $sorted end] - [lindex $sorted 0])}]
    }
    set counts [list [dict get $figures entries] [dict get $figures out_of_tolerance] [dict get $figures unexplained]]
    lappend findings [list summary_counts [expr {$counts eq [list $count $out $unexplained]}] \
      "$mode $corner summary entries, out_of_tolerance and unexplained ($counts) count the rows ($count $out $unexplained)"]
    set wrong {}
    foreach field {worst_error_ps worst_balance_error_ps spread_ps} value [list $worst_error $worst_balance $spread] {
      set written [dict get $figures $field]
      if {![number $written] || ![near [expr {abs($written)}] $value]} { lappend wrong "$field $written against [format %.3f $value]" }
    }

    # Every clock with trunk-driven pins has its offset, and any other clock written has none
    set written_offsets [dict get $figures offset_ps]
    dict for {group value} $offsets {
      lassign $group group_mode group_corner edge clock
      if {[list $group_mode $group_corner] ne $pair} { continue }
      set written [expr {[dict exists $written_offsets $clock $edge] ? [dict get $written_offsets $clock $edge] : "none"}]
      if {![near $written $value]} { lappend wrong "offset_ps $clock $edge $written against [format %.3f $value]" }
    }
    dict for {clock edges} $written_offsets {
      dict for {edge written} $edges {
        if {![dict exists $offsets [list $mode $corner $edge $clock]] && ![near $written 0.0]} {
          lappend wrong "offset_ps $clock $edge $written for a clock without trunk-driven pins"
        }
      }
    }
    lappend findings [list summary_figures [expr {$wrong eq {}}] "$mode $corner summary figures follow the rows[listing $wrong]"]
  }
  return $findings
}

# Reason of one row with its balance and the two tests decided
proc reasons::reason_of {key balance out outside entry_flags changes routed resistances moved new_cells inputs} {
  lassign $key pin mode corner edge
  if {$outside} { return slew_window }
  if {!$out} { return "" }
  if {[dict exists $entry_flags [list $pin $mode $corner]]} { return [dict get $entry_flags [list $pin $mode $corner]] }

  # Walk back from the pin through the change-list nets
  set seen {}
  while 1 {
    set found [lmap net [dict get $changes nets] {expr {$pin in [dict get $net loads] ? $net : [continue]}}]
    if {[llength $found] == 0} { return unexplained }
    if {[llength $found] > 1} { error "$pin is a load of [llength $found] change-list nets" }
    set net [lindex $found 0]
    set name [dict get $net name]
    if {![dict exists $routed $name]} { error "report has no routed length for net $name" }
    set planned [dict get $net length_um]
    set difference [expr {[dict get $routed $name] - $planned}]
    if {abs($difference) > 2.0 && abs($difference) > 0.1 * $planned &&
        (($difference > 0 && $balance > 0) || ($difference < 0 && $balance < 0))} {
      return route_length
    }
    lassign [dict get $resistances $name] extracted wire
    if {$balance > 0 && [number $extracted]} {
      if {![dict exists $wire $corner]} { error "report gives net $name no wire_ohm at $corner" }
      set wire [dict get $wire $corner]
      if {$extracted - $wire > 200.0 && $extracted - $wire > 0.1 * $wire} { return route_resistance }
    }
    set cell [lindex [split [dict get $net driver] /] 0]
    if {![dict exists $new_cells $cell]} { return unexplained }
    if {$cell in $moved} { return legalisation_shift }
    if {$cell in $seen} { error "change-list nets loop through $cell" }
    lappend seen $cell
    set master [dict get $new_cells $cell master]
    if {![dict exists $inputs $master]} { error "master $master of $cell is not in the problem's library" }
    set pin $cell/[dict get $inputs $master]
  }
}

# Findings that the planted cause is there at all, so that the reason check is not vacuous
proc reasons::cause_findings {variant report_path changes_path} {
  set report [load_json $report_path]
  set changes [load_json $changes_path]
  set findings {}
  switch $variant {
    route_length {
      foreach net [dict get $report nets] {
        foreach load {p0/clk p1/clk} {
          if {$load ni [dict get [plant::net_to $changes $load] loads] || [dict get [plant::net_to $changes $load] name] ne [dict get $net name]} { continue }
          lappend findings [list cause [expr {[dict get $net routed_um] - [dict get $net planned_um] > 2.0}] \
            "net [dict get $net name] to $load routed [dict get $net routed_um] um against [dict get $net planned_um] um planned"]
        }
      }
    }
    route_resistance {
      lappend findings [list cause [expr {[dict get $report parasitics] eq "extracted"}] \
        "the trunk was timed on its extraction ([dict get $report parasitics])"]
      foreach load {p0/clk p1/clk} {
        set name [dict get [plant::net_to $changes $load] name]
        foreach net [dict get $report nets] {
          if {[dict get $net name] ne $name} { continue }
          if {![dict exists $net resistance_ohm] || ![dict exists $net wire_ohm]} {
            lappend findings [list cause 0 "net $name to $load has resistance_ohm and wire_ohm in the report"]
            continue
          }
          set extracted [dict get $net resistance_ohm]
          dict for {corner wire} [dict get $net wire_ohm] {
            lappend findings [list cause [expr {[number $extracted] && $extracted - $wire > max(200.0, 0.1 * $wire)}] \
              "net $name to $load extracted $extracted ohm against $wire ohm from the wire figures at $corner"]
          }
        }
      }
    }
    slew_window {
      set fast_outside 0
      foreach row [dict get $report entries] {
        if {[dict get $row corner] eq "fast" && [dict get $row pin] in {p0/clk p1/clk} && [dict get $row slew_ps] > 20} {
          incr fast_outside
          lappend findings [list cause [expr {[dict get $row reason] ne "slew_window"}] \
            "[row_key $row] slew [dict get $row slew_ps] ps outside the window at the fast corner has no slew_window"]
        }
      }
      lappend findings [list cause [expr {$fast_outside > 0}] "some fast-corner entry slew lies outside the window ($fast_outside rows)"]
    }
    unexplained - trunk_stop {
      set written [dict get $report summary func slow unexplained]
      lappend findings [list cause [expr {$written >= 2}] "func slow summary counts the planted rows as unexplained ($written)"]
    }
  }
  return $findings
}

# Report text with the reason of one row replaced
proc reasons::set_reason {text pin mode corner edge reason} {
  set start 0
  while {[regexp -indices -start $start {\{[^{}]*\}} $text span]} {
    lassign $span first last
    set start [expr {$last + 1}]
    set object [string range $text $first $last]
    if {[catch {json::json2dict $object} row] || ![dict exists $row pin] || ![dict exists $row edge]} { continue }
    if {[row_key $row] ne [list $pin $mode $corner $edge]} { continue }
    if {![regsub {"reason"\s*:\s*"[^"]*"} $object "\"reason\": \"$reason\"" object]} { return "" }
    return [string replace $text $first $last $object]
  }
  return ""
}

proc reasons::rename_key {text key} {
  if {[regsub "\"$key\"(\\s*:)" $text "\"${key}_removed\"\\1" text] != 1} { return "" }
  return $text
}

# A copy of the report with TEXT must fail the checks. An empty TEXT means the edit did not apply.
proc reasons::spoiled {name text changes problem placed expected what} {
  if {$text eq ""} {
    check::that 0 "$name: the edit ($what) applies to the report"
    return
  }
  set copy [check::path $name.json]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  set failures [verdict $copy $changes $problem $placed $expected]
  check::that [expr {$failures ne {}}] "$name ($what) fails the checks[listing [lrange $failures 0 0]]"
}

proc reasons::count_reason {path reason} {
  if {[catch {load_json $path} report] || [catch {dict get $report entries} entries]} { return "" }
  set count 0
  foreach row $entries {
    if {[dict get $row reason] eq $reason} { incr count }
  }
  return $count
}

# The top flow's trunk replay script on the tiny case. ENVIRONMENT adds variables to the
# stage's own, and ROOT stands in for the project root that the script sources from. Returns
# code, output, log, out and report.
proc reasons::stage {name odb changes problem environment {root ""}} {
  if {$root eq ""} { set root $session::root }
  set case $session::case
  set work [check::path $name]
  file delete -force $work
  file mkdir $work
  file copy $changes [file join $work changes.json]
  file copy $problem [file join $work problem.json]
  set platform [file dirname [file dirname [file dirname [lindex [session::kit_liberty slow] 0]]]]
  set variables [list TOP_ROOT $root TOP_WORK $work TOP_IN $odb TOP_OUT [file join $work replayed.odb] \
    TOP_CORNERS {slow fast} PLATFORM_DIR $platform \
    SLOW_LIB_FILES [concat [session::kit_liberty slow] [list [file join $case tinyparts_slow.lib]]] \
    FAST_LIB_FILES [concat [session::kit_liberty fast] [list [file join $case tinyparts_fast.lib]]] \
    TOP_SDC [file join $case func.sdc] TOP_SDC_FUNC [file join $case func.sdc] TOP_SDC_TEST [file join $case func.sdc] \
    TOP_KIT_SLOW_LIBS [session::kit_liberty slow] TOP_KIT_FAST_LIBS [session::kit_liberty fast] \
    RCX_RULES [file join $platform rcx_patterns.rules] {*}$environment]
  set command [list env -u KCTS_ALLOW_UNEXPLAINED]
  foreach {key value} $variables { lappend command $key=$value }
  set log [file join $work stage.log]
  set code [catch {exec {*}$command timeout 900 openroad -no_init -no_splash -exit -threads 1 \
    [file join $session::root flow top trunk_replay.tcl] > $log 2>@1} message options]
  set exit 0
  if {$code} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] ne "CHILDSTATUS"} { check::abort "trunk stage did not run: $message" }
    set exit [lindex $status 2]
  }
  if {$exit == 124 || $exit > 128} { check::abort "trunk stage timed out or crashed (exit $exit, see $log)" }
  return [dict create code $exit output [check::read_text $log] log $log out [file join $work replayed.odb] \
    report [file join $work latency.json]]
}

# The tiny case exported with a test mode beside func, both on the func constraints, because the
# trunk stage replays both modes
proc reasons::export_two_modes {odb tables problem} {
  set case $session::case
  set text [check::read_text [file join $case settings.json]]
  set count [regsub -all {"(skew_target_ps|insertion_cap_ps)"\s*:\s*\{\s*"func"\s*:\s*(\{[^\}]*\})\s*\}} $text \
    {"\1": {"func": \2, "test": \2}} text]
  if {$count != 2} { check::abort "the tiny settings give skew_target_ps and insertion_cap_ps for func alone" }

  # Window top 50 ps. With both modes p0's launch plans at 40.1 ps, and under the case's own 40 ps top the slew
  # repair gives p0 a repeater that leaves it late and flagged, which would explain the planted row.
  if {[regsub {"entry_slew_ps"\s*:\s*\[\s*10\s*,\s*40\s*\]} $text {"entry_slew_ps": [10, 50]} text] != 1} {
    check::abort "the tiny settings give the 10 to 40 ps entry slew window"
  }

  set settings [check::path two_mode_settings.json]
  set channel [open $settings w]
  puts -nonewline $channel $text
  close $channel

  set sdc [file join $case func.sdc]
  set views [list slow [list [file join $case tinyparts_slow.lib]] fast [list [file join $case tinyparts_fast.lib]]]
  set liberty [list slow [session::kit_liberty slow] fast [session::kit_liberty fast]]
  file delete -force $problem
  set result [session::run export_two_modes "
    design::read_design [list $odb] slow
    source [list [session::kcts]]
    kcts::export -out [list $problem] -latency [list $tables] -modes [list [list func $sdc test $sdc]] \
      -views [list $views] -liberty [list $liberty] -settings [list $settings] -halo 2.0
    design::result code 0"]
  if {[dict exists $result session_error] || ![file exists $problem]} {
    check::abort "export of the tiny case with two modes: [dict get $result message]"
  }
  return $problem
}

# A stand-in project root whose kcts::replay raises the first summary count FIELD by one in the
# report it has written, so that the stage sees a report whose counts disagree with its rows
proc reasons::miscounting_root {name field} {
  set root [check::path $name]
  file delete -force $root
  file mkdir [file join $root tcl kcts]
  foreach entry [glob -directory $session::root -tails *] {
    if {$entry ni {tcl build}} { file link -symbolic [file join $root $entry] [file join $session::root $entry] }
  }
  set channel [open [file join $root tcl kcts kcts.tcl] w]
  puts $channel [string map [list @KCTS@ [list [file join $session::root tcl kcts kcts.tcl]] @FIELD@ $field] {
source @KCTS@
rename kcts::replay kcts::replay_as_written
proc kcts::replay {args} {
  set result [kcts::replay_as_written {*}$args]
  set path [dict get $args -report]
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp -indices {"@FIELD@"\s*:\s*([0-9]+)} $text -> span]} { error "no @FIELD@ count in $path" }
  set text [string replace $text {*}$span [expr {[string range $text {*}$span] + 1}]]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "test: summary count @FIELD@ raised by one in $path"
  return $result
}}]
  close $channel
  return $root
}
