# R1: opposite corner disagreement under an insertion cap
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin r1_corner_disagreement

# Pipeline registers are 6 ps later than the coder's at slow (300 against 294 ps) and the coder's
# 4 ps later at fast (154 against 150 ps). With x = A(c0) - A(p0), zeroing both needs x = +6 at
# slow and -4 at fast. Cells scale 1.6 to 2.0 from fast to slow, so padding c0 by d and p0 by
# d + 4 at fast needs d(slow) >= 1.6 d + 12.4 and d(slow) <= 2.0 d, so d >= 31 ps and p0 gets at
# least 35 ps at fast. The fast cap of 154 + 30 = 184 ps (slow 300 + 60 = 360 ps) cannot hold
# that, so some skew stays and must be flagged as a corner conflict where it passes the 3 ps target.
problem::new 80 50
problem::master imgpipe slow -sinks {290 297 300} -ports {{d_out output 300 300} {d_in input 300 300}}
problem::master imgpipe fast -sinks {144 148 150} -ports {{d_out output 150 150} {d_in input 150 150}}
problem::master entcoder slow -sinks {284 291 294} -ports {{d_out output 294 294} {d_in input 294 294}}
problem::master entcoder fast -sinks {148 152 154} -ports {{d_out output 154 154} {d_in input 154 154}}
problem::partition p0 imgpipe {8 8 33 38} N E 0.5
problem::partition c0 entcoder {47 8 72 38} N W 0.5
problem::root 38.5 44
problem::pair * * p0/d_out c0/d_in 200 50
problem::pair * * c0/d_out p0/d_in 200 50
problem::limit skew_target_ps * * 3
problem::limit insertion_cap_ps * slow 360
problem::limit insertion_cap_ps * fast 184
set problem [problem::write [check::path problem.json]]

check::plan_and_load $problem
model::check_pairs_within_target corner_conflict
model::check_insertion_cap
check::done
