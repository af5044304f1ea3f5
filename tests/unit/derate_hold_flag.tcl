# derate_hold against hold_margin on cross-partition hold pairs
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin derate_hold_flag

# Entries i/clk and j/clk sit 870 um apart with the root half way, so each branch runs about
# 435 um on its own. Both i -> j and j -> i have +12 ps hold with ideal clocks against a 10 ps
# margin, which any x = A(j) - A(i) within 2 ps keeps. The 5 % derates on the unshared trunk
# cost P = 0.05 (D(i) + D(j)), well above 2 ps with arrivals over 150 ps, so no x keeps both
# derated slacks at the margin. The pair that x favours keeps its planned slack and loses the
# derated one while |x| < P - 2, which the 4 ps skew target ensures. At least one of the two
# must therefore be flagged derate_hold at each corner.
# k sits next to i and sends k -> j with +9 ps, below the margin before any trunk. Delaying k
# by 1 ps or more lifts its planned slack to the margin while the derate still sinks it, so a
# planner that forgot the slack before the trunk would call it derate_hold. It must keep
# hold_margin.
problem::new 900 60
foreach corner {slow fast} {
  problem::master tile $corner -sinks {90 95 100} -ports {{d_out output 100 100} {d_in input 100 100}}
}
problem::partition i tile {10 10 60 40} N N 0.1
problem::partition k tile {80 10 130 40} N N 0.5
problem::partition j tile {840 10 890 40} N N 0.9
problem::root 450 50
problem::pair * * i/d_out j/d_in 300 12
problem::pair * * j/d_out i/d_in 300 12
problem::pair * * k/d_out j/d_in 300 9
problem::setting hold_margin_ps 10
problem::setting tolerance_ps 1
problem::limit skew_target_ps * * 4
set problem [problem::write [check::path problem.json]]

# Results of the flag checks on one change list, as a list of {passed message}. Arrivals are
# the rising ones, because every entry is positive and the registers behind the ports capture
# on the rising clock.
proc hold_flag_results {changes} {
  set problem [model::problem]
  set margin [model::setting hold_margin_ps]
  set results {}

  # Arrivals and flags of this change list
  set arrival [dict create]
  foreach entry [dict get $changes predicted] {
    if {[dict get $entry edge] eq "rise"} {
      dict set arrival [dict get $entry pin] [dict get $entry mode] [dict get $entry corner] [dict get $entry arrival_ps]
    }
  }
  set flags [dict get $changes flagged]

  # derate_hold on the two-way pair
  foreach mode [model::modes] {
    foreach corner [model::corners] {
      set found {}
      foreach item $flags {
        if {[dict get $item mode] ne $mode || [dict get $item corner] ne $corner} { continue }
        if {![dict exists $item to] || [dict get $item reason] ne "derate_hold"} { continue }
        set path [list [dict get $item pin] [dict get $item to]]
        if {$path in {{i/d_out j/d_in} {j/d_out i/d_in}}} { lappend found [join $path " -> "] }
      }
      lappend results [list [expr {[llength $found] > 0}] \
        "$mode $corner i <-> j has a derate_hold pair flag ([expr {$found eq {} ? "none" : [join $found {, }]}])"]
    }
  }

  # Every derate_hold flag against its pair
  foreach item $flags {
    if {[dict get $item reason] ne "derate_hold"} { continue }
    set mode [dict get $item mode]
    set corner [dict get $item corner]
    set from [dict get $item pin]
    if {![dict exists $item to]} {
      lappend results [list 0 "$mode $corner derate_hold on $from has no to pin"]
      continue
    }
    set to [dict get $item to]
    set label "$mode $corner derate_hold $from -> $to"

    set holds {}
    foreach pair [dict get $problem timing pairs] {
      if {[dict get $pair mode] eq $mode && [dict get $pair corner] eq $corner &&
          [dict get $pair from] eq $from && [dict get $pair to] eq $to} {
        lappend holds [dict get $pair hold_ps]
      }
    }
    if {$holds eq {}} {
      lappend results [list 0 "$label names no pair of the problem"]
      continue
    }
    set hold [tcl::mathfunc::min {*}$holds]
    lappend results [list [expr {$hold >= $margin}] "$label was at or above its margin before the trunk: $hold >= $margin ps"]

    set pins [lmap pin [list $from $to] {model::entry_pin [lindex [split $pin /] 0]}]
    if {![dict exists $arrival [lindex $pins 0] $mode $corner] || ![dict exists $arrival [lindex $pins 1] $mode $corner]} {
      lappend results [list 0 "$label has no rising arrival for [join $pins { or }]"]
      continue
    }
    set offset [expr {[dict get $arrival [lindex $pins 1] $mode $corner] - [dict get $arrival [lindex $pins 0] $mode $corner]}]
    set slack [expr {$hold - $offset}]

    # Arrivals are written to 1 fs, hence the 0.01 ps allowance
    lappend results [list [expr {$slack >= $margin - 0.01}] \
      [format "%s keeps its margin on planned arrivals: %s - (%.3f) = %.3f >= %s ps" $label $hold $offset $slack $margin]]
  }

  # hold_margin on the pair short before the trunk
  foreach mode [model::modes] {
    foreach corner [model::corners] {
      set reasons {}
      foreach item $flags {
        if {[dict get $item mode] eq $mode && [dict get $item corner] eq $corner && [dict exists $item to] &&
            [dict get $item pin] eq "k/d_out" && [dict get $item to] eq "j/d_in"} {
          lappend reasons [dict get $item reason]
        }
      }
      set planned "no arrivals"
      if {[dict exists $arrival j/clk $mode $corner] && [dict exists $arrival k/clk $mode $corner]} {
        set planned [format "%.3f ps" [expr {9 - ([dict get $arrival j/clk $mode $corner] - [dict get $arrival k/clk $mode $corner])}]]
      }
      lappend results [list [expr {"hold_margin" in $reasons && "derate_hold" ni $reasons}] \
        "$mode $corner k/d_out -> j/d_in (9 ps before the trunk, $planned planned) is flagged hold_margin and not derate_hold (reasons: [expr {$reasons eq {} ? "none" : $reasons}])"]
    }
  }
  return $results
}

# A broken copy must fail at least one check
proc expect_rejected {name description changes} {
  set failures [lsearch -all -inline -index 0 [hold_flag_results $changes] 0]
  if {$failures ne {}} { puts "checker failed on $name as it must: [lindex $failures 0 1]" }
  check::that [expr {$failures ne {}}] "checker rejects the copy with $description ([llength $failures] failures)"
}

# Checks on the plan
check::plan_and_load $problem
foreach result [hold_flag_results [model::changes]] {
  check::that {*}$result
}

# Reasons swapped in the text
set text [check::read_text [check::path changes.json]]
foreach {name from to} {
  renamed_reason {"derate_hold"} {"scheduled_offset"}
  promoted_reason {"hold_margin"} {"derate_hold"}
} {
  set path [check::path changes_$name.json]
  set channel [open $path w]
  puts -nonewline $channel [string map [list $from $to] $text]
  close $channel
  expect_rejected $name "$from changed to $to" [check::read_json $path]
}

# Late arrival at j
set changes [model::changes]
dict set changes predicted [lmap entry [dict get $changes predicted] {
  if {[dict get $entry pin] eq "j/clk"} { dict set entry arrival_ps [expr {[dict get $entry arrival_ps] + 5}] }
  set entry
}]
expect_rejected late_arrival "j/clk 5 ps later" $changes
check::done
