# Partitions from the arrangement, then the keep-outs beside edge memories

source $::env(ARRANGEMENT_PLACEMENT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach partition $arrangement_partitions {
  lassign $partition instance master x y orientation
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { error "arrangement places $instance, which the netlist does not have" }
  if {[[$inst getMaster] getName] ne $master} {
    error "$instance is a [[$inst getMaster] getName] in the netlist, a $master in the arrangement"
  }
  place_macro -macro_name $instance -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "LOCKED"} {
    error "[$inst getName] has no place in the arrangement"
  }
}

# The rows are cut at every keep-out before the tap cells go in, so that
# their end caps stand outside it. Otherwise the end caps of rows cut only at
# the partition halo fall inside the blockage and fail the row check.
foreach keepout $arrangement_keepouts {
  lassign [lmap value [lrange $keepout 1 4] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1

  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $origin_x) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
    }
    set right_x [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
    set right_sites [expr {($end - $right_x) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $origin_y $orient HORIZONTAL $right_sites $step
    }
  }
}
