# Cells and memories of one database as placed: fill, taps and decaps are
# left out, partitions and memories are counted by master

read_db $::env(COUNT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr blocks [$master getName]
    if {![string match fakeram* [$master getName]]} continue
    set area [expr {$area + $master_area}]
  } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP} \
            && ![string match DECAP* [$master getName]]} {
    incr cells
    set area [expr {$area + $master_area}]
  }
}
set core [$block getCoreArea]
puts "count cells $cells"
puts "count area [format %.1f $area]"
puts "count core [format %.1f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]"
dict for {name count} $blocks {
  puts "count block $name $count"
}
