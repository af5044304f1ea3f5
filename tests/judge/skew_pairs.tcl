# Cross-partition skew: the judge's enumeration through partition input pins
# against every register pair of the small case
source [file join [file dirname [info script]] lib.tcl]

foreach {mode corner} {func slow test fast} {
  set name ${mode}_$corner
  puts $name
  lassign [judge $name [small_inputs $mode $corner]] code output
  check {$code == 0} "judge runs"
  if {$code} { puts $output; continue }
  set skew [dict get [figures $name] skew]

  lassign [run_sta $root/tests/judge/skew_reference.tcl \
             [list JUDGE_ROOT $root SKEW_MODE $mode SKEW_CORNER $corner] $work/$name.reference.log] code output
  check {$code == 0} "brute-force session runs"
  if {$code} { puts $output; continue }
  regexp {pairs (\d+)} $output -> count
  regexp {worst (\S+) (\S+) (\S+)} $output -> worst launch capture

  check {[dict get $skew paths] == $count} "register pairs: judge [dict get $skew paths], all pairs $count"
  check {[near [dict get $skew worst_ps] $worst]} "worst skew: judge [dict get $skew worst_ps] ps, all pairs $worst ps"
  check {[dict get $skew launch] eq $launch && [dict get $skew capture] eq $capture} "worst pair $launch -> $capture"
  set judged {}
  foreach pair [dict get $skew pairs] {
    dict set judged "[dict get $pair launch_instance] [dict get $pair capture_instance]" [dict get $pair worst_ps]
  }
  set listed {}
  foreach {- key value} [regexp -all -inline {instances (\S+ \S+) (\S+)} $output] { dict set listed $key $value }
  check {[lsort [dict keys $judged]] eq [lsort [dict keys $listed]]} "instance pairs [dict keys $listed]"
  dict for {key value} $listed {
    check {[dict exists $judged $key] && [near [dict get $judged $key] $value]} "$key: $value ps"
  }

  # u_tile1/r_in0 captures from both tile0 output registers. Its worst setup
  # path starts at the later one, while the pair with the larger skew starts
  # at the earlier one, so a count over worst paths would miss it.
  regexp {worst_slack_launch (\S+)} $output -> slack_launch
  check {$slack_launch eq "u_tile0/r_out1/QN"} "worst setup path into u_tile1/r_in0 starts at $slack_launch"
  set latencies [detail $name latency]
  set from_worst_path [expr {[lindex [dict get $latencies u_tile1/r_in0/CLK] 1] \
                             - [lindex [dict get $latencies u_tile0/r_out1/CLK] 1]}]
  set from_other [expr {[lindex [dict get $latencies u_tile1/r_in0/CLK] 1] \
                        - [lindex [dict get $latencies u_tile0/r_out0/CLK] 1]}]
  check {$from_other > $from_worst_path + 1.0 && [near [dict get $judged {u_tile0 u_tile1}] $from_other]} \
    "u_tile0 to u_tile1 skew [format %.3f $from_other] ps from u_tile0/r_out0, not [format %.3f $from_worst_path] ps"
}
finish
