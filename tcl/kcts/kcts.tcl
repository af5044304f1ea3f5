# karratha-cts commands: source this file in openroad (or sta for characterize)

namespace eval kcts {
  variable home [file dirname [file normalize [info script]]]
}

source [file join $kcts::home util.tcl]
foreach part {characterize export plan replay} {
  set path [file join $kcts::home $part.tcl]
  if {![file exists $path]} {
    puts "kcts: $path is not present, so kcts::$part is not loaded"
    continue
  }
  source $path
}
unset part path
