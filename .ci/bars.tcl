#!/usr/bin/env tclsh
# Bars of the reduced chip as a table: bars.tcl BARS_JSON

package require json

set path [lindex $argv 0]
if {![file isfile $path]} {
  puts stderr "bars: no bars file at $path"
  exit 1
}
set channel [open $path]
set bars [json::json2dict [read $channel]]
close $channel
if {![dict exists $bars format] || [dict get $bars format] ne "kcts-bars" || ![dict exists $bars bars]} {
  puts stderr "bars: $path is not a bars file"
  exit 1
}

set met 0
set total 0
puts [format "%-18s %-5s %-5s %12s %12s %12s  %s" figure mode corner baseline trunk limit met]
foreach bar [dict get $bars bars] {
  puts [format "%-18s %-5s %-5s %12s %12s %12s  %s" {*}[lmap key {figure mode corner baseline trunk limit met} {
    dict get $bar $key}]]
  incr total
  if {[dict get $bar met]} {
    incr met
  }
}
puts "bars: $met of $total met on the reduced chip (a report only, kept in $path)"
