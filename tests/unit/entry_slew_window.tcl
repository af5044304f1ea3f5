# Entry slew window at the slow corner, on both edges
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin entry_slew_window

# Two entries a and b, each with its own launch, planned with the slew window WINDOW. Each edge's slew at
# slow must fall inside the window, or the entry must be flagged slew_floor there when FLAG_ALLOWED is set.
proc plan_window {name window flag_allowed {max_transition 60}} {
  problem::new 80 50
  foreach corner {slow fast} {
    problem::master tile $corner -sinks {190 195 200} -ports {{d_out output 200 200} {d_in input 200 200}}
  }
  problem::partition a tile {8 8 33 38} N E 0.5
  problem::partition b tile {47 8 72 38} FN W 0.5
  problem::root 38.5 44
  problem::pair * * a/d_out b/d_in 200 50
  problem::pair * * b/d_out a/d_in 200 50
  problem::setting entry_slew_ps $window
  problem::setting max_transition_ps $max_transition
  check::plan_and_load [problem::write [check::path $name.json]]

  lassign $window low high
  set flagged [model::slew_floor_flags]
  foreach instance {a b} {
    set pin [model::entry_pin $instance]
    foreach mode [model::modes] {
      foreach edge {rise fall} {
        set slew [dict get [model::prediction $pin $mode slow $edge] slew_ps]
        set inside [expr {$slew >= $low && $slew <= $high}]
        set excused [expr {$flag_allowed && [list $pin $mode slow] in $flagged}]
        check::that [expr {$inside || $excused}] \
          [format "%s: %s %s slow %s slew %.2f ps is inside %s to %s ps%s" $name $pin $mode $edge $slew $low $high \
             [expr {$flag_allowed ? " or flagged slew_floor" : ""}]]
      }
    }
  }
}

# Buffers fall faster than they rise. The launch that puts the rising edge at 23 ps puts the falling edge at
# 19 ps, below the bottom of the window.
plan_window rising_edge_only {20 45} 1

# The strongest launches give 10.3 to 10.8 ps on the falling edge depending on the input slew taken, so a
# menu that times the falling edge from the rising edge's input slew picks one that realises below 10.5 ps.
# A weaker cell (11.2 ps) fits, so no flag is accepted here.
plan_window fall_input_slew {10.5 40} 0

# The weakest buffer gives 23.2 ps on the falling edge at slow, so only a delay cell as the launch reaches
# a 25 ps bottom. The delay cells pass the 54 ps stage slew limit only under a 100 ps transition limit.
# The top is 65 ps, since an HB1xp67 launch gives b/clk 60.1 ps on its rising edge.
plan_window delay_cell_launch {25 65} 0 100

# Under the 60 ps limit no launch is left that reaches the bottom, so the entries must be flagged.
plan_window below_every_launch {25 60} 1
check::done
