# Check-report parser on one well-formed and one broken report, for bad_inputs
source $::env(JUDGE_ROOT)/flow/judge/measure.tcl

set good {
max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
u_tile0/ckbuf/Y                       320.00   24.23  295.77 (MET)
u_coder/r_d0/CLK                       60.00  208.81 -148.81 (VIOLATED)

                                     Required  Actual
Pin                                    Width   Width   Slack
------------------------------------------------------------
u_tile1/r_en/CLK (low)                 42.50  175.88  133.38 (MET)
}
set parsed [judge::parse_checks $good]
puts "accepted: [dict size [dict get $parsed slew]] slew, [dict size [dict get $parsed pulse]] pulse"

set broken [string map {{295.77 (MET)} 295.77} $good]
if {[catch {judge::parse_checks $broken} message]} {
  puts "refused: $message"
} else {
  puts "accepted the broken report"
}
