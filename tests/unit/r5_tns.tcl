# R5: scheduling by total negative slack, not by the worst endpoint
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin r5_tns

# One endpoint a -> b at -15 ps and 64 endpoints b -> a at -3 ps, point windows, so the minimax
# point is x = A(b) - A(a) = 0 with floor 0. Setup slack moves by +x on a -> b and -x on b -> a.
#   unscheduled, x = 0:        TNS = -15 - 64 * 3 = -207 ps
#   worst-slack shift, x = +6: TNS = -9 - 64 * 9 = -585 ps
#   best inside the target, x = -3: TNS = -18 ps
problem::new 80 50
foreach corner {slow fast} {
  set ports {{d_out output 200 200} {d_in input 200 200}}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend ports [list edge_out\[$bit\] output 200 200] [list edge_in\[$bit\] input 200 200]
  }
  problem::master tile $corner -sinks {190 195 200} -ports $ports
}
problem::partition a tile {8 8 33 38} N E 0.5
problem::partition b tile {47 8 72 38} FN W 0.5
problem::root 38.5 44
problem::pair * * a/d_out b/d_in -15 40
for {set bit 0} {$bit < 64} {incr bit} {
  problem::pair * * b/edge_out\[$bit\] a/edge_in\[$bit\] -3 40
}
problem::limit skew_target_ps * * 10
set problem [problem::write [check::path problem.json]]

check::plan_and_load $problem
foreach mode [model::modes] {
  foreach corner [model::corners] {
    set unscheduled 0
    set scheduled 0
    foreach pair [model::pairs] {
      if {[dict get $pair mode] ne $mode || [dict get $pair corner] ne $corner} { continue }
      set setup [dict get $pair setup_ps]
      set offset [expr {[model::pin_arrival [dict get $pair to] $mode $corner] - [model::pin_arrival [dict get $pair from] $mode $corner]}]
      set unscheduled [expr {$unscheduled + min(0.0, $setup)}]
      set scheduled [expr {$scheduled + min(0.0, $setup + $offset)}]
    }
    check::that [expr {abs($unscheduled + 207) < 0.01}] [format "%s %s unscheduled TNS is -207 ps" $mode $corner]
    check::that [expr {$scheduled >= $unscheduled - 0.01}] \
      [format "%s %s predicted TNS %.1f ps is not worse than unscheduled %.1f ps" $mode $corner $scheduled $unscheduled]
  }
}
model::check_pairs_within_target
check::done
