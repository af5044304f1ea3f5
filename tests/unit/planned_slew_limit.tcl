# Trunk slews of a plan against the clock transition limit and its 85 % margin
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin planned_slew_limit

set margin 0.85

# A slew planned exactly at a limit can read up to 0.0005 ps above it, because kcts-retime rounds to three decimals.
set rounding 0.0005

proc retimer {} {
  set path [file join [file dirname [check::planner_path]] kcts-retime]
  if {![file executable $path]} { check::abort "retimer $path is missing or not executable" }
  return $path
}

# Every pin's timing as a dict keyed by pin, mode, corner and edge, with value {arrival slew}
proc retime_all_pins {name problem changes} {
  set stdout [check::path $name.retime.stdout]
  set stderr [check::path $name.retime.stderr]
  set ::env(KCTS_RETIME_ALL_PINS) 1
  set code [catch {exec timeout 300 [retimer] $problem $changes 2> $stderr > $stdout} message options]
  unset ::env(KCTS_RETIME_ALL_PINS)
  if {$code} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] ne "CHILDSTATUS"} { check::abort "$name: kcts-retime did not run: $message" }
    check::abort "$name: kcts-retime exited with [lindex $status 2]: [string trim [check::read_text $stderr]]"
  }

  set modes [model::modes]
  set corners [model::corners]
  set timing {}
  set unparsed 0
  foreach line [split [check::read_text $stderr] \n] {
    if {[string trim $line] eq ""} { continue }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields pin mode corner edge arrival slew
    if {[llength $fields] != 6 || $mode ni $modes || $corner ni $corners || $edge ni {rise fall}
        || ![string is double -strict $arrival] || ![string is double -strict $slew]} {
      check::that 0 "$name: kcts-retime line \"$line\" is read as PIN MODE CORNER EDGE ARRIVAL_PS SLEW_PS"
      incr unparsed
      continue
    }
    dict set timing [list $pin $mode $corner $edge] [list $arrival $slew]
  }
  if {[dict size $timing] == 0} { check::abort "$name: kcts-retime printed no pin line on standard error" }
  check::that [expr {$unparsed == 0}] \
    "$name: kcts-retime printed [dict size $timing] pin lines and no other line"
  return $timing
}

# Loads of trunk nets: the input of every new cell and every partition entry
proc trunk_loads {} {
  set pins {}
  dict for {cell item} [model::new_cells] {
    set library [model::library_cell [dict get $item master]]
    if {$library eq {}} { check::abort "new cell $cell has master [dict get $item master] outside the library" }
    lappend pins $cell/[dict get $library input]
  }
  foreach sink [dict get [model::problem] sinks] {
    if {[dict get $sink kind] eq "entry"} { lappend pins [dict get $sink pin] }
  }
  return $pins
}

proc net_of {pin} {
  foreach net [dict get [model::changes] nets] {
    if {$pin in [dict get $net loads]} { return [dict get $net name] }
  }
  return "no change-list net"
}

# Both limits at every trunk load, mode, corner and edge
proc check_slews {name problem} {
  global margin rounding
  check::plan_and_load $problem
  set changes [check::path $name.changes.json]
  file rename -force [check::path changes.json] $changes
  set timing [retime_all_pins $name $problem $changes]
  set limit [model::setting max_transition_ps]
  set loads [trunk_loads]
  check::that [expr {[llength [model::new_cells]] > 0}] "$name: the trunk has [llength [model::new_cells]] new cells"

  set missing 0
  set worst 0.0
  set worst_at ""
  set over_limit 0
  set over_margin 0
  foreach pin $loads {
    foreach mode [model::modes] {
      foreach corner [model::corners] {
        foreach edge {rise fall} {
          set key [list $pin $mode $corner $edge]
          if {![dict exists $timing $key]} {
            check::that 0 "$name: kcts-retime gives $pin $mode $corner $edge"
            incr missing
            continue
          }
          set slew [lindex [dict get $timing $key] 1]
          if {$slew > $worst} {
            set worst $slew
            set worst_at $key
          }
          if {$slew > $limit + $rounding} {
            check::that 0 [format "%s: %s %s %s %s slew %.3f ps on %s within the %s ps limit" \
              $name $pin $mode $corner $edge $slew [net_of $pin] $limit]
            incr over_limit
          } elseif {$slew > $margin * $limit + $rounding} {
            check::that 0 [format "%s: %s %s %s %s slew %.3f ps on %s within %.3f ps, %.0f %% of the limit" \
              $name $pin $mode $corner $edge $slew [net_of $pin] [expr {$margin * $limit}] [expr {100 * $margin}]]
            incr over_margin
          }
        }
      }
    }
  }

  set count [llength $loads]
  check::that [expr {$missing == 0}] "$name: every one of $count trunk loads is timed at each mode, corner and edge"
  check::that [expr {$over_limit == 0}] \
    [format "%s: no trunk load above the %s ps limit (worst %.3f ps at %s)" $name $limit $worst $worst_at]
  check::that [expr {$over_limit + $over_margin == 0}] \
    [format "%s: no trunk load above %.0f %% of the limit, %.3f ps" $name [expr {100 * $margin}] [expr {$margin * $limit}]]
}

# Both masters, with fast-corner windows at 55 % of the slow ones
proc tiles {} {
  foreach corner {slow fast} {
    set scale [dict get {slow 1.0 fast 0.55} $corner]
    set pipe [lmap value {180 185 190} {expr {$scale * $value}}]
    set coder [lmap value {150 175 200} {expr {$scale * $value}}]
    problem::master imgpipe $corner -sinks $pipe -slope 0.3 -cap 2.0 \
      -ports [list [list px_out output {*}[lrange $pipe 1 2]] [list credit_in input {*}[lrange $pipe 0 1]]]
    problem::master entcoder $corner -sinks $coder -slope 0.4 -cap 2.5 \
      -ports [list [list px_in input {*}[lrange $coder 0 1]] [list code_out output {*}[lrange $coder 1 2]]]
  }
}

# Four tiles in the corners of a 360 by 300 um die, entries facing the root in the middle, in both modes.
# Each branch runs 180 to 230 um of channel.
problem::new 360 300 -modes {func test}
tiles
problem::partition p0 imgpipe {10 10 90 80} N N 0.8
problem::partition c0 entcoder {270 10 350 80} FN N 0.8
problem::partition p1 imgpipe {10 220 90 290} FS S 0.8
problem::partition c1 entcoder {270 220 350 290} S S 0.8
problem::root 180 150
problem::pair * * p0/px_out c0/px_in 300 50
problem::pair * * p1/px_out c1/px_in 300 50
problem::pair * * c0/code_out p0/credit_in 300 50
problem::limit insertion_cap_ps * * 5000
problem::setting max_transition_ps 60
check_slews corners [problem::write [check::path corners.json]]

# Two tiles 360 um apart in a long strip, with the root beside the left one, so one branch is a
# single run of about 390 um.
problem::new 560 90
tiles
problem::partition p0 imgpipe {10 10 100 80} N E 0.5
problem::partition c0 entcoder {460 10 550 80} FN W 0.5
problem::root 106 84
problem::pair * * p0/px_out c0/px_in 300 50
problem::pair * * c0/code_out p0/credit_in 300 50
problem::limit insertion_cap_ps * * 5000
problem::setting max_transition_ps 60
check_slews far_pair [problem::write [check::path far_pair.json]]
check::done
