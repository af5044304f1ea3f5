# R6: a channel closed to cells by facing keep-outs stays open to wires
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin r6_channel_open_to_wires

# Partition a (x 10-40 um) faces an SRAM macro (x 55-85 um) across a 15 um channel. Keep-outs on
# both sides close the channel to cells from y 20 to 50 um, and the entry a/clk sits at (40, 35)
# on that stretch. The root is at about (47, 64), so the direct route is |47 - 40| + |64 - 35|
# = 36 um plus the pin stubs. We allow 20 % over that plus 3 um for the stubs and pin offsets.
problem::new 100 70
foreach corner {slow fast} {
  problem::master imgpipe $corner -sinks {180 185 190} -ports {{d_out output 180 190} {d_in input 180 190}}
}
problem::partition a imgpipe {10 10 40 60} N E 0.5
problem::obstacle routing {55 10 85 60} "macro u_sram"
problem::obstacle placement {54 9 86 61} "macro u_sram"
problem::obstacle placement {41 20 47.5 50} "keepout a sram"
problem::obstacle placement {47.5 20 54 50} "keepout u_sram"
problem::root 47 64
set problem [problem::write [check::path problem.json]]

set result [check::plan [check::path problem.json] [check::path changes.json]]
check::that [expr {[dict get $result code] == 0}] \
  "planner exited with [dict get $result code] [string trim [dict get $result stderr]]"
if {[dict get $result code] != 0} { check::done }
model::load $problem [check::path changes.json]

lassign [model::chain a/clk] nets problem_text
check::that [expr {$problem_text eq ""}] "a/clk traces back to the root $problem_text"
set length 0.0
foreach net $nets { set length [expr {$length + [dict get $net length_um]}] }
set driver [dict get [lindex $nets end] driver]
check::that [expr {$driver eq "u_root/Y"}] "trunk to a/clk starts at u_root/Y (found $driver)"

set root [lindex [dict get [model::problem] clock_cells] 0]
lassign [dict get $root origin] root_x root_y
set entry [lindex [dict get [model::problem] sinks] 0]
lassign [dict get $entry location] entry_x entry_y
set manhattan [expr {(abs($root_x - $entry_x) + abs($root_y - $entry_y)) / 1000.0}]
set limit [expr {1.2 * $manhattan + 3.0}]
check::that [expr {$length <= $limit}] \
  [format "route to a/clk is %.1f um, within %.1f um of a %.1f um Manhattan distance" $length $limit $manhattan]
model::check_cells_clear_of_placement_obstacles
check::done
