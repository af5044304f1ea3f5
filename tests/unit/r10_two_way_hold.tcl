# R10: hold already short both ways between two pipelines
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin r10_two_way_hold

# Edge columns pass p0 -> p1 and p1 -> p0, each at +2 ps hold against a 10 ps margin. With
# x = A(p1) - A(p0) the margins need 2 - x >= 10 and 2 + x >= 10, which no x meets (a negative
# cycle). The plan must still come out, list the pair, and keep both holds from getting worse:
# min(2 - x, 2 + x) >= 2 - tolerance, so |x| stays within the 2 ps tolerance.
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
set listed {p0/edge_out p1/edge_in p1/edge_out p0/edge_in p0/clk p1/clk}
foreach mode [model::modes] {
  foreach corner [model::corners] {
    check::that [model::is_flagged $listed $mode $corner] "$mode $corner pair p0 <-> p1 is listed in flagged"
    set offset [expr {[model::arrival p1/clk $mode $corner] - [model::arrival p0/clk $mode $corner]}]
    check::that [expr {abs($offset) <= 2.0}] \
      [format "%s %s hold kept from getting worse: |A(p1) - A(p0)| = %.2f ps within 2 ps" $mode $corner [expr {abs($offset)}]]
  }
}
check::done
