# Change list keys, fingerprint, legal sites, connections and predictions
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin change_list_well_formed

# Four instances in all four accepted orientations around a central root
problem::new 120 90
foreach corner {slow fast} scale {1.0 0.5} {
  problem::master imgpipe $corner -slope 0.3 -sinks [lmap v {180 185 190} {expr {$v * $scale}}] \
    -ports [list [list px_out output [expr {180 * $scale}] [expr {190 * $scale}]] \
      [list edge_out output [expr {185 * $scale}] [expr {190 * $scale}]] \
      [list edge_in input [expr {185 * $scale}] [expr {190 * $scale}]] \
      [list credit_in input [expr {180 * $scale}] [expr {190 * $scale}]]]
  problem::master entcoder $corner -slope 0.2 -sinks [lmap v {150 175 200} {expr {$v * $scale}}] \
    -ports [list [list px_in input [expr {150 * $scale}] [expr {160 * $scale}]] \
      [list code_out output [expr {190 * $scale}] [expr {200 * $scale}]]]
  problem::master strmerge $corner -slope 0.3 -sinks [lmap v {170 175 180} {expr {$v * $scale}}] \
    -ports [list [list code_in input [expr {170 * $scale}] [expr {180 * $scale}]] \
      [list credit_out output [expr {170 * $scale}] [expr {180 * $scale}]]]
}
problem::partition p0 imgpipe {8 8 48 38} N E 0.5
problem::partition p1 imgpipe {72 8 112 38} FN W 0.5
problem::partition c0 entcoder {8 52 48 82} FS E 0.5
problem::partition m0 strmerge {72 52 112 82} S W 0.5
problem::root 60 45
problem::pair * * p0/px_out c0/px_in 100 20
problem::pair * * p1/px_out c0/px_in 100 20
problem::pair * * c0/code_out m0/code_in 100 20
problem::pair * * m0/credit_out p0/credit_in 100 20
problem::pair * * m0/credit_out p1/credit_in 100 20
problem::pair * * p0/edge_out p1/edge_in 100 20
problem::pair * * p1/edge_out p0/edge_in 100 20
problem::limit skew_target_ps * * 40
set problem [problem::write [check::path problem.json]]

check::plan_and_load $problem
set changes [model::changes]
set source [model::problem]

# Keys
proc has_keys {item keys what} {
  set missing {}
  foreach key $keys {
    if {![dict exists $item $key]} { lappend missing $key }
  }
  return [check::that [expr {$missing eq {}}] "$what has every key[expr {$missing eq {} ? "" : ", missing $missing"}]"]
}
has_keys $changes {format version design fingerprint problem_digest ndr cells moves disconnect nets predicted flagged summary} \
  "change list"
check::that [expr {[dict get $changes format] eq "kcts-changes" && [dict get $changes version] == 1}] \
  "format kcts-changes, version 1"
has_keys [dict get $changes ndr] {name width_multiplier spacing_multiplier min_layer max_layer} "ndr"
has_keys [dict get $changes summary] {cells cell_area_um2 wire_um floor_ps skew_ps insertion_ps runtime_s} "summary"
set lists {cells {name master origin orient} moves {cell origin orient} nets {name new driver loads route length_um}
  predicted {pin mode corner edge target_ps arrival_ps slew_ps} flagged {pin mode corner error_ps reason}}
foreach {section keys} $lists {
  set bad 0
  foreach item [dict get $changes $section] {
    foreach key $keys {
      if {![dict exists $item $key]} { incr bad; break }
    }
  }
  check::that [expr {$bad == 0}] "every item of $section has [join $keys {, }] ($bad without)"
}
set reasons {corner_conflict mode_conflict channel_capacity slew_floor scheduled_offset legalisation_shift hold_margin}
foreach item [dict get $changes flagged] {
  check::that [expr {[dict get $item reason] in $reasons}] "flagged [dict get $item pin] has a known reason [dict get $item reason]"
}

# Fingerprint and digests
check::that [expr {[dict get $changes design] eq [dict get $source design]}] "design is [dict get $source design]"
check::that [expr {[dict get $changes fingerprint] eq [dict get $source fingerprint digest]}] \
  "fingerprint equals the problem's"
check::that [expr {[dict get $changes problem_digest] eq [problem::sha256_file $problem]}] \
  "problem_digest is the SHA-256 of the problem file"

