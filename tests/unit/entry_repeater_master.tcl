# Entry slew window behind a repeater on a short wire
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin entry_repeater_master

# kcts-retime prints slews to three decimals, so two slews closer than this are taken as equal
set resolution 0.01

proc retimer {} {
  set path [file join [file dirname [check::planner_path]] kcts-retime]
  if {![file executable $path]} { check::abort "retimer $path is missing or not executable" }
  return $path
}

# Slow-corner slews {rise fall} of PIN in mode func, as kcts-retime times CHANGES
proc retimed_slews {label problem changes pin} {
  set stdout [check::path $label.retime.stdout]
  set stderr [check::path $label.retime.stderr]
  if {[catch {exec timeout 300 [retimer] $problem $changes 2> $stderr > $stdout} message options]} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] ne "CHILDSTATUS"} { check::abort "$label: kcts-retime did not run: $message" }
    check::abort "$label: kcts-retime exited with [lindex $status 2]: [string trim [check::read_text $stderr]]"
  }

  set slews {}
  foreach line [split [check::read_text $stdout] \n] {
    if {[string trim $line] eq ""} { continue }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields line_pin mode corner edge arrival slew
    if {[llength $fields] != 6 || $edge ni {rise fall}
        || ![string is double -strict $arrival] || ![string is double -strict $slew]} {
      check::abort "$label: kcts-retime line \"$line\" is not PIN MODE CORNER EDGE ARRIVAL_PS SLEW_PS"
    }
    if {$line_pin eq $pin && $mode eq "func" && $corner eq "slow"} { dict set slews $edge $slew }
  }
  foreach edge {rise fall} {
    if {![dict exists $slews $edge]} { check::abort "$label: kcts-retime gives no func slow $edge slew for $pin" }
  }
  return [list [dict get $slews rise] [dict get $slews fall]]
}

# How far the worse of SLEWS lies outside WINDOW, 0 inside
proc distance {slews window} {
  lassign $window low high
  set worst 0.0
  foreach slew $slews { set worst [expr {max($worst, $low - $slew, $slew - $high)}] }
  return $worst
}

proc driving_net {label pin} {
  set found {}
  foreach net [dict get [model::changes] nets] {
    if {$pin in [dict get $net loads]} { lappend found $net }
  }
  if {[llength $found] != 1} { check::abort "$label: $pin is a load of [llength $found] change-list nets" }
  return [lindex $found 0]
}

# New buffer driving PIN, with the lengths of its output and input nets
proc entry_driver {label pin} {
  set output [driving_net $label $pin]
  set cell [lindex [split [dict get $output driver] /] 0]
  set cells [model::new_cells]
  if {![dict exists $cells $cell]} { check::abort "$label: $pin is driven by [dict get $output driver], not by a new cell" }
  set master [dict get $cells $cell master]
  set library [model::library_cell $master]
  if {$library eq {} || [dict get $library role] ne "buffer"} {
    check::abort "$label: $pin is driven by $cell, whose master $master is not a buffer of the library"
  }
  set input [driving_net $label $cell/[dict get $library input]]
  return [dict create cell $cell master $master output_um [dict get $output length_um] \
    input_um [dict get $input length_um]]
}

proc buffers {} {
  set names {}
  foreach cell [dict get [model::problem] library cells] {
    if {[dict get $cell role] eq "buffer"} { lappend names [dict get $cell name] }
  }
  return $names
}

# Copy of the change list CHANGES with CELL on MASTER
proc swapped {label changes cell master} {
  set name [regsub -all {[][{}()*+?.\\^$|]} $cell {\\&}]
  set pattern "(\"name\"\\s*:\\s*\"$name\"\\s*,\\s*\"master\"\\s*:\\s*\")\[^\"\]*\""
  set text [check::read_text $changes]
  set count [regsub -all $pattern $text "\\1$master\"" text]
  if {$count != 1} { check::abort "$label: cell $cell is found $count times with its master in $changes" }
  set path [check::path $label.$master.json]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  return $path
}

# Two tiles 200 um apart with the root beside a. Line-buffer RAMs block cells from 205 to 293 um, so the
# repeater midway along b's edge is legalised into the 7 um before b's entry.
proc plan_case {label window} {
  problem::new 400 90
  foreach corner {slow fast} {
    problem::master tile $corner -sinks {190 195 200} -ports {{d_out output 200 200} {d_in input 200 200}}
  }
  problem::partition a tile {10 10 100 80} N E 0.5
  problem::partition b tile {300 10 390 80} FN W 0.5
  problem::root 106 84
  problem::obstacle placement {205 0 293 90} "line buffer rams"
  problem::pair * * a/d_out b/d_in 200 50
  problem::pair * * b/d_out a/d_in 200 50
  problem::setting entry_slew_ps $window
  set problem [problem::write [check::path $label.json]]
  check::plan_and_load $problem
  set changes [check::path $label.changes.json]
  file rename -force [check::path changes.json] $changes
  return [list $problem $changes]
}

