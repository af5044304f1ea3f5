# Replace the one line equal to $env(ORIGINAL) by $env(MUTATED); an empty
# mutation deletes the line
set file [lindex $argv 0]
set handle [open $file]
set lines [split [read $handle] \n]
close $handle

set matches [lsearch -all -exact $lines $env(ORIGINAL)]
if {[llength $matches] != 1} {
  puts stderr "plant: [llength $matches] lines of $file equal the table's original line"
  exit 1
}
set at [lindex $matches 0]
if {$env(MUTATED) eq ""} {
  set lines [lreplace $lines $at $at]
} else {
  set lines [lreplace $lines $at $at $env(MUTATED)]
}
set handle [open $file w]
puts -nonewline $handle [join $lines \n]
close $handle
