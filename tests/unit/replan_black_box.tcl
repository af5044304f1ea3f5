# Re-plan after a netlist drop, judged from the two change lists and the printed notes only
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin replan_black_box

# Figures are written to 1 fs, so two of them can differ by a little more than that after rounding
set resolution 0.002

set reasons {corner_conflict mode_conflict channel_capacity slew_floor scheduled_offset legalisation_shift
  hold_margin derate_hold}

# The four-instance case of threads_same_plan, with the coder hardened again after a drop whose
# latencies move by SLOW and FAST ps. Its netlist, SPEF and view digests change with it.
proc write_case {label slow fast revision} {
  problem::new 120 90
  foreach corner {slow fast} shift [list $slow $fast] {
    problem::master imgpipe $corner -sinks {180 185 190} -ports {{px_out output 180 190} {credit_in input 180 190}}
    problem::master entcoder $corner -revision $revision \
      -sinks [lmap value {150 175 200} {expr {$value + $shift}}] \
      -ports [list [list px_in input [expr {150 + $shift}] [expr {160 + $shift}]] \
        [list code_out output [expr {190 + $shift}] [expr {200 + $shift}]]]
  }
  problem::partition p0 imgpipe {6 6 36 38} N N 0.5
  problem::partition c0 entcoder {84 6 114 38} N N 0.5
  problem::partition p1 imgpipe {6 52 36 84} FS S 0.5
  problem::partition c1 entcoder {84 52 114 84} FS S 0.5
  problem::root 60 44
  problem::pair * * p0/px_out c0/px_in 200 50
  problem::pair * * p1/px_out c1/px_in 200 50
  problem::pair * * p0/px_out p1/credit_in 200 50
  problem::limit skew_target_ps * * 20
  return [problem::write [check::path $label.json]]
}

# Node number of a trunk cell or of one of its pins, empty for anything else
proc edge_of {name} {
  set cell [lindex [split $name /] 0]
  if {[regexp {^kcts_(0|[1-9][0-9]*)_(launch|pad(0|[1-9][0-9]*)|repeater(0|[1-9][0-9]*))$} $cell -> node]} {
    return $node
  }
  return ""
}

proc cells_by_name {changes} {
  set cells {}
  foreach cell [dict get $changes cells] {
    dict set cells [dict get $cell name] [list [dict get $cell master] [dict get $cell origin] [dict get $cell orient]]
  }
  return $cells
}

proc nets_by_name {changes} {
  set nets {}
  foreach net [dict get $changes nets] {
    dict set nets [dict get $net name] [list [dict get $net new] [dict get $net driver] \
      [lsort [dict get $net loads]] [dict get $net route] [dict get $net length_um]]
  }
  return $nets
}

proc touches_edges {net edges} {
  foreach pin [concat [list [dict get $net driver]] [dict get $net loads]] {
    if {[edge_of $pin] ne "" && [edge_of $pin] in $edges} { return 1 }
  }
  return 0
}

# Trunk tree of a change list: parent edge of every edge, and the leaf edge that drives every sink
proc trunk_tree {changes parentName leafName} {
  upvar $parentName parent $leafName leaf
  array unset parent
  array unset leaf
  foreach net [dict get $changes nets] {
    set driver [edge_of [dict get $net driver]]
    if {$driver eq ""} { continue }
    foreach load [dict get $net loads] {
      set edge [edge_of $load]
      if {$edge eq ""} {
        set leaf($load) $driver
      } elseif {$edge != $driver} {
        set parent($edge) $driver
      }
    }
  }
}

proc ancestors {parentName edge} {
  upvar $parentName parent
  set chain {}
  while {[info exists parent($edge)] && $parent($edge) ni $chain} {
    set edge $parent($edge)
    lappend chain $edge
  }
  return $chain
}

