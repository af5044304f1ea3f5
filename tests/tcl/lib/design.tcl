# Tiny top design in an openroad session: build, read, dump, clock senses
namespace eval design {
  variable case [file normalize [file join [file dirname [info script]] .. .. cases tiny]]
  variable results {}
}

proc design::platform {} {
  set flow [expr {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne "" ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  return [file join $flow platforms asap7]
}

proc design::kit_liberty {corner} {
  set kit_corner [dict get {slow SS fast FF} $corner]
  set files {}
  foreach name [list SEQ_RVT_${kit_corner}_nldm_220123.lib INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz \
                  INVBUF_LVT_${kit_corner}_nldm_220122.lib.gz SEQ_LVT_${kit_corner}_nldm_220123.lib] {
    lappend files [file join [platform] lib NLDM asap7sc7p5t_$name]
  }
  return $files
}

proc design::view {corner} {
  variable case
  return [file join $case tinyparts_$corner.lib]
}

proc design::read_lefs {} {
  variable case
  set lef [file join [platform] lef]
  read_lef [file join $lef asap7_tech_1x_201209.lef]
  read_lef [file join $lef asap7sc7p5t_28_R_1x_220121a.lef]
  read_lef [file join $lef asap7sc7p5t_28_L_1x_220121a.lef]
  read_lef [file join $case tinyparts.lef]
}

proc design::read_liberty_corner {corner} {
  foreach path [concat [kit_liberty $corner] [list [view $corner]]] { read_liberty $path }
}

# Placed start database: partitions fixed, the divider on a row, ports on the die edge
proc design::build {odb} {
  variable case
  read_lefs
  read_liberty_corner slow
  read_verilog [file join $case tinytop.v]
  link_design tinytop
  place_partitions
  place_row_cell u_div 44.28 40.5

  place_pin -pin_name clk -layer M4 -location {0.1 45.036} -pin_size {0.2 0.048}
  place_pin -pin_name din -layer M4 -location {0.1 20.172} -pin_size {0.2 0.048}
  place_pin -pin_name dout -layer M4 -location {119.9 70.908} -pin_size {0.2 0.048}
  write_db $odb
}

# Floorplan of the tiny case with its partitions p0, p1 and c0 fixed, for a linked top
proc design::place_partitions {} {
  initialize_floorplan -die_area {0 0 120 90} -core_area {1.08 1.08 118.8 88.92} -site asap7sc7p5t
  source [file join [platform] openRoad make_tracks.tcl]

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {name x y orient} {p0 12.096 8.64 R0 p1 86.4 8.64 MY c0 49.248 51.84 MX} {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

# Put a standard cell at the site nearest (X, Y) um, in its row's orientation
proc design::place_row_cell {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target_y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_y < [$box yMin] || $target_y >= [$box yMax]} { continue }
    set site [[$row getSite] getWidth]
    set column [expr {round(($x * $dbu - [$box xMin]) / double($site))}]
    set inst [$block findInst $name]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
    $inst setPlacementStatus PLACED
    return
  }
  error "no row at y $y um"
}

# A top session as the flow leaves it: database, one corner's Liberty and the platform's layer RC
proc design::read_design {odb corner} {
  set_thread_count 1
  read_db $odb
  read_liberty_corner $corner
  source [file join [platform] setRC.tcl]
}

# Instances, nets and ports as sorted text, to see whether a command changed anything
proc design::dump {} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    lappend lines "inst [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]"
  }
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lappend lines "net [$net getName] [$net getSigType] [lsort $pins] [$net getWireType] [$net isDoNotTouch]"
  }
  return [join [lsort $lines] \n]
}

# Clock and sense at every partition clock pin as STA sees them: a rising clock edge at the
# source that arrives as a falling edge at the pin is a negative sense
proc design::clock_senses {sdc} {
  read_sdc $sdc
  set senses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    set pin [get_pins [$inst getName]/clk]
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    sta::redirect_string_begin
    set failed [catch {report_arrival $pin} message]
    set report [sta::redirect_string_end]
    if {$failed} { error "report_arrival [$inst getName]/clk: $message" }
    dict set senses [$inst getName] [list $clocks [arrival_sense $report]]
  }
  return $senses
}

proc design::arrival_sense {report} {
  # Lines read "(clk ^) r 10.00:10.00 f ---:---": a rise for the rising edge is positive
  set senses {}
  foreach line [split $report \n] {
    if {[regexp {\((\S+) \^\)\s+r\s+(\S+)\s+f\s+(\S+)} $line -> clock rise fall]} {
      set rise_finite [expr {![string match *---* $rise]}]
      set fall_finite [expr {![string match *---* $fall]}]
      lappend senses $clock [expr {$rise_finite && !$fall_finite ? "positive" : ($fall_finite && !$rise_finite ? "negative" : "both")}]
    }
  }
  return $senses
}

proc design::result {key value} {
  variable results
  dict set results $key $value
}

proc design::save {path} {
  variable results
  set channel [open $path w]
  puts $channel $results
  close $channel
}
