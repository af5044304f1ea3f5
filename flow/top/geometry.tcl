# Outline, memories and clock entry of one hardened partition, for arrange.tcl

read_db $::env(PART_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]

set out [open $::env(GEOMETRY_OUT) w]
puts $out "master [$block getName]"
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "size [$die dx] [$die dy]"

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "memory [$inst getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}]\
    [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] ne "CLOCK" && [$term getName] ne $::env(CLOCK_PIN)} continue
  set box [$term getBBox]
  puts $out "clock [$term getName] [expr {([$box xMin] + [$box xMax]) / 2 - $x0}]\
    [expr {([$box yMin] + [$box yMax]) / 2 - $y0}]"
}
close $out
