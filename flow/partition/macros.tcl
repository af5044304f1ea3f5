# Line buffers along the left and right core edges

# The memory pins are all on the west side of the master, on M4. West-edge
# copies are mirrored about the y axis so that every pin faces the logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]

set west [list]
set east [list]
foreach name $memories {
  if {[llength $west] <= [llength $east]} {
    lappend west $name
  } else {
    lappend east $name
  }
}

proc place_column {names x orientation core_bottom core_height} {
  set count [llength $names]
  set index 0
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set height [expr {[$master getHeight] / double($dbu)}]
    set width [expr {[$master getWidth] / double($dbu)}]
    set slot [expr {$core_height / $count}]
    set y [expr {$core_bottom + ($index + 0.5) * $slot - $height / 2}]
    set left [expr {$x eq "west" ? $::core_left : $::core_right - $width}]
    place_macro -macro_name $name -location [list $left $y] -orientation $orientation
    incr index
  }
}

place_column $west west MY $core_bottom $core_height
place_column $east east R0 $core_bottom $core_height

foreach name $memories {
  [$block findInst $name] setPlacementStatus FIRM
}
