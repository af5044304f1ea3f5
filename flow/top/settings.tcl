#!/usr/bin/env tclsh
# Trunk settings from the baseline's judged figures
#
#   tclsh settings.tcl OUT FIGURES...
#
# The skew target is 70 % of the lower skew of the baseline and the
# comparison baseline (stockwires), and the insertion cap 105 % of the
# baseline's, in each mode and corner.

package require json

proc fail {message} {
  puts stderr "settings: $message"
  exit 1
}

set out [lindex $argv 0]
set files [lrange $argv 1 end]
if {$out eq "" || ![llength $files]} { fail "usage: settings.tcl OUT FIGURES..." }

set lowest {}
set latest {}
set seen {}
foreach path $files {
  if {[catch {open $path} handle]} { fail "cannot read $path" }
  set figures [json::json2dict [read $handle]]
  close $handle
  foreach key {format mode corner flow skew insertion} {
    if {![dict exists $figures $key]} { fail "$path: no '$key'" }
  }
  if {[dict get $figures format] ne "kcts-figures"} { fail "$path: not a figures file" }
  set flow [dict get $figures flow]
  if {$flow ni {baseline stockwires}} { fail "$path: figures of the $flow, not of a baseline" }
  set mode [dict get $figures mode]
  set corner [dict get $figures corner]
  if {[dict exists $seen $flow $mode $corner]} { fail "$path: $flow $mode $corner given twice" }
  dict set seen $flow $mode $corner 1
  set worst [dict get $figures skew worst_ps]
  if {![dict exists $lowest $mode $corner] || $worst < [dict get $lowest $mode $corner]} {
    dict set lowest $mode $corner $worst
  }
  if {$flow eq "baseline"} {
    dict set latest $mode $corner [dict get $figures insertion max_ps]
  }
}
set skew {}
foreach flow [dict keys $seen] {
  foreach mode {func test} {
    foreach corner {slow fast} {
      if {![dict exists $seen $flow $mode $corner]} { fail "no $flow figures for $mode $corner" }
    }
  }
}
set insertion {}
foreach mode {func test} {
  foreach corner {slow fast} {
    if {![dict exists $latest $mode $corner]} { fail "no baseline figures for $mode $corner" }
    dict set skew $mode $corner [format %.1f [expr {0.70 * [dict get $lowest $mode $corner]}]]
    dict set insertion $mode $corner [format %.1f [expr {1.05 * [dict get $latest $mode $corner]}]]
  }
}

proc object {pairs} {
  set items {}
  dict for {key value} $pairs {
    lappend items "\"$key\": [expr {[llength $value] > 1 ? [object $value] : $value}]"
  }
  return "{[join $items {, }]}"
}

set handle [open $out w]
puts $handle "{"
puts $handle "  \"format\": \"kcts-settings\","
puts $handle "  \"version\": 1,"
puts $handle "  \"max_transition_ps\": 60,"
puts $handle "  \"max_capacitance_ff\": 150,"
puts $handle "  \"derate\": {\"early\": 0.95, \"late\": 1.05},"
puts $handle "  \"hold_margin_ps\": 10,"
puts $handle "  \"tolerance_ps\": 3,"
puts $handle "  \"entry_slew_ps\": \[20, 45\],"
puts $handle "  \"skew_target_ps\": [object $skew],"
puts $handle "  \"insertion_cap_ps\": [object $insertion]"
puts $handle "}"
close $handle
