# Clock transition limits: the SDC's clock limit, which OpenSTA ignores, and
# the memories' library default, which OpenSTA leaves off input pins
source [file join [file dirname [info script]] lib.tcl]

lassign [run_sta $root/tests/judge/clock_limit_reference.tcl [list JUDGE_ROOT $root] $work/reference.log] code output
check {$code == 0} "reference session runs"
check {[regexp {sta_limit 320.00} $output]} "OpenSTA checks u_coder/r_d0/CLK against 320 ps despite the SDC's 60 ps"
check {[regexp {memory_checked 0} $output]} "OpenSTA does not check u_coder/mem/clk"

puts "SDC with a 60 ps clock limit"
lassign [judge limited [small_inputs func slow]] code output
check {$code == 0} "judge runs"
set limits [detail limited transition]
foreach pin {u_coder/r_d0/CLK u_coder/mem/clk u_tile0/ckbuf/Y u_div/QN} {
  check {[dict exists $limits $pin] && [lindex [dict get $limits $pin] 0] == 60.0} "$pin checked against 60 ps"
}
foreach pin {u_bypass/A2 u_bypass/B2} {
  check {![dict exists $limits $pin]} "select input $pin, held by case analysis, is no clock pin"
}
set transition [dict get [figures limited] clock_transition]
set over 0
dict for {pin values} $limits { if {[lindex $values 1] > [lindex $values 0]} { incr over } }
check {[dict get $transition violations] == $over && $over > 0} "$over violations"

puts "SDC without a clock limit"
set channel [open $case/func.sdc]
set text [read $channel]
close $channel
regsub -line {^set_max_transition .*$} $text {} text
set channel [open $work/func_unlimited.sdc w]
puts $channel $text
close $channel
set settings [small_inputs func slow]
dict set settings JUDGE_SDC $work/func_unlimited.sdc
lassign [judge unlimited $settings] code output
check {$code == 0} "judge runs"
set limits [detail unlimited transition]
check {[lindex [dict get $limits u_coder/mem/clk] 0] == 227.0} "u_coder/mem/clk checked against the library's 227 ps"
check {[lindex [dict get $limits u_coder/r_d0/CLK] 0] == 320.0} "u_coder/r_d0/CLK checked against its pin's 320 ps"
finish
