#!/usr/bin/env tclsh
# Draw planted faults: faults/draw.tcl SEED COUNT FILE...
# Appends rows to faults/table.tsv; rows already there are never changed.

set operators {
  relational  {{ <= } { < } { >= } { > } { == } { != } { < } { <= } { > } { >= } { != } { == }}
  arithmetic  {{ + } { - } { - } { + } { * } { / }}
  logic       {{&&} {||} {||} {&&}}
  constant    {}
  boolean     {{true} {false} {false} {true}}
  delete      {}
}

proc usable {line} {
  set text [string trim $line]
  if {[string first \t $line] >= 0} { return 0 }
  if {$text eq "" || [string match "#*" $text] || [string match "//*" $text]} { return 0 }
  if {[regexp {^[\{\}\(\);]+$} $text]} { return 0 }
  return 1
}

# A whole statement: braces, brackets and parentheses close on the line
proc balanced {line} {
  if {[string index [string trimright $line] end] eq "\\"} { return 0 }
  foreach {open close} [list "\{" "\}" "\[" "\]" "(" ")"] {
    if {[llength [split $line $open]] != [llength [split $line $close]]} { return 0 }
  }
  return 1
}

proc candidates {line} {
  global operators
  set found {}
  foreach {name pairs} $operators {
    switch $name {
      constant {
        if {[regexp {(?:^|[^A-Za-z_0-9.])([0-9]+(?:\.[0-9]+)?)(?![A-Za-z_0-9])} $line]} { lappend found constant }
      }
      delete {
        if {[balanced $line] && ([regexp {;\s*$} $line] || [regexp {^\s*(set|set_|create_|lappend|incr|return)} $line])} {
          lappend found delete
        }
      }
      default {
        foreach {from to} $pairs {
          if {[string first $from $line] >= 0} { lappend found $name; break }
        }
      }
    }
  }
  return $found
}

proc mutate {line operator} {
  global operators
  switch $operator {
    constant {
      regexp -indices {(?:^|[^A-Za-z_0-9.])([0-9]+(?:\.[0-9]+)?)(?![A-Za-z_0-9])} $line -> span
      lassign $span first last
      set value [string range $line $first $last]
      set changed [expr {$value == 0 ? 1 : ([string first . $value] >= 0 ? $value * 2 : $value + 1)}]
      return [string replace $line $first $last $changed]
    }
    delete { return "" }
    default {
      foreach {from to} [dict get $operators $operator] {
        set at [string first $from $line]
        if {$at >= 0} {
          return [string replace $line $at [expr {$at + [string length $from] - 1}] $to]
        }
      }
    }
  }
  error "operator $operator does not apply"
}

lassign $argv seed count
set files [lrange $argv 2 end]
if {$count eq "" || [llength $files] == 0} {
  puts stderr "usage: draw.tcl SEED COUNT FILE..."
  exit 2
}
expr {srand($seed)}

set table [file join [file dirname [info script]] table.tsv]
set next 1
set taken {}
if {[file exists $table]} {
  set handle [open $table]
  foreach row [split [read $handle] \n] {
    if {[regexp {^F([0-9]+)\t} $row -> number] && $number >= $next} { set next [expr {$number + 1}] }
    lassign [split $row \t] - drawnFile - drawnLine
    dict set taken "$drawnFile\t$drawnLine" 1
  }
  close $handle
} else {
  set handle [open $table w]
  puts $handle "id\tfile\toperator\toriginal\tmutated"
  close $handle
}

set handle [open $table a]
for {set drawn 0} {$drawn < $count} {incr drawn} {
  set file [lindex $files [expr {int(rand() * [llength $files])}]]
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  for {set tries 0} {$tries < 200} {incr tries} {
    set line [lindex $lines [expr {int(rand() * [llength $lines])}]]
    if {![usable $line] || [llength [lsearch -all -exact $lines $line]] != 1} { continue }
    if {[dict exists $taken "$file\t$line"]} { continue }
    set choices [candidates $line]
    if {[llength $choices] == 0} { continue }
    set operator [lindex $choices [expr {int(rand() * [llength $choices])}]]
    set mutated [mutate $line $operator]
    puts $handle "F$next\t$file\t$operator\t$line\t$mutated"
    puts "F$next $file $operator"
    dict set taken "$file\t$line" 1
    incr next
    break
  }
}
close $handle
