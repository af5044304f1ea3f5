# Shapes for the placement picture: die, partitions, keep-outs, top-level
# cells and the clock entry pins, in um

read_db $::env(TOP_IN)
set block [ord::get_db_block]
set out [open $::env(TOP_SHAPES) w]
proc um_box {box} {
  return [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]
}
puts $out "die [um_box [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  puts $out "keepout [um_box [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "partition [um_box [$inst getBBox]] [$inst getName] [$inst getOrient]"
    set pin [$inst findITerm clk]
    puts $out "entry [um_box [$pin getBBox]]"
  } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set kind [expr {[string match *clk* [$inst getName]] || [string match *delaybuf* [$inst getName]] || [string match kcts_* [$inst getName]] ? "clock" : "cell"}]
    puts $out "$kind [um_box [$inst getBBox]]"
  }
}
close $out
