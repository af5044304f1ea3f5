# Re-planning with --previous: an unchanged problem keeps the trunk, and bad earlier lists are refused
#   tclsh replan_kept_trunk.tcl unchanged|root_repeater|cell_name|topology|site_taken
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
set variant [lindex $argv 0]
check::begin replan_kept_trunk_$variant

# Two tiles 200 um apart with line-buffer RAMs between them, as in the entry repeater case. With a 15 to 40 ps
# entry window the repeater before b/clk is resized away from the trunk's repeater master.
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
problem::setting entry_slew_ps {15 40}
set problem [problem::write [check::path problem.json]]
check::plan_and_load $problem
set earlier [check::path earlier.json]
file rename -force [check::path changes.json] $earlier

# name -> {master origin orient} of a change list's cells
proc cells_of {changes} {
  set cells {}
  foreach cell [dict get $changes cells] {
    dict set cells [dict get $cell name] [list [dict get $cell master] [dict get $cell origin] [dict get $cell orient]]
  }
  return $cells
}

# Copy of the earlier change list with every exact occurrence of FROM replaced by TO
proc edited {label from to} {
  global earlier
  set text [check::read_text $earlier]
  set count [regsub -all [regsub -all {[][{}()*+?.\\^$|]} $from {\\&}] $text $to text]
  if {$count == 0} { check::abort "$label: $from is not in the earlier change list" }
  set path [check::path $label.json]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  return $path
}

# The planner refuses PREVIOUS with KCTS-2, names WORD, and writes no change list
proc refused {label previous word} {
  global problem
  set out [check::path $label.changes.json]
  set result [check::plan $problem $out --previous $previous]
  set text "[dict get $result stdout]\n[dict get $result stderr]"
  check::that [expr {[dict get $result code] == 2}] "$label: exit code [dict get $result code] is 2"
  check::that [regexp -line {^KCTS-2[^0-9]} $text] "$label: a message starts with KCTS-2: [string trim $text]"
  check::that [expr {[string first $word $text] >= 0}] "$label: the message names $word"
  check::that [expr {![file exists $out]}] "$label: no change list is written"
}

set earlier_cells [cells_of [check::read_json $earlier]]
set repeaters [lsort [lsearch -all -inline -regexp [dict keys $earlier_cells] {^kcts_[0-9]+_repeater[0-9]+$}]]
if {$repeaters eq {}} { check::abort "the case no longer places a repeater" }
set repeater [lindex $repeaters 0]

switch $variant {
  unchanged {
    set out [check::path replan.json]
    set result [check::plan $problem $out --previous $earlier]
    if {[dict get $result code] != 0} {
      check::abort "re-plan exited with [dict get $result code]: [string trim [dict get $result stderr]]"
    }
    set stdout [dict get $result stdout]
    check::that [regexp -line {^  netlist drop: 0 edges re-padded$} $stdout] "the notes say that no edge is re-padded"
    set count [dict size $earlier_cells]
    check::that [regexp -line "^  netlist drop cells: $count kept, 0 resized, 0 moved, 0 added, 0 removed\$" $stdout] \
      "the notes count all $count cells as kept"
    set cells [cells_of [check::read_json $out]]
    check::that [expr {[lsort [dict keys $cells]] eq [lsort [dict keys $earlier_cells]]}] \
      "the re-plan has the earlier cells by name: [lsort [dict keys $cells]]"
    foreach name [lsort [dict keys $earlier_cells]] {
      if {![dict exists $cells $name]} { continue }
      check::that [expr {[dict get $cells $name] eq [dict get $earlier_cells $name]}] \
        "$name keeps master, origin and orient [dict get $earlier_cells $name] (re-plan [dict get $cells $name])"
    }

    # The repeaters must not all be of one master, or the case no longer shows that their masters are kept.
    set masters [lsort -unique [lmap name $repeaters {lindex [dict get $earlier_cells $name] 0}]]
    check::that [expr {[llength $repeaters] >= 2 && [llength $masters] >= 2}] \
      "the earlier repeaters $repeaters have more than one master ($masters)"
  }
  root_repeater {
    # The trunk has two leaves, their merge and the root, so node 3 is the root.
    regexp {^kcts_([0-9]+)_(repeater[0-9]+)$} $repeater -> edge role
    refused root_repeater [edited root_repeater "\"$repeater" "\"kcts_3_$role"] kcts_3_$role
  }
  cell_name {
    regexp {^kcts_([0-9]+)_(repeater[0-9]+)$} $repeater -> edge role
    refused leading_zero [edited leading_zero "\"$repeater" "\"kcts_0${edge}_$role"] kcts_0${edge}_$role
    refused trailing_text [edited trailing_text "\"$repeater" "\"${repeater}b"] ${repeater}b
    refused signed [edited signed "\"$repeater" "\"kcts_+${edge}_$role"] kcts_+${edge}_$role
  }
  topology {
    # The earlier nets swap the two entries, which the rebuilt trunk cannot match
    set swapped [edited topology_step "\"a/clk\"" "\"a_was/clk\""]
    set text [check::read_text $swapped]
    regsub -all {"b/clk"} $text {"a/clk"} text
    regsub -all {"a_was/clk"} $text {"b/clk"} text
    set channel [open $swapped w]
    puts -nonewline $channel $text
    close $channel
    refused topology $swapped "without --previous"
  }
  site_taken {
    # A blockage over the launch of a's edge, which the new problem adds and the earlier plan did not see
    set launch [lindex [lsort [lsearch -all -inline -regexp [dict keys $earlier_cells] {^kcts_[0-9]+_launch$}]] 0]
    lassign [lindex [dict get $earlier_cells $launch] 1] x y
    set um [expr {1.0 / $problem::dbu}]
    problem::obstacle placement [list [expr {$x * $um + 0.01}] [expr {$y * $um + 0.01}] \
      [expr {$x * $um + 0.05}] [expr {$y * $um + 0.26}]] "new blockage"
    set problem [problem::write [check::path blocked.json]]
    refused site_taken $earlier $launch
  }
  default { check::abort "unknown variant $variant" }
}
check::done
