# Clock entry pin

# The clock enters in the middle of the south edge, so a mirrored copy shows
# it on the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $middle [expr {[$die yMin] / double($dbu) + 0.144}]] -pin_size {0.024 0.288}