# The two lines that open the notes: the re-padded edges and the cell counts, or an empty list
proc drop_notes {label stdout} {
  set lines [lmap line [split $stdout \n] {string trim $line}]
  set start [lsearch -exact $lines notes]
  if {![check::that [expr {$start >= 0}] "$label: the printed summary has a notes block"]} { return {} }
  set first [lindex $lines [expr {$start + 1}]]
  set second [lindex $lines [expr {$start + 2}]]

  set shape [regexp {^netlist drop: (0|[1-9][0-9]*) (edges?) re-padded(?: \(([0-9 ]+)\))?$} $first -> count word list]
  if {![check::that $shape "$label: first note \"$first\" reads netlist drop: N edges re-padded (E1 E2 ...)"]} {
    return {}
  }
  set edges [expr {$list eq "" ? {} : [split $list " "]}]
  set ascending [expr {[lsort -integer -unique $edges] eq $edges && [lsearch -regexp $edges {^0[0-9]}] < 0}]
  check::that [expr {$word eq ($count == 1 ? "edge" : "edges") && [llength $edges] == $count && $ascending}] \
    "$label: $count [expr {$count == 1 ? "edge" : "edges"}] listed once each in ascending order, none listed for 0"

  set counted [regexp {^netlist drop cells: ([0-9]+) kept, ([0-9]+) resized, ([0-9]+) moved, ([0-9]+) added, ([0-9]+) removed$} \
    $second -> kept resized moved added removed]
  if {![check::that $counted "$label: second note \"$second\" reads netlist drop cells: K kept, R resized, M moved, A added, D removed"]} {
    return [list $edges {}]
  }
  return [list $edges [dict create kept $kept resized $resized moved $moved added $added removed $removed]]
}

proc cell_counts {earlier later} {
  set counts [dict create kept 0 resized 0 moved 0 added 0 removed 0]
  dict for {name cell} $earlier {
    if {![dict exists $later $name]} {
      dict incr counts removed
      continue
    }
    lassign $cell master origin orient
    lassign [dict get $later $name] new_master new_origin new_orient
    if {$new_master ne $master} {
      dict incr counts resized
    } elseif {$new_origin ne $origin || $new_orient ne $orient} {
      dict incr counts moved
    } else {
      dict incr counts kept
    }
  }
  dict for {name cell} $later {
    if {![dict exists $earlier $name]} { dict incr counts added }
  }
  return $counts
}

# Shift of every sink at each corner: its new target less its earlier one, on the active edge. Every
# sink of the case has a positive sense, so that is the rising edge, and the falling row must carry
# the rising row's error.
proc target_shifts {label earlier later} {
  global resolution
  set before {}
  foreach entry [dict get $earlier predicted] {
    dict set before [list [dict get $entry pin] [dict get $entry mode] [dict get $entry corner] [dict get $entry edge]] \
      [dict get $entry target_ps]
  }
  set shifts {}
  set errors {}
  foreach entry [dict get $later predicted] {
    set key [list [dict get $entry pin] [dict get $entry mode] [dict get $entry corner] [dict get $entry edge]]
    if {![dict exists $before $key]} {
      check::that 0 "$label: predicted row $key has no earlier row"
      continue
    }
    dict set errors [lrange $key 0 2] [dict get $entry edge] [expr {[dict get $entry arrival_ps] - [dict get $entry target_ps]}]
    if {[dict get $entry edge] ne "rise"} { continue }
    dict lappend shifts [list [dict get $entry pin] [dict get $entry corner]] \
      [expr {[dict get $entry target_ps] - [dict get $before $key]}]
  }
  set apart {}
  dict for {key pair} $errors {
    if {abs([dict get $pair rise] - [dict get $pair fall]) > 2 * $resolution} { lappend apart $key }
  }
  check::that [expr {$apart eq {}}] \
    "$label: both edges of a sink carry one error[expr {$apart eq {} ? "" : ", not at [join $apart {, }]"}]"
  return $shifts
}