# Legal sites: on a row, on the site grid, orientation of the row or its mirror in y, no overlap
set site_width [dict get $source geometry site width]
set row_height [dict get $source geometry site height]
set rows {}
foreach row [dict get $source geometry rows] { dict set rows [lindex [dict get $row origin] 1] $row }
set rects {}
foreach cell [dict values [model::new_cells]] {
  set name [dict get $cell name]
  set library [model::library_cell [dict get $cell master]]
  if {![check::that [expr {$library ne {}}] "$name master [dict get $cell master] is a library cell"]} { continue }
  lassign [dict get $cell origin] x y
  if {![check::that [dict exists $rows $y] "$name at y $y lies on a row"]} { continue }
  set row [dict get $rows $y]
  set x0 [lindex [dict get $row origin] 0]
  set column [expr {($x - $x0) / double($site_width)}]
  set last [expr {[dict get $row count] - [dict get $library width_sites]}]
  check::that [expr {$column == int($column) && $column >= 0 && $column <= $last}] \
    "$name at x $x is on a site of its row (column $column of 0 to $last)"
  set orients [dict get {N {N FN} FS {FS S}} [dict get $row orient]]
  check::that [expr {[dict get $cell orient] in $orients}] \
    "$name orientation [dict get $cell orient] suits a [dict get $row orient] row"
  lappend rects [list $name [model::cell_rect $cell]]
}
set overlaps 0
for {set a 0} {$a < [llength $rects]} {incr a} {
  for {set b [expr {$a + 1}]} {$b < [llength $rects]} {incr b} {
    if {[model::overlap [lindex $rects $a 1] [lindex $rects $b 1]]} {
      incr overlaps
      check::that 0 "[lindex $rects $a 0] overlaps [lindex $rects $b 0]"
    }
  }
}
check::that [expr {$overlaps == 0}] "[llength $rects] new cells do not overlap each other"
model::check_cells_clear_of_placement_obstacles

# Predictions for every entry, mode, corner and edge
set sinks [dict get $source sinks]
set missing {}
set counts {}
foreach item [dict get $changes predicted] {
  dict incr counts [list [dict get $item pin] [dict get $item mode] [dict get $item corner] [dict get $item edge]]
}
foreach sink $sinks {
  foreach mode [dict keys [dict get $sink modes]] {
    foreach corner [model::corners] {
      foreach edge {rise fall} {
        set key [list [dict get $sink pin] $mode $corner $edge]
        if {![dict exists $counts $key] || [dict get $counts $key] != 1} { lappend missing $key }
      }
    }
  }
}
check::that [expr {$missing eq {}}] "one prediction for every sink, mode, corner and edge[expr {$missing eq {} ? "" : ", missing or repeated: $missing"}]"
set limit [dict get $source settings max_transition_ps]
foreach item [dict get $changes predicted] {
  set slew [dict get $item slew_ps]
  set arrival [dict get $item arrival_ps]
  check::that [expr {[string is double -strict $arrival] && $arrival >= 0 && $slew > 0 && $slew <= $limit}] \
    "[dict get $item pin] [dict get $item mode] [dict get $item corner] [dict get $item edge]: arrival $arrival ps, slew $slew ps within $limit ps"
}

# Connections: every pin known, one driver for every new cell input, routes Manhattan
set known {}
foreach cell [dict get $source clock_cells] {
  foreach pin [dict get $cell pins] { dict set known [dict get $cell name]/[dict get $pin name] 1 }
}
foreach sink $sinks { dict set known [dict get $sink pin] 1 }
foreach mode [dict get $source modes] { dict set known [dict get $mode root] 1 }
foreach cell [dict values [model::new_cells]] {
  set library [model::library_cell [dict get $cell master]]
  if {$library eq {}} { continue }
  dict set known [dict get $cell name]/[dict get $library input] 1
  dict set known [dict get $cell name]/[dict get $library output] 1
}
set drivers {}
set loads {}
foreach net [dict get $changes nets] {
  set name [dict get $net name]
  foreach pin [concat [list [dict get $net driver]] [dict get $net loads]] {
    check::that [dict exists $known $pin] "net $name pin $pin exists"
  }
  dict incr drivers [dict get $net driver]
  foreach pin [dict get $net loads] { dict incr loads $pin }
  set route [dict get $net route]
  set manhattan [expr {[llength $route] >= 2}]
  for {set index 1} {$index < [llength $route]} {incr index} {
    lassign [lindex $route [expr {$index - 1}]] xa ya
    lassign [lindex $route $index] xb yb
    if {$xa != $xb && $ya != $yb} { set manhattan 0 }
  }
  check::that $manhattan "net $name route has at least two points and only straight segments"
  check::that [expr {[dict get $net length_um] >= 0}] "net $name length [dict get $net length_um] um"
}
foreach cell [dict values [model::new_cells]] {
  set library [model::library_cell [dict get $cell master]]
  if {$library eq {}} { continue }
  set input [dict get $cell name]/[dict get $library input]
  set output [dict get $cell name]/[dict get $library output]
  check::that [expr {[dict exists $loads $input] && [dict get $loads $input] == 1}] "$input is on exactly one net"
  check::that [expr {[dict exists $drivers $output] && [dict get $drivers $output] == 1}] "$output drives exactly one net"
}

# Every entry reaches the root through an even number of added inversions
foreach sink $sinks {
  set pin [dict get $sink pin]
  set disconnected [expr {$pin in [dict get $changes disconnect]}]
  if {![dict exists $loads $pin] && !$disconnected} {
    check::that 1 "$pin stays on its start net"
    continue
  }
  lassign [model::chain $pin] nets problem_text
  if {![check::that [expr {$problem_text eq ""}] "$pin traces back to the start netlist $problem_text"]} { continue }
  set inversions 0
  foreach net $nets {
    set driver_cell [lindex [split [dict get $net driver] /] 0]
    if {![dict exists [model::new_cells] $driver_cell]} { continue }
    set library [model::library_cell [dict get [dict get [model::new_cells] $driver_cell] master]]
    if {[dict get $library role] eq "inverter"} { incr inversions }
  }
  check::that [expr {$inversions % 2 == 0}] "$pin has $inversions added inversions, an even number"
}
check::done
