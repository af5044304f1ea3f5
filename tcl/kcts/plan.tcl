# kcts::plan: run the planner on a problem file

proc kcts::planner_binary {} {
  variable home
  set built [file normalize [file join $home .. .. build planner kcts-plan]]
  if {[file executable $built]} {
    return $built
  }
  set found [auto_execok kcts-plan]
  if {$found ne ""} {
    return [lindex $found 0]
  }
  return ""
}

proc kcts::plan {args} {
  set command kcts::plan
  set options [options $command {-problem -required- -out -required- -previous "" -threads ""} $args]
  set problem [dict get $options -problem]
  readable $command "problem file" $problem
  set arguments [list --problem $problem --out [dict get $options -out]]
  if {[dict get $options -previous] ne ""} {
    readable $command "earlier change list" [dict get $options -previous]
    lappend arguments --previous [dict get $options -previous]
  }
  set threads [dict get $options -threads]
  if {$threads ne ""} {
    if {![string is integer -strict $threads] || $threads < 1} {
      fail 1 "$command: -threads must be a positive integer, not '$threads'"
    }
    lappend arguments --threads $threads
  }
  set binary [planner_binary]
  if {$binary eq ""} {
    fail 1 "$command: kcts-plan was found neither under build/planner nor on PATH"
  }

  # kcts-plan prints its own KCTS- message on failure; pass it on unchanged
  set status [catch {exec $binary {*}$arguments 2>@1} output options]
  set output [string trim $output]
  if {$status} {
    regsub {\n?child process exited abnormally$} $output {} output
    set code [lindex [dict get $options -errorcode] 0]
    set exit_code ""
    if {$code eq "CHILDSTATUS"} {
      set exit_code [lindex [dict get $options -errorcode] 2]
    }
    set at [string first KCTS- $output]
    if {$at >= 0 && [regexp {^KCTS-([0-9]+)} [string range $output $at end] -> number]} {
      return -code error -errorcode [list KCTS $number] [string range $output $at end]
    }
    fail [expr {$exit_code == 2 ? 2 : 20}] "$command: kcts-plan stopped (exit status $exit_code) without a KCTS message:\n$output"
  }
  if {$output ne ""} {
    puts $output
  }
}
