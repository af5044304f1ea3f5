# Hold at partition input pins through the timing views
#
# Sourced in a top session of one corner, as post-tree repair sees the chip,
# but on the routed top's own parasitics so that only the partitions differ
# from flat timing. Pins fed from chip ports are left out. Writes the worst
# VIEW_COUNT pins and their slack.

read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Partition or top register behind a pin, through the top's buffers and
# inverters; empty for a chip port
proc source_of {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[[$inst getMaster] isBlock] || [llength $inputs] != 1} {
      return [$inst getName]
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $port eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [source_of $iterm]
    if {$source eq "" || $source eq [$inst getName]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/$port] slack_min]
    if {[string is double -strict $slack] && $slack < 1e6} {
      lappend rows [list [$inst getName]/$port $slack]
    }
  }
}
if {![llength $rows]} {
  error "no constrained partition input pin"
}

set channel [open $::env(VIEW_OUT) w]
foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$::env(VIEW_COUNT) - 1}]] {
  puts $channel [join $row " "]
}
close $channel
puts "view_hold: [llength $rows] constrained partition input pins, worst $::env(VIEW_COUNT) in $::env(VIEW_OUT)"
