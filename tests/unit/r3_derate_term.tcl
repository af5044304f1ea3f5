# R3 and R11: the hold constraint carries the derate on the unshared trunk
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin r3_derate_term

# Entries i/clk at (15, 40) and j/clk at (885, 40) um with the root half way at (450, 50), so
# the branches part at the root and each runs about 440 um. The path i -> j has +11 ps hold with
# ideal clocks against a 10 ps margin, so without the derate x = A(j) - A(i) = 0 is enough.
# With 5 % early and late derates the unshared trunk costs P = 0.05 (D(i) + D(j)), where D is
# an entry arrival less the shared part S. The margin then needs x <= 11 - 10 - P.
# S is bounded from the change list: the shared stages' share of each branch's stages times its
# arrival, the larger of the two, and P is taken 20 % low to allow for uneven stages. With
# arrivals near 150 ps at slow, P is at least 0.8 * 0.05 * 280 = 11 ps, so x must reach about
# -10 ps while a planner without the term stays near 0.
problem::new 900 60
foreach corner {slow fast} {
  problem::master tile $corner -sinks {90 95 100} -ports {{d_out output 100 100} {d_in input 100 100}}
}
problem::partition i tile {10 10 60 40} N N 0.1
problem::partition j tile {840 10 890 40} N N 0.9
problem::root 450 50
problem::pair * * i/d_out j/d_in 300 11
problem::setting hold_margin_ps 10
problem::setting tolerance_ps 1
problem::limit skew_target_ps * * 25
set problem [problem::write [check::path problem.json]]

check::plan_and_load $problem
lassign [model::chain i/clk] chain_i error_i
lassign [model::chain j/clk] chain_j error_j
check::that [expr {$error_i eq "" && $error_j eq ""}] "both entries trace back to the root $error_i $error_j"
set drivers_i [lreverse [lmap net $chain_i {dict get $net driver}]]
set drivers_j [lreverse [lmap net $chain_j {dict get $net driver}]]
set shared 0
foreach a $drivers_i b $drivers_j {
  if {$a ne $b} { break }
  incr shared
}
check::that [expr {$shared >= 1}] "the branches share at least the root stage ($shared stages)"

foreach mode [model::modes] {
  foreach corner [model::corners] {
    set arrival_i [model::arrival i/clk $mode $corner]
    set arrival_j [model::arrival j/clk $mode $corner]
    set common [expr {max($arrival_i * $shared / [llength $drivers_i], $arrival_j * $shared / [llength $drivers_j])}]
    set penalty [expr {0.8 * 0.05 * ($arrival_i + $arrival_j - 2 * $common)}]
    check::that [expr {$penalty >= 4.0}] \
      [format "%s %s unshared trunk is long enough to see: P >= %.2f ps (at least 4 ps)" $mode $corner $penalty]
    set offset [expr {$arrival_j - $arrival_i}]
    set limit [expr {11 - 10 - $penalty + 1.0}]
    set flagged [model::is_pair_flagged i/d_out j/d_in $mode $corner]
    check::that [expr {$offset <= $limit || $flagged}] \
      [format "%s %s x = %.2f ps is within 11 - 10 - %.2f + 1 (tolerance) = %.2f ps, or the pair is flagged" \
        $mode $corner $offset $penalty $limit]
  }
}
check::done
