# Helpers of the judge tests, run in tclsh

package require json

set root [file normalize [file join [file dirname [info script]] ../..]]
set case [file join $root tests cases judge small]
set test_name [file rootname [file tail $argv0]]
set work [file join $root build judge test $test_name]
file delete -force $work
file mkdir $work
set failures 0

# The condition is an expression in the caller's scope
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc finish {} {
  global failures test_name
  if {$failures} {
    puts "$test_name: $failures failed"
    exit 1
  }
  puts "$test_name: passed"
  exit 0
}

# The small case's inputs, which a test can replace one by one
proc small_inputs {mode corner} {
  global case
  return [dict create \
    JUDGE_DESIGN chip JUDGE_FLOW baseline JUDGE_MODE $mode JUDGE_CORNER $corner \
    JUDGE_SDC $case/$mode.sdc JUDGE_TOP_NETLIST $case/chip.v JUDGE_TOP_SPEF $case/chip.spef \
    JUDGE_MASTERS [list tile $case/tile.v $case/tile.spef coder $case/coder.v $case/coder.spef]]
}

# Runs an sta script with the given environment; returns {exit-code output}
proc run_sta {script settings log} {
  set assignments {}
  dict for {name value} $settings {
    lappend assignments $name=$value
  }
  set code [catch {exec env {*}$assignments sta -no_init -no_splash -exit -threads 1 $script >& $log}]
  set channel [open $log]
  set output [read $channel]
  close $channel
  return [list $code $output]
}

# Runs the judge; the figures file and a detail file go to the work folder
proc judge {name settings} {
  global root work
  dict set settings JUDGE_OUT $work/$name.json
  dict set settings JUDGE_DETAIL $work/$name.detail
  return [run_sta $root/flow/judge/judge.tcl $settings $work/$name.log]
}

proc figures {name} {
  global work
  set channel [open $work/$name.json]
  set text [read $channel]
  close $channel
  return [json::json2dict $text]
}

# {kind {key value}} from a detail file, for one kind of line
proc detail {name kind} {
  global work
  set found {}
  set channel [open $work/$name.detail]
  while {[gets $channel line] >= 0} {
    set fields [split $line]
    if {[lindex $fields 0] eq $kind} {
      dict set found [lindex $fields 1] [lrange $fields 2 end]
    }
  }
  close $channel
  return $found
}