# Window at the slow corner on both edges of every entry
proc check_window {label window} {
  lassign $window low high
  set flagged [model::slew_floor_flags]
  foreach instance {a b} {
    set pin [model::entry_pin $instance]
    foreach mode [model::modes] {
      foreach edge {rise fall} {
        set slew [dict get [model::prediction $pin $mode slow $edge] slew_ps]
        set inside [expr {$slew >= $low && $slew <= $high}]
        check::that [expr {$inside || [list $pin $mode slow] in $flagged}] \
          [format "%s: %s %s slow %s slew %.3f ps is inside %s to %s ps or flagged slew_floor" \
             $label $pin $mode $edge $slew $low $high]
      }
    }
  }
}

# Repeater before b/clk, which the case needs within 10 um of the entry and at the end of a long wire
proc repeater_of_b {label} {
  set repeater [entry_driver $label b/clk]
  set placed [check::that [expr {[dict get $repeater output_um] <= 10 && [dict get $repeater input_um] >= 50}] \
    [format "%s: b/clk is behind repeater %s (%s), %.3f um away and fed over %.3f um" $label \
       [dict get $repeater cell] [dict get $repeater master] [dict get $repeater output_um] [dict get $repeater input_um]]]
  return [expr {$placed ? $repeater : {}}]
}

# Reference plan with a window that asks nothing of b's repeater, which gives the repeater master
lassign [plan_case reference {10 40}] problem changes
check_window reference {10 40}
set repeater [repeater_of_b reference]
if {$repeater eq {}} { check::abort "reference: the case no longer puts a repeater before b/clk" }
set repeater_master [dict get $repeater master]

# Each window's bottom lies above what the repeater master gives b/clk. The repeater must move to a buffer
# that brings the entry nearer the window, and b/clk must end inside it or be flagged slew_floor.
proc check_swap {label window} {
  global repeater_master resolution
  lassign [plan_case $label $window] problem changes
  check_window $label $window
  set repeater [repeater_of_b $label]
  if {$repeater eq {}} { return }
  set cell [dict get $repeater cell]
  set master [dict get $repeater master]

  set planned [lmap edge {rise fall} {dict get [model::prediction b/clk func slow $edge] slew_ps}]
  set own [retimed_slews $label.own $problem $changes b/clk]
  check::that [expr {abs([lindex $own 0] - [lindex $planned 0]) <= $resolution
                     && abs([lindex $own 1] - [lindex $planned 1]) <= $resolution}] \
    "$label: kcts-retime gives b/clk slow slews $own ps, as predicted ($planned ps)"

  set original [retimed_slews $label.$repeater_master $problem \
    [swapped $label $changes $cell $repeater_master] b/clk]
  set original_distance [distance $original $window]
  check::that [expr {max([lindex $original 0], [lindex $original 1]) < [lindex $window 0]}] \
    "$label: $repeater_master as $cell would leave b/clk at $original ps, below the window $window ps"

  set best none
  set best_distance inf
  set best_slews {}
  foreach buffer [buffers] {
    if {$buffer eq $repeater_master} { continue }
    set slews [retimed_slews $label.$buffer $problem [swapped $label $changes $cell $buffer] b/clk]
    set buffer_distance [distance $slews $window]
    if {$buffer_distance < $best_distance} {
      set best $buffer
      set best_distance $buffer_distance
      set best_slews $slews
    }
  }
  check::that [expr {$best_distance < $original_distance - $resolution}] \
    [format "%s: %s as %s brings b/clk to %s ps, %.3f ps outside the window against %.3f ps for %s" \
       $label $best $cell $best_slews $best_distance $original_distance $repeater_master]

  check::that [expr {$master ne $repeater_master}] \
    "$label: the plan puts $master on $cell, not the repeater master $repeater_master"
  check::that [expr {[distance $planned $window] < $original_distance - $resolution}] \
    [format "%s: b/clk slews %s ps lie %.3f ps outside the window, nearer than %.3f ps for %s" \
       $label $planned [distance $planned $window] $original_distance $repeater_master]
}

check_swap short_wire {15 40}

# No buffer gives 32 ps through 7 um of wire, so with the repeater in place b/clk must be flagged. Each stage
# of an entry edge is held to the window top, and with a top of 44 ps a launch drives the 100 um to b/clk alone.
check_swap beyond_every_buffer {32 40}
check::done
