# Cells and memories of one database as placed: fill, taps and decaps are
# left out, partitions and memories are counted by master

read_db $::env(COUNT_ODB)
set cells 0
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr blocks [$master getName]
  } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP} \
            && ![string match DECAP* [$master getName]]} {
    incr cells
  }
}
puts "count cells $cells"
dict for {name count} $blocks {
  puts "count block $name $count"
}
