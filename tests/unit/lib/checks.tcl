# Running kcts-plan and reading its change list against the problem
package require json

namespace eval check {
  variable passed 0
  variable failed 0
  variable name ""
  variable work ""
}

# Work directory under build/tests/unit and the planner from KCTS_PLAN
proc check::begin {test_name} {
  variable name $test_name
  variable work
  set root [expr {[info exists ::env(KCTS_TEST_WORK)] ? $::env(KCTS_TEST_WORK) : [file join [pwd] build tests unit]}]
  set work [file join $root $test_name]
  file delete -force $work
  file mkdir $work
  puts "$test_name: work in $work"
}

proc check::path {file} {
  variable work
  return [file join $work $file]
}

proc check::that {condition message} {
  variable passed
  variable failed
  if {$condition} {
    incr passed
    puts "ok: $message"
  } else {
    incr failed
    puts "FAIL: $message"
  }
  return $condition
}

proc check::done {} {
  variable passed
  variable failed
  variable name
  # A test that checked nothing has not passed
  if {$passed + $failed == 0} { that 0 "$name ran no check" }
  puts "$name: $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Stop the test here: the rest cannot run without what failed
proc check::abort {message} {
  that 0 $message
  done
}

proc check::planner_path {} {
  return [expr {[info exists ::env(KCTS_PLAN)] ? $::env(KCTS_PLAN) : [file join [pwd] build planner kcts-plan]}]
}

proc check::planner {} {
  set planner [planner_path]
  if {![file executable $planner]} { abort "planner $planner is missing or not executable" }
  return $planner
}

# Run the planner with a five-minute limit. Returns a dict of code, output and error.
proc check::plan {problem out args} {
  set planner [planner]
  file delete -force $out
  set command [list timeout 300 $planner --problem $problem --out $out --threads 1 {*}$args]
  set code [catch {exec {*}$command 2> [path planner.stderr] > [path planner.stdout]} message options]
  set exit 0
  if {$code} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] eq "CHILDSTATUS"} {
      set exit [lindex $status 2]
    } else {
      abort "planner did not run: $message"
    }
  }
  set stdout [read_text [path planner.stdout]]
  set stderr [read_text [path planner.stderr]]
  if {$exit == 124} { abort "planner timed out after 300 s" }
  if {$exit > 128} { abort "planner crashed with signal [expr {$exit - 128}]: $stderr" }
  return [dict create code $exit stdout $stdout stderr $stderr]
}

proc check::read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc check::read_json {path} {
  if {![file readable $path]} { abort "$path was not written" }
  if {[catch {json::json2dict [read_text $path]} data]} { abort "$path is not JSON: $data" }
  return $data
}

# Plan PROBLEM and load both files into the model; a refused plan stops the test
proc check::plan_and_load {problem args} {
  set out [path changes.json]
  set result [plan $problem $out {*}$args]
  if {[dict get $result code] != 0} {
    abort "planner exited with [dict get $result code]: [string trim [dict get $result stderr]]"
  }
  that 1 "planner exited with 0"
  model::load $problem $out
  return $result
}

namespace eval model {
  variable problem
  variable changes
  variable master_of
  variable predicted
}

proc model::load {problem_path changes_path} {
  variable problem
  variable changes
  variable master_of
  variable predicted
  set problem [check::read_json $problem_path]
  set changes [check::read_json $changes_path]
  array unset master_of
  foreach partition [dict get $problem partitions] {
    set master_of([dict get $partition instance]) [dict get $partition master]
  }
  array unset predicted
  if {![dict exists $changes predicted]} { check::abort "change list has no predicted section" }
  foreach entry [dict get $changes predicted] {
    set key [list [dict get $entry pin] [dict get $entry mode] [dict get $entry corner] [dict get $entry edge]]
    set predicted($key) $entry
  }
}

proc model::setting {args} {
  variable problem
  return [dict get $problem settings {*}$args]
}

proc model::is_partition {instance} {
  variable master_of
  return [info exists master_of($instance)]
}

proc model::table {instance corner} {
  variable problem
  variable master_of
  return [dict get $problem masters $master_of($instance) $corner]
}

proc model::entry_pin {instance} {
  return $instance/[dict get [table $instance [lindex [corners] 0]] clock_pin]
}

proc model::corners {} {
  variable problem
  return [dict get $problem corners]
}

proc model::modes {} {
  variable problem
  return [lmap mode [dict get $problem modes] {dict get $mode name}]
}

