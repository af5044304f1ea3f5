# Bars from baseline and trunk figures, and the comparison's refusals
source [file join [file dirname [info script]] lib.tcl]

proc write_figures {path flow mode corner values} {
  dict with values {}
  set channel [open $path w]
  puts $channel [format {{
  "format": "kcts-figures", "version": 1, "design": "chip", "flow": "%s", "mode": "%s", "corner": "%s",
  "inputs": {},
  "skew": {"worst_ps": %s, "launch": "a/r/CLK", "capture": "b/r/CLK", "pairs": [], "paths": 3},
  "clock_transition": {"limit_ps": 60.0, "worst_ps": 50.0, "violations": %s, "worst_pin": "a/r/CLK"},
  "clock_capacitance": {"limit_ff": 150.0, "worst_ff": 20.0, "violations": %s, "worst_net": "n"},
  "pulse_width": {"worst_slack_ps": 10.0, "violations": %s, "worst_pin": "a/r/CLK"},
  "hold_cross": {"worst_ps": 2.0, "violations": %s, "endpoints": 10},
  "setup_cross": {"wns_ps": -5.0, "tns_ps": %s, "endpoints": 10},
  "chip": {"wns_ps": -5.0, "tns_ps": -20.0, "hold_wns_ps": 1.0},
  "insertion": {"max_ps": %s, "pin": "b/r/CLK"},
  "clock_cells": {"count": 40, "area_um2": %s, "top_count": 10, "top_area_um2": 2.0}
}} $flow $mode $corner $skew $transition $capacitance $pulse $hold $tns $insertion $area]
  close $channel
}

proc compare {name args} {
  global root work
  file mkdir $work/$name/baseline $work/$name/trunk
  set code [catch {exec tclsh $root/flow/judge/compare.tcl -out $work/$name/bars.json -modes {func test} \
                     -corners {slow fast} {*}$args $work/$name/baseline $work/$name/trunk 2>@1} output]
  return [list $code $output]
}

set baseline {skew 100.0 transition 0 capacitance 0 pulse 0 hold 0 tns -50.0 insertion 300.0 area 10.0}
set good {skew 70.0 transition 0 capacitance 0 pulse 0 hold 0 tns -50.0 insertion 315.0 area 10.3}
set bad {skew 70.01 transition 1 capacitance 2 pulse 1 hold 3 tns -50.01 insertion 315.01 area 10.31}

proc prepare {name trunk_of} {
  global work baseline
  file mkdir $work/$name/baseline $work/$name/trunk
  foreach mode {func test} {
    foreach corner {slow fast} {
      write_figures $work/$name/baseline/${mode}_$corner.json baseline $mode $corner $baseline
      write_figures $work/$name/trunk/${mode}_$corner.json trunk $mode $corner [dict get $trunk_of $mode $corner]
    }
  }
}

# Every bar met exactly at its limit, except at the test mode's fast corner
puts "bars"
set trunk_of [dict create func [dict create slow $good fast $good] test [dict create slow $good fast $bad]]
prepare bars $trunk_of
lassign [compare bars] code output
check {$code == 0} "comparison runs"
check {[regexp {compare: 24 of 32 bars met} $output]} "24 of 32 bars met"
set bars [dict get [json::json2dict [read [set channel [open $work/bars/bars.json]]]] bars]
close $channel
set results {}
foreach bar $bars {
  dict set results [dict get $bar figure] [dict get $bar mode] [dict get $bar corner] [dict get $bar met]
}
foreach figure {skew clock_transition clock_capacitance pulse_width hold_cross setup_cross_tns insertion clock_cell_area} {
  check {[dict get $results $figure func slow] eq "true" && [dict get $results $figure test fast] eq "false"} \
    "$figure met at its limit, missed just past it"
}
set skew_bar [lindex [lmap bar $bars { if {[dict get $bar figure] ne "skew"} continue; set bar }] 0]
check {[dict get $skew_bar limit] == 70.0} "skew limit 70 % of the baseline's"

# Refusals: a missing file, a figure that is not a number, a mislabelled flow
puts "refusals"
prepare missing $trunk_of
file delete $work/missing/trunk/test_slow.json
lassign [compare missing] code output
check {$code != 0 && [regexp {missing figures file .*trunk/test_slow.json} $output]} "missing file refused"
check {![file exists $work/missing/bars.json]} "no bars file"

prepare text $trunk_of
set channel [open $work/text/trunk/func_fast.json]
set text [read $channel]
close $channel
set channel [open $work/text/trunk/func_fast.json w]
puts $channel [string map {{"tns_ps": -50.0} {"tns_ps": "n/a"}} $text]
close $channel
lassign [compare text] code output
check {$code != 0 && [regexp {setup_cross.tns_ps is 'n/a', not a number} $output]} "non-number refused"

prepare label $trunk_of
write_figures $work/label/trunk/func_slow.json baseline func slow $good
lassign [compare label] code output
check {$code != 0 && [regexp {flow is not trunk} $output]} "baseline figures in the trunk folder refused"

# Comparison baseline: its skew counts where lower, every other bar stays
# against the baseline
puts "comparison baseline"
set good_everywhere [dict create func [dict create slow $good fast $good] test [dict create slow $good fast $good]]
prepare comparison $good_everywhere
file mkdir $work/comparison/stockwires
set lower {skew 90.0 transition 0 capacitance 0 pulse 0 hold 0 tns -10.0 insertion 200.0 area 5.0}
foreach mode {func test} {
  foreach corner {slow fast} {
    set values [expr {$mode eq "func" && $corner eq "slow" ? $lower : $baseline}]
    write_figures $work/comparison/stockwires/${mode}_$corner.json stockwires $mode $corner $values
  }
}
lassign [compare comparison -comparison $work/comparison/stockwires] code output
check {$code == 0} "comparison with a second baseline runs"
check {[regexp {compare: 31 of 32 bars met} $output]} "31 of 32 bars met"
set bars [dict get [json::json2dict [read [set channel [open $work/comparison/bars.json]]]] bars]
close $channel
foreach bar $bars {
  dict set found [dict get $bar figure] [dict get $bar mode] [dict get $bar corner] $bar
}
set skew_bar [dict get $found skew func slow]
check {[dict get $skew_bar limit] == 63.0 && [dict get $skew_bar from] eq "stockwires" && [dict get $skew_bar met] eq "false"} \
  "skew held against the lower comparison skew"
check {[dict get $found skew test fast from] eq "baseline" && [dict get $found skew test fast limit] == 70.0} \
  "skew held against the baseline where it is lower"
check {[dict get $found insertion func slow limit] == 315.0 && [dict get $found setup_cross_tns func slow limit] == -50.0} \
  "other bars against the baseline only"

file delete $work/comparison/stockwires/test_fast.json
lassign [compare comparison -comparison $work/comparison/stockwires] code output
check {$code != 0 && [regexp {missing figures file .*stockwires/test_fast.json} $output]} "missing comparison file refused"
finish
