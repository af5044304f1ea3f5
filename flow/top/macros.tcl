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

foreach keepout $arrangement_keepouts {
  lassign $keepout instance x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
