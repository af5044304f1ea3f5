# Skew constraints per port pin, never per port group
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin per_pin_windows

# Bus X: bit 0 launches and captures at 100 ps, bit 1 at 130 ps, so its skew is x = A(j) - A(i).
# Bus Y launches at 100 ps and captures between 100 and 140 ps, so its skew is in [x, x + 40].
# Per pin the worst is max(|x|, |x + 40|), least at x = -20: floor 20 ps.
# Group windows would give X in [x - 30, x + 30] and Y in [x, x + 40], least at x = -5: 35 ps.
problem::new 80 50
foreach corner {slow fast} {
  problem::master source $corner -sinks {100 115 130} -ports {
    {x_out[0] output 100 100} {x_out[1] output 130 130} {y_out[0] output 100 100} {y_out[1] output 100 100}}
  problem::master sink $corner -sinks {100 120 140} -ports {
    {x_in[0] input 100 100} {x_in[1] input 130 130} {y_in[0] input 100 140} {y_in[1] input 100 140}}
}
problem::partition i source {8 8 33 38} N E 0.5
problem::partition j sink {47 8 72 38} N W 0.5
problem::root 38.5 44
foreach bit {0 1} {
  problem::pair * * i/x_out\[$bit\] j/x_in\[$bit\] 200 50
  problem::pair * * i/y_out\[$bit\] j/y_in\[$bit\] 200 50
}
problem::limit skew_target_ps * * 25
set problem [problem::write [check::path problem.json]]

check::plan_and_load $problem
foreach mode [model::modes] {
  foreach corner [model::corners] {
    set reported [model::summary floor_ps $mode $corner]
    check::that [expr {abs($reported - 20.0) <= 0.1}] \
      [format "%s %s floor %.2f ps equals 20 ps within 0.1 ps (group windows give 35 ps)" $mode $corner $reported]
  }
}
check::done
