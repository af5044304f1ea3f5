# R10: hold already short both ways between two pipelines
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin r10_two_way_hold

# Edge columns pass p0 -> p1 and p1 -> p0, each at +2 ps hold against a 10 ps margin. With
# x = A(p1) - A(p0) the margins need 2 - x >= 10 and 2 + x >= 10, which no x meets (a negative
# cycle). The plan must still come out, list both pin pairs as below their hold margin, and keep
# both holds from getting worse: min(2 - x, 2 + x) >= 2 - tolerance, so |x| stays within 2 ps.
problem::new 80 50
foreach corner {slow fast} {
  problem::master imgpipe $corner -sinks {190 195 200} -ports {{edge_out output 200 200} {edge_in input 200 200}}
}
problem::partition p0 imgpipe {8 8 33 38} N E 0.5
problem::partition p1 imgpipe {47 8 72 38} FN W 0.5
problem::root 38.5 44
problem::pair * * p0/edge_out p1/edge_in 100 2
problem::pair * * p1/edge_out p0/edge_in 100 2
problem::setting hold_margin_ps 10
problem::setting tolerance_ps 2
problem::limit skew_target_ps * * 20
set problem [problem::write [check::path problem.json]]

check::plan_and_load $problem
foreach mode [model::modes] {
  foreach corner [model::corners] {
    foreach {from to} {p0/edge_out p1/edge_in p1/edge_out p0/edge_in} {
      check::that [model::is_pair_flagged $from $to $mode $corner hold_margin] \
        "$mode $corner pair $from -> $to is flagged with hold_margin"
    }
    set offset [expr {[model::arrival p1/clk $mode $corner] - [model::arrival p0/clk $mode $corner]}]
    check::that [expr {abs($offset) <= 2.0}] \
      [format "%s %s hold kept from getting worse: |A(p1) - A(p0)| = %.2f ps within 2 ps" $mode $corner [expr {abs($offset)}]]
  }
}
check::done