proc model::prediction {pin mode corner {edge rise}} {
  variable predicted
  set key [list $pin $mode $corner $edge]
  if {![info exists predicted($key)]} { check::abort "no predicted arrival for $pin $mode $corner $edge" }
  return $predicted($key)
}

proc model::arrival {pin mode corner {edge rise}} {
  return [dict get [prediction $pin $mode $corner $edge] arrival_ps]
}

# Linear interpolation over the table's slews, held flat beyond its ends
proc model::interpolate {slews rows slew} {
  set count [llength $slews]
  if {$slew <= [lindex $slews 0]} { return [lindex $rows 0] }
  if {$slew >= [lindex $slews end]} { return [lindex $rows end] }
  for {set index 1} {$index < $count} {incr index} {
    set high [lindex $slews $index]
    if {$slew <= $high} {
      set low [lindex $slews [expr {$index - 1}]]
      set weight [expr {($slew - $low) / double($high - $low)}]
      return [lmap a [lindex $rows [expr {$index - 1}]] b [lindex $rows $index] {expr {$a + $weight * ($b - $a)}}]
    }
  }
}

# Register window [min max] behind a port pin at the entry slew
proc model::window {pin mode corner {edge rise}} {
  set instance [lindex [split $pin /] 0]
  set port [join [lrange [split $pin /] 1 end] /]
  if {![is_partition $instance]} { return {0 0} }
  set table [table $instance $corner]
  set slew [dict get [prediction [entry_pin $instance] $mode $corner $edge] slew_ps]
  foreach item [dict get $table ports] {
    if {[dict get $item name] eq $port} {
      return [interpolate [dict get $table slews_ps] [dict get $item $edge] $slew]
    }
  }
  check::abort "no latency window for port $pin"
}

# Entry arrival behind a pin: the instance's entry, or the pin itself for a top-level register
proc model::pin_arrival {pin mode corner {edge rise}} {
  set instance [lindex [split $pin /] 0]
  if {[is_partition $instance]} { return [arrival [entry_pin $instance] $mode $corner $edge] }
  return [arrival $pin $mode $corner $edge]
}

# Largest register skew of a path: capture minus launch over both windows
proc model::pair_skew {mode corner from to} {
  lassign [window $from $mode $corner] launch_min launch_max
  lassign [window $to $mode $corner] capture_min capture_max
  set offset [expr {[pin_arrival $to $mode $corner] - [pin_arrival $from $mode $corner]}]
  set low [expr {$offset + $capture_min - $launch_max}]
  set high [expr {$offset + $capture_max - $launch_min}]
  return [expr {max(abs($low), abs($high))}]
}

proc model::pairs {} {
  variable problem
  return [dict get $problem timing pairs]
}

# Largest arrival at a register: entry arrival plus the master's deepest register at the entry slew
proc model::insertion {instance mode corner} {
  set table [table $instance $corner]
  set entry [prediction [entry_pin $instance] $mode $corner]
  set slew [dict get $entry slew_ps]
  set deepest [lindex [interpolate [dict get $table slews_ps] [dict get $table sinks rise] $slew] 2]
  foreach item [dict get $table ports] {
    set deepest [expr {max($deepest, [lindex [interpolate [dict get $table slews_ps] [dict get $item rise] $slew] 1])}]
  }
  return [expr {[dict get $entry arrival_ps] + $deepest}]
}

proc model::flagged {} {
  variable changes
  if {![dict exists $changes flagged]} { check::abort "change list has no flagged section" }
  return [dict get $changes flagged]
}

# Is the path FROM -> TO listed as a pin pair in MODE and CORNER, with one of REASONS if given
# {pin mode corner} of every entry flagged slew_floor
proc model::slew_floor_flags {} {
  set flagged {}
  foreach item [model::flagged] {
    if {![dict exists $item to] && [dict get $item reason] eq "slew_floor"} {
      lappend flagged [list [dict get $item pin] [dict get $item mode] [dict get $item corner]]
    }
  }
  return $flagged
}

proc model::is_pair_flagged {from to mode corner {reasons {}}} {
  foreach item [flagged] {
    if {[dict get $item mode] ne $mode || [dict get $item corner] ne $corner} { continue }
    if {[dict get $item pin] ne $from || ![dict exists $item to] || [dict get $item to] ne $to} { continue }
    if {$reasons eq {} || [dict get $item reason] in $reasons} { return 1 }
  }
  return 0
}

