# Repair after the clock tree

# Clock slews
# Neither the tree builder nor repair_design reads the SDC's clock transition
# limit, and both leave the tree's wires as built. Long clock wires get
# buffers, and then every clock-net driver whose loads see more than the target
# is stepped up in size. The target sits under the 60 ps limit because routed
# slews read up to 8 ps under these placement estimates but the top can add a
# little at the entry.
set clock_slew_target 48
set clock_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
repair_clock_nets -max_wire_length 25
estimate_parasitics -placement
set block [ord::get_db_block]
for {set round 0} {$round < 12} {incr round} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    set driver [$net getFirstOutput]
    if {$worst <= $clock_slew_target || $driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUFx[0-9a-z]+)(_ASAP7_75t_.*)$} [$master getName] -> size suffix]} {
      continue
    }
    set next [lindex $clock_buffer_sizes [expr {[lsearch $clock_buffer_sizes $size] + 1}]]
    if {$next eq "" || [[ord::get_db] findMaster $next$suffix] eq "NULL"} {
      continue
    }
    replace_cell [[$driver getInst] getName] $next$suffix
    incr resized
  }
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
  puts "clock slews: round $round resized $resized drivers"
}

# Timing
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
