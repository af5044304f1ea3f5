# Mode constraints against the test chip specification, read back from the timer
#
# sta -exit flow/checks/sdc_check.tcl, with SDC_CHECK_MODE (func or test),
# SDC_CHECK_SDC, SDC_CHECK_NETLIST and SDC_CHECK_LIBS (slow corner) set.

set mode $::env(SDC_CHECK_MODE)
set failures 0
proc fail {message} {
  global failures
  puts "SDC-CHECK FAIL: $message"
  incr failures
}

foreach lib $::env(SDC_CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(SDC_CHECK_NETLIST)
link_design imgchip
read_sdc $::env(SDC_CHECK_SDC)

# The constraints as the timer holds them
set written [file join [pwd] sdc_check_$mode.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set constraints [split [regsub -all {\\\n\s*} [read $handle] " "] \n]
close $handle
proc lines {pattern} {
  global constraints
  return [lsearch -all -inline -regexp $constraints $pattern]
}
# Every pattern of the list must match one and the same line
proc expect {patterns what} {
  global constraints
  foreach line $constraints {
    set matched 1
    foreach pattern $patterns {
      if {![regexp -- $pattern $line]} { set matched 0; break }
    }
    if {$matched} return
  }
  fail "$what (no line matches all of: [join $patterns {, }])"
}

# Clocks
set core_period 1140
if {$mode eq "func"} {
  set period $core_period
  expect [list {^create_clock } {-name clk } "-period [format %.4f $period] " {get_ports \{clk\}}] \
    "core clock of $period ps on port clk"
  expect [list {^create_generated_clock } {-name clk_root } {-combinational} {-source \[get_ports \{clk\}\]} \
    {get_pins \{u_tmux/Y\}}] "combinational clk_root on the test mux output, from clk"
  expect [list {^create_generated_clock } {-name clk_div } {-master_clock \[get_clocks \{clk_root\}\]} \
    {-divide_by 2 } {get_pins \{u_bypass/Y\}}] "clk_div divided by two from clk_root on the bypass mux output"
  expect [list {^set_case_analysis 0 } {test_mode}] "test_mode held at 0"
  set clocks {clk clk_root clk_div}
} else {
  set period [expr {2 * $core_period}]
  expect [list {^create_clock } {-name test_clk } "-period [format %.4f $period] " {get_ports \{test_clk\}}] \
    "test clock of twice the core period on port test_clk"
  expect [list {^create_generated_clock } {-name clk_root } {-combinational} {-source \[get_ports \{test_clk\}\]} \
    {get_pins \{u_tmux/Y\}}] "combinational clk_root on the test mux output, from test_clk"
  expect [list {^create_generated_clock } {-name clk_div } {-combinational} {get_pins \{u_bypass/Y\}}] \
    "undivided clk_div on the bypass mux output"
  expect [list {^set_case_analysis 1 } {test_mode}] "test_mode held at 1"
  set clocks {test_clk clk_root clk_div}
}
set clock_lines [lines {^create_(generated_)?clock }]
if {[llength $clock_lines] != 3} { fail "expected exactly three clocks, found [llength $clock_lines]" }

# Uncertainty and limits
foreach clock $clocks {
  expect [list {^set_clock_uncertainty } {-setup 20\.0+ } "$clock\$"] "setup uncertainty of 20 ps on $clock"
  expect [list {^set_clock_uncertainty } {-hold 5\.0+ } "$clock\$"] "hold uncertainty of 5 ps on $clock"
  expect [list {^set_max_transition } {-clock_path } {60\.0+ } "get_clocks \\{$clock\\}"] \
    "clock transition limit of 60 ps on $clock"
}
expect [list {^set_max_capacitance 150\.0+ } {current_design}] "capacitance limit of 150 fF"

# Derates are the flows' and the judge's, never the mode SDC's
foreach line [lines {^set_timing_derate }] {
  if {![string match "*fakeram7_256x32*" $line]} { fail "derate in the mode SDC: $line" }
}

# Resets and ports
expect [list {^set_max_delay } {-ignore_clock_latency} {core_rst_n} {coder_rst_n} "[format %.4f [expr {0.5 * $period}]]\$"] \
  "reset bound of half the period"
expect [list {^set_false_path } {-hold} {core_rst_n} {coder_rst_n}] "hold waived on the resets"
set budget [format %.4f [expr {0.4 * $period}]]
foreach {kind ports} {input {cfg_valid pix_valid[0] out_ready} output {cfg_ack out_valid pix_ready[0]}} {
  foreach name $ports {
    set port [string map {[ {\[} ] {\]}} $name]
    expect [list "^set_${kind}_delay $budget " {-max } {clk_root} "get_ports \\{$port\\}"] "$kind budget of 40 % on $port"
    expect [list "^set_${kind}_delay 0\\.0+ " {-min } {clk_root} "get_ports \\{$port\\}"] "$kind minimum of 0 on $port"
  }
}

# Every endpoint constrained and every register clocked
set report [file join [pwd] sdc_check_${mode}_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set handle [open $report]
set text [read $handle]
close $handle

# The glitch-free mux's enable flops of the clock that a mode leaves
# undefined are unclocked there, and the cross-coupled enables are its own
# synchronisers, so only these may be listed
set expected [dict create \
  func {u_test_en/CLK u_test_sync/CLK u_func_sync/D u_test_en/D} \
  test {u_func_en/CLK u_func_sync/CLK u_test_sync/D u_func_en/D}]
set listed {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend listed $pin
  } elseif {[string trim $line] ne "" && ![regexp {^Warning: There (is|are) [0-9]+ (unclocked register/latch pins?|unconstrained endpoints?)\.$} $line]} {
    fail "check_setup: $line"
  }
}
foreach pin $listed {
  if {$pin ni [dict get $expected $mode]} { fail "check_setup lists $pin" }
}

if {$failures} {
  puts "SDC-CHECK $mode: $failures failures"
  exit 1
}
puts "SDC-CHECK $mode: clean"