proc model::summary {key mode corner} {
  variable changes
  if {![dict exists $changes summary $key]} { check::abort "change list summary has no $key" }
  set value [dict get $changes summary $key]
  if {[string is double -strict $value]} { return $value }
  if {![dict exists $value $mode $corner]} { check::abort "summary $key has no figure for $mode $corner" }
  return [dict get $value $mode $corner]
}

proc model::changes {} {
  variable changes
  return $changes
}

proc model::problem {} {
  variable problem
  return $problem
}

# Every connected pair within the skew target at each mode and corner, or listed as a flagged pin pair. With
# strict set, a case whose target is reachable allows no flag.
proc model::check_pairs_within_target {{reasons {}} {strict 0}} {
  foreach pair [pairs] {
    set mode [dict get $pair mode]
    set corner [dict get $pair corner]
    set from [dict get $pair from]
    set to [dict get $pair to]
    set skew [pair_skew $mode $corner $from $to]
    set target [setting skew_target_ps $mode $corner]
    if {$skew <= $target + 0.05} {
      check::that 1 [format "%s %s %s -> %s skew %.2f ps within target %s ps" $mode $corner $from $to $skew $target]
    } elseif {$strict} {
      check::that 0 [format "%s %s %s -> %s skew %.2f ps within target %s ps, which a fit can reach" \
        $mode $corner $from $to $skew $target]
    } else {
      check::that [is_pair_flagged $from $to $mode $corner $reasons] \
        [format "%s %s %s -> %s skew %.2f ps above target %s ps is flagged as a pin pair%s" $mode $corner $from $to \
          $skew $target [expr {$reasons eq {} ? "" : " with [join $reasons { or }]"}]]
    }
  }
}

proc model::check_insertion_cap {} {
  variable master_of
  foreach mode [modes] {
    foreach corner [corners] {
      set cap [setting insertion_cap_ps $mode $corner]
      foreach instance [lsort [array names master_of]] {
        set insertion [insertion $instance $mode $corner]
        check::that [expr {$insertion <= $cap + 0.05}] \
          [format "%s %s %s arrival plus internal latency %.2f ps within cap %s ps" $mode $corner $instance $insertion $cap]
      }
    }
  }
}

proc model::library_cell {master} {
  variable problem
  foreach cell [dict get $problem library cells] {
    if {[dict get $cell name] eq $master} { return $cell }
  }
  return {}
}

proc model::new_cells {} {
  variable changes
  set cells {}
  foreach cell [dict get $changes cells] { dict set cells [dict get $cell name] $cell }
  return $cells
}

# Nets of the change list back from PIN to the first driver that is not a new cell
proc model::chain {pin} {
  variable changes
  set cells [new_cells]
  set nets {}
  set seen {}
  while 1 {
    set found {}
    foreach net [dict get $changes nets] {
      if {$pin in [dict get $net loads]} { lappend found $net }
    }
    if {[llength $found] != 1} { return [list $nets "$pin is a load of [llength $found] change-list nets"] }
    set net [lindex $found 0]
    lappend nets $net
    set driver [dict get $net driver]
    set cell [lindex [split $driver /] 0]
    if {![dict exists $cells $cell]} { return [list $nets ""] }
    if {$cell in $seen} { return [list $nets "loop through $cell"] }
    lappend seen $cell
    set library [library_cell [dict get $cells $cell master]]
    if {$library eq {}} { return [list $nets "$cell has master [dict get $cells $cell master] outside the library"] }
    set pin $cell/[dict get $library input]
  }
}

proc model::cell_rect {cell} {
  variable problem
  set library [library_cell [dict get $cell master]]
  lassign [dict get $cell origin] x y
  set width [expr {[dict get $library width_sites] * [dict get $problem geometry site width]}]
  return [list $x $y [expr {$x + $width}] [expr {$y + [dict get $problem geometry site height]}]]
}

# Interiors intersect
proc model::overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc model::check_cells_clear_of_placement_obstacles {} {
  variable problem
  set clear 1
  foreach cell [dict values [new_cells]] {
    set rect [cell_rect $cell]
    foreach obstacle [dict get $problem geometry placement_obstacles] {
      if {[overlap $rect [dict get $obstacle rect]]} {
        check::that 0 "cell [dict get $cell name] at $rect overlaps placement obstacle [dict get $obstacle source] [dict get $obstacle rect]"
        set clear 0
      }
    }
  }
  check::that $clear "[dict size [new_cells]] new cells clear of every placement obstacle"
}
