# The insertion cap counts the master's internal latency
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin insertion_cap_internal

# h/d_out launches at 195-200 ps and k/d_in captures at 0-5 ps behind its entry, while k's
# deepest register is at 200 ps. With x = A(k) - A(h) the pair skew is in [x - 200, x - 190], so
# the 20 ps target needs x >= 180: k's entry near 300 ps when h's is near 110 ps. That entry is
# below the 367 ps cap, but its registers reach 300 + 200 = 500 ps. The cap holds for arrival
# plus 200 ps, so A(k) <= 167 ps, and the pair is left above target and flagged.
problem::new 80 50
foreach corner {slow fast} {
  problem::master heavy $corner -sinks {150 180 200} -ports {{d_out output 195 200}}
  problem::master light $corner -sinks {0 100 200} -ports {{d_in input 0 5}}
}
problem::partition h heavy {8 8 33 38} N E 0.5
problem::partition k light {47 8 72 38} N W 0.5
problem::root 38.5 44
problem::pair * * h/d_out k/d_in 300 50
problem::limit skew_target_ps * * 20
problem::limit insertion_cap_ps * * 367
set problem [problem::write [check::path problem.json]]

check::plan_and_load $problem
model::check_insertion_cap
model::check_pairs_within_target
check::done