# Earlier plan
set fresh [write_case fresh 0 0 ""]
set earlier_path [check::path fresh_changes.json]
set result [check::plan $fresh $earlier_path]
if {[dict get $result code] != 0} { check::abort "fresh plan exited with [dict get $result code]" }
set earlier [check::read_json $earlier_path]
set earlier_cells [cells_by_name $earlier]
set earlier_nets [nets_by_name $earlier]
trunk_tree $earlier parent leaf
check::that [expr {[dict size $earlier_cells] > 0 && [array size leaf] == 4}] \
  "fresh plan: [dict size $earlier_cells] cells, every entry behind a trunk edge"
model::load $fresh $earlier_path
set tolerance [model::setting tolerance_ps]
set quarter [expr {$tolerance / 4.0}]

# Coder latencies against the fresh plan's tables, slow and fast, in ps. Faster by 80 ps cannot be met
# by taking padding off the pipelines' branches, which arrive in less than that at the fast corner, and
# cells that add 80 ps at the fast corner add far more at the slow one.
set cases {
  slower    10  10 drop
  faster   -80 -80 drop
  slow_only  8   0 drop
  unchanged  0   0 ""
}

foreach {label slow fast revision} $cases {
  set problem [write_case $label $slow $fast $revision]
  set out [check::path ${label}_changes.json]
  set result [check::plan $problem $out --previous $earlier_path]
  if {![check::that [expr {[dict get $result code] == 0}] "$label: re-plan exited with [dict get $result code]"]} {
    continue
  }
  set later [check::read_json $out]
  set later_cells [cells_by_name $later]
  set later_nets [nets_by_name $later]

  # Kept trunk against the new tables
  model::load $problem $earlier_path
  set excess -1e9
  foreach mode [model::modes] {
    foreach corner [model::corners] {
      set bound [model::summary skew_ps $mode $corner]
      foreach pair [model::pairs] {
        if {[dict get $pair mode] ne $mode || [dict get $pair corner] ne $corner} { continue }
        set skew [model::pair_skew $mode $corner [dict get $pair from] [dict get $pair to]]
        set excess [expr {max($excess, $skew - $bound)}]
      }
    }
  }

  # Notes
  set notes [drop_notes $label [dict get $result stdout]]
  if {$notes eq ""} {
    set repadded {}
  } else {
    lassign $notes repadded noted
    set counted [cell_counts $earlier_cells $later_cells]
    if {$noted ne ""} {
      check::that [expr {$noted eq $counted}] "$label: noted cells {$noted} agree with the change lists {$counted}"
    }
  }
  if {$label eq "unchanged"} {
    check::that [expr {$notes ne "" && $repadded eq {}}] "$label: no edge re-padded"
  } else {
    check::that [expr {$excess > $tolerance / 2.0}] \
      [format "%s: the kept trunk is %.2f ps above the earlier worst skew, more than two shifts of %.2f ps can mend" \
        $label $excess $quarter]
    check::that [expr {$repadded ne {}}] "$label: at least one edge re-padded ([llength $repadded])"
  }

  # Cells of kept edges
  set changed {}
  dict for {name cell} $earlier_cells {
    if {[edge_of $name] in $repadded} { continue }
    if {![dict exists $later_cells $name] || [dict get $later_cells $name] ne $cell} {
      lappend changed "$name {$cell} -> {[expr {[dict exists $later_cells $name] ? [dict get $later_cells $name] : "gone"}]}"
    }
  }
  dict for {name cell} $later_cells {
    if {[edge_of $name] ni $repadded && ![dict exists $earlier_cells $name]} { lappend changed "$name added" }
  }
  check::that [expr {$changed eq {}}] \
    "$label: every cell of an edge not re-padded keeps its master, origin and orientation[expr {$changed eq {} ? "" : ": [join $changed {, }]"}]"

  # Nets clear of re-padded edges
  set changed {}
  foreach net [dict get $earlier nets] {
    set name [dict get $net name]
    if {[touches_edges $net $repadded]} { continue }
    if {![dict exists $later_nets $name] || [dict get $later_nets $name] ne [dict get $earlier_nets $name]} {
      lappend changed $name
    }
  }
  foreach net [dict get $later nets] {
    if {![touches_edges $net $repadded] && ![dict exists $earlier_nets [dict get $net name]]} {
      lappend changed [dict get $net name]
    }
  }
  check::that [expr {$changed eq {}}] "$label: nets clear of re-padded edges are unchanged[expr {$changed eq {} ? "" : ": $changed"}]"

  # Rest of the change list
  foreach key {design ndr moves disconnect} {
    check::that [expr {[dict get $later $key] eq [dict get $earlier $key]}] "$label: $key as in the earlier plan"
  }
  check::that [expr {[dict get $later fingerprint] eq [dict get [check::read_json $problem] fingerprint digest]}] \
    "$label: fingerprint is the new problem's"
  check::that [expr {[dict get $later problem_digest] eq [problem::sha256_file $problem]}] \
    "$label: problem_digest is the new problem file's"

  # Shifts, one per sink and corner. A sink must be re-padded once both edges moved past a quarter
  # of the tolerance, and may be once either did.
  set shifts [target_shifts $label $earlier $later]
  set split {}
  set moved_sinks {}
  set loose_sinks {}
  dict for {key values} $shifts {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$high - $low > 2 * $resolution} { lappend split [format "%s %.3f to %.3f" $key $low $high] }
    set magnitudes [lmap value $values {expr {abs($value)}}]
    if {[tcl::mathfunc::min {*}$magnitudes] > $quarter + $resolution} { lappend moved_sinks [lindex $key 0] }
    if {[tcl::mathfunc::max {*}$magnitudes] > $quarter - $resolution} { lappend loose_sinks [lindex $key 0] }
  }
  set moved_sinks [lsort -unique $moved_sinks]
  set loose_sinks [lsort -unique $loose_sinks]
  check::that [expr {$split eq {}}] \
    "$label: every active-edge target moves by one shift per sink and corner[expr {$split eq {} ? "" : ": [join $split {, }]"}]"
  if {$label eq "unchanged"} {
    check::that [expr {$loose_sinks eq {}}] "$label: every shift is 0[expr {$loose_sinks eq {} ? "" : ", not at $loose_sinks"}]"
  }

  # Re-padded edges against the shifts
  foreach sink $moved_sinks {
    if {![info exists leaf($sink)]} { continue }
    check::that [expr {$leaf($sink) in $repadded}] "$label: $sink moved by more than $quarter ps, so its leaf edge $leaf($sink) is re-padded"
  }
  set allowed {}
  foreach sink $loose_sinks {
    if {[info exists leaf($sink)]} { lappend allowed $leaf($sink) {*}[ancestors parent $leaf($sink)] }
  }
  foreach sink [array names leaf] {
    foreach edge [ancestors parent $leaf($sink)] {
      if {$edge in $allowed && $edge in $repadded} { lappend allowed $leaf($sink) }
    }
  }
  set stray [lmap edge $repadded {expr {$edge in $allowed ? [continue] : $edge}}]
  check::that [expr {$stray eq {}}] \
    "$label: re-padded edges {$repadded} are above sinks that moved more than $quarter ps {$loose_sinks}[expr {$stray eq {} ? "" : ", not $stray"}]"

  # Flags
  model::load $problem $out
  set flagged_entries {}
  foreach item [model::flagged] {
    if {[dict exists $item to]} { continue }
    lappend flagged_entries [list [dict get $item pin] [dict get $item mode] [dict get $item corner]]
  }
  set unflagged {}
  foreach entry [dict get $later predicted] {
    set error [expr {[dict get $entry arrival_ps] - [dict get $entry target_ps]}]
    set key [list [dict get $entry pin] [dict get $entry mode] [dict get $entry corner]]
    if {abs($error) > $tolerance - 1.5 + $resolution && $key ni $flagged_entries} {
      lappend unflagged [format "%s %s %.3f ps" $key [dict get $entry edge] $error]
    }
  }
  check::that [expr {$unflagged eq {}}] \
    "$label: every entry planned more than [expr {$tolerance - 1.5}] ps off its target is flagged[expr {$unflagged eq {} ? "" : ", not [join $unflagged {, }]"}]"
  set unknown [lmap item [model::flagged] {expr {[dict get $item reason] in $reasons ? [continue] : [dict get $item reason]}}]
  check::that [expr {$unknown eq {}}] "$label: every flag has a reason of the change list[expr {$unknown eq {} ? "" : ", not $unknown"}]"
  puts "$label: pin pairs"
  model::check_pairs_within_target

  # Reasons of entries that stayed put
  set earlier_reasons {}
  foreach item [dict get $earlier flagged] {
    if {![dict exists $item to]} {
      dict set earlier_reasons [list [dict get $item pin] [dict get $item mode] [dict get $item corner]] [dict get $item reason]
    }
  }
  foreach item [model::flagged] {
    if {[dict exists $item to]} { continue }
    set key [list [dict get $item pin] [dict get $item mode] [dict get $item corner]]
    set values [dict get $shifts [list [dict get $item pin] [dict get $item corner]]]
    if {[tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]] > $quarter - $resolution} { continue }
    if {![dict exists $earlier_reasons $key]} { continue }
    check::that [expr {[dict get $item reason] eq [dict get $earlier_reasons $key]}] \
      "$label: $key stayed within $quarter ps and keeps its earlier reason [dict get $earlier_reasons $key] ([dict get $item reason])"
  }

  switch $label {
    faster {
      set late {}
      foreach entry [dict get $earlier predicted] {
        if {[string match p* [dict get $entry pin]] && [dict get $entry corner] eq "fast" && [dict get $entry arrival_ps] >= -$fast} {
          lappend late [dict get $entry pin]
        }
      }
      check::that [expr {$late eq {}}] "$label: the pipelines arrive in less than [expr {-$fast}] ps at the fast corner"
      set beyond [lsort -unique [lmap item [model::flagged] {
        expr {![dict exists $item to] && abs([dict get $item error_ps]) > $tolerance ? [dict get $item pin] : [continue]}
      }]]
      check::that [expr {$beyond ne {}}] "$label: padding cannot reach the coders' targets, and entries are flagged beyond the tolerance ($beyond)"
    }
    unchanged {
      set before {}
      foreach item [dict get $earlier flagged] {
        dict set before [list [dict get $item pin] [expr {[dict exists $item to] ? [dict get $item to] : ""}] \
          [dict get $item mode] [dict get $item corner] [dict get $item reason]] [dict get $item error_ps]
      }
      set after {}
      foreach item [dict get $later flagged] {
        dict set after [list [dict get $item pin] [expr {[dict exists $item to] ? [dict get $item to] : ""}] \
          [dict get $item mode] [dict get $item corner] [dict get $item reason]] [dict get $item error_ps]
      }
      set same [expr {[lsort [dict keys $before]] eq [lsort [dict keys $after]]}]
      if {$same} {
        dict for {key error} $before {
          if {abs([dict get $after $key] - $error) > $resolution} { set same 0 }
        }
      }
      check::that $same "$label: the earlier flags come back with their reasons and errors"

      set rows {}
      foreach entry [dict get $earlier predicted] {
        dict set rows [list [dict get $entry pin] [dict get $entry mode] [dict get $entry corner] [dict get $entry edge]] $entry
      }
      set drift 0
      foreach entry [dict get $later predicted] {
        set old [dict get $rows [list [dict get $entry pin] [dict get $entry mode] [dict get $entry corner] [dict get $entry edge]]]
        foreach key {target_ps arrival_ps slew_ps} {
          set drift [expr {max($drift, abs([dict get $entry $key] - [dict get $old $key]))}]
        }
      }
      check::that [expr {$drift <= $resolution}] \
        [format "%s: targets, arrivals and slews as in the earlier plan (largest change %.3f ps)" $label $drift]
      foreach key {cells cell_area_um2 wire_um} {
        check::that [expr {abs([dict get $later summary $key] - [dict get $earlier summary $key]) <= $resolution}] \
          "$label: summary $key as in the earlier plan"
      }
    }
  }
}

check::done
