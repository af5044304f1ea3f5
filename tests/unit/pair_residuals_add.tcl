# Residuals at both ends of a pair add to its floor
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin pair_residuals_add

# k/d_in captures at 100-118 ps. h/d_out launches at 88-106 ps at slow and 112-130 ps at fast.
# With x = A(k) - A(h) the pair skew is in [x - 6, x + 30] at slow and [x - 30, x + 6] at fast,
# so the floor is 18 ps at x = -12 (slow) and x = +12 (fast). Equal branches (x = 0) give 30 ps
# at both corners, above the 28 ps target, and branches 12 ps off in opposite directions give
# 18 + 24 = 42 ps, although each entry is within the 12 ps tolerance.
problem::new 80 50
problem::master source slow -sinks {88 97 106} -ports {{d_out output 88 106}}
problem::master source fast -sinks {112 121 130} -ports {{d_out output 112 130}}
foreach corner {slow fast} {
  problem::master sink $corner -sinks {100 109 118} -ports {{d_in input 100 118}}
}
problem::partition h source {8 8 33 38} N E 0.5
problem::partition k sink {47 8 72 38} N W 0.5
problem::root 38.5 44
problem::pair * * h/d_out k/d_in 300 50
problem::setting tolerance_ps 12
problem::limit skew_target_ps * * 28
set problem [problem::write [check::path problem.json]]

check::plan_and_load $problem
foreach mode [model::modes] {
  foreach corner [model::corners] {
    set reported [model::summary floor_ps $mode $corner]
    check::that [expr {abs($reported - 18.0) <= 0.1}] [format "%s %s floor %.2f ps equals 18 ps" $mode $corner $reported]
  }
}
# The target is reachable, so no flag may stand in for it. The kit's clock cells are 1.6 to 2.0 times slower at
# slow than at fast: 30 ps (fast) of 2.0-ratio pads on h and 33 ps of 1.6-ratio pads on k give x = -7.2 ps at
# slow and +3 ps at fast, a skew of 22.8 and 27 ps.
model::check_pairs_within_target {} 1
check::done
