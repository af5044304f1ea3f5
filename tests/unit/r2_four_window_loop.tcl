# R2: minimax over pin windows around the pipeline, coder and merge loop
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin r2_four_window_loop

# Windows: pipeline out and in 180-190, coder in 150-160 and out 190-200, merge 170-180 ps.
# With x1 = A(c0) - A(p0), x2 = A(m0) - A(c0), x3 = A(p0) - A(m0) and bound B:
#   p0 -> c0 skew in [x1 - 40, x1 - 20], so x1 >= 40 - B
#   c0 -> m0 skew in [x2 - 30, x2 - 10], so x2 >= 30 - B
#   m0 -> p0 skew in [x3, x3 + 20],      so x3 >= -B
# x1 + x2 + x3 = 0 around the loop gives 70 - 3B <= 0, so the floor is B = 70/3 = 23.33 ps.
# Aligning instance means (185, 175, 175 ps) gives x1 = -10, x2 = 0, x3 = 10 and a worst of 30 ps.
problem::new 120 50
foreach corner {slow fast} {
  problem::master imgpipe $corner -sinks {180 185 190} -ports {{px_out output 180 190} {credit_in input 180 190}}
  problem::master entcoder $corner -sinks {150 175 200} -ports {{px_in input 150 160} {code_out output 190 200}}
  problem::master strmerge $corner -sinks {170 175 180} -ports {{code_in input 170 180} {credit_out output 170 180}}
}
problem::partition p0 imgpipe {6 6 36 38} N N 0.5
problem::partition c0 entcoder {45 6 75 38} N N 0.5
problem::partition m0 strmerge {84 6 114 38} N N 0.5
problem::root 60 44
problem::pair * * p0/px_out c0/px_in 200 50
problem::pair * * c0/code_out m0/code_in 200 50
problem::pair * * m0/credit_out p0/credit_in 200 50
problem::limit skew_target_ps * * 30
set problem [problem::write [check::path problem.json]]

check::plan_and_load $problem
set floor [expr {70.0 / 3}]
foreach mode [model::modes] {
  foreach corner [model::corners] {
    set reported [model::summary floor_ps $mode $corner]
    check::that [expr {abs($reported - $floor) <= 0.1}] \
      [format "%s %s floor %.2f ps equals 70/3 = %.2f ps within 0.1 ps" $mode $corner $reported $floor]

    # No set of arrivals beats the floor, so the predicted worst pair must not either
    set worst 0
    foreach pair [model::pairs] {
      if {[dict get $pair mode] ne $mode || [dict get $pair corner] ne $corner} { continue }
      set worst [expr {max($worst, [model::pair_skew $mode $corner [dict get $pair from] [dict get $pair to]])}]
    }
    check::that [expr {$worst >= $floor - 0.1}] \
      [format "%s %s predicted worst pair %.2f ps is not below the floor" $mode $corner $worst]
  }
}
check::done
