# kcts::characterize: latency table of one hardened master at one corner

if {[info commands kcts::fail] eq ""} {
  source [file join [file dirname [file normalize [info script]]] util.tcl]
}

proc kcts::characterize {args} {
  set command kcts::characterize
  set options [options $command {
    -master -required- -corner -required- -verilog -required- -spef -required-
    -liberty -required- -sdc -required- -out -required- -clock_pin clk -slews {}
  } $args]
  set master [dict get $options -master]
  set corner [dict get $options -corner]
  set clock_pin [dict get $options -clock_pin]
  set liberty [dict get $options -liberty]
  set out [dict get $options -out]

  # inputs
  foreach {option what} {-verilog netlist -spef SPEF -sdc SDC} {
    readable $command $what [dict get $options $option]
  }
  if {![llength $liberty]} {
    fail 1 "$command: -liberty names no file"
  }
  foreach path $liberty {
    readable $command "Liberty file" $path
  }
  if {![file isdirectory [file dirname [file normalize $out]]]} {
    fail 1 "$command: the folder of -out '$out' does not exist"
  }
  if {![regexp {^[A-Za-z0-9_]+$} $corner]} {
    fail 1 "$command: corner name '$corner' is not a plain word"
  }
  set slews [characterize_slew_option $command [dict get $options -slews]]

  # one corner per session
  if {[llength [get_libs -quiet *]]} {
    fail 3 "$command: the session already holds Liberty libraries; run each corner in a fresh process"
  }
  set ordered [characterize_corner $command $liberty]
  if {[info commands ::ord::get_db] ne "" && [[::ord::get_db] getTech] eq "NULL"} {
    fail 1 "$command: in openroad, read the technology and cell LEF files before linking the master"
  }

  # master
  foreach path $ordered {
    if {[catch {read_liberty $path} message]} {
      fail 1 "$command: Liberty file '$path' could not be read: $message"
    }
  }
  if {[catch {read_verilog [dict get $options -verilog]} message]} {
    fail 1 "$command: netlist '[dict get $options -verilog]' could not be read: $message"
  }
  if {[catch {link_design $master} message] || [current_design] ne $master} {
    fail 1 "$command: master '$master' could not be linked from '[dict get $options -verilog]'"
  }
  if {[catch {read_spef [dict get $options -spef]} message]} {
    fail 1 "$command: SPEF '[dict get $options -spef]' could not be read: $message"
  }
  set limits [characterize_read_sdc $command [dict get $options -sdc]]
  set_propagated_clock [all_clocks]

  # The table is nominal: the top applies its own derates to the paths that
  # use it, and skew is judged without them.
  unset_timing_derate

  # entry and sinks
  set entry [get_ports -quiet $clock_pin]
  if {$entry eq "" || [get_property $entry direction] ne "input"} {
    fail 3 "$command: master '$master' has no clock entry input '$clock_pin'"
  }
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [sta::Clock_sources $clock] {
      if {[get_full_name $source] eq $clock_pin} {
        lappend clocks $clock
      }
    }
  }
  if {[llength $clocks] != 1} {
    fail 3 "$command: entry '$clock_pin' of '$master' carries [llength $clocks] clocks in the SDC, not one"
  }
  set clock [lindex $clocks 0]
  set clock_name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {$clock_name in [lmap item [get_property $pin clocks] {get_name $item}]} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    fail 3 "$command: no register or memory clock pin of '$master' is reached from '$clock_pin'"
  }

  # entry slews
  set ps_per_unit [expr {[sta::time_ui_sta 1.0] / 1e-12}]
  if {![llength $slews]} {
    set limit ""
    foreach key [list $clock_name *] {
      if {[dict exists $limits $key]} {
        set limit [expr {[dict get $limits $key] * $ps_per_unit}]
        break
      }
    }
    if {$limit eq ""} {
      fail 3 "$command: the SDC sets no clock transition limit, so give -slews"
    }
    set sharpest [characterize_sharpest_slew $ps_per_unit]
    if {$sharpest >= $limit} {
      fail 3 "$command: the sharpest entry slew, $sharpest ps, is not below the SDC limit of $limit ps"
    }
    set slews {}
    for {set i 0} {$i < 5} {incr i} {
      lappend slews [format %.1f [expr {$sharpest + ($limit - $sharpest) * $i / 4.0}]]
    }
  }

  # arrivals at every sink for each entry slew and edge
  set period [expr {[sta::Clock_period $clock] / 1e-12}]
  set waveform [lmap time [sta::Clock_waveform $clock] {expr {$time / 1e-12}}]
  set arrivals [dict create]
  set high_demand 0.0
  set low_demand 0.0
  foreach slew $slews {
    set_input_transition [expr {$slew / $ps_per_unit}] $entry
    sta::worst_slack_cmd max
    foreach pin $sinks {
      set name [get_full_name $pin]
      set edges [characterize_pin_arrivals $pin $clock_name $waveform]
      set record [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : {rise {} fall {}}}]
      foreach edge {rise fall} {
        if {![dict exists $edges $edge]} {
          fail 3 "$command: no $edge entry edge reaches '$name'"
        }
        dict lappend record $edge [dict get $edges $edge]
      }
      dict set arrivals $name $record
    }
    lassign [characterize_pulse_slack $command] high_slack low_slack
    set high_demand [expr {max($high_demand, ([lindex $waveform 1] - [lindex $waveform 0]) - $high_slack)}]
    set low_demand [expr {max($low_demand, ($period - [lindex $waveform 1] + [lindex $waveform 0]) - $low_slack)}]
  }

  # sink windows
  set sink_windows {}
  foreach edge {rise fall} {
    set rows {}
    for {set index 0} {$index < [llength $slews]} {incr index} {
      set values {}
      dict for {name record} $arrivals {
        lappend values [lindex [dict get $record $edge] $index]
      }
      lappend rows [characterize_window $values 1]
    }
    dict set sink_windows $edge $rows
  }

  # port windows
  set ports {}
  foreach port [lsort -dictionary -unique [lmap item [get_ports *] {get_full_name $item}]] {
    if {$port eq $clock_pin} continue
    set object [get_ports $port]
    set direction [get_property $object direction]
    set registers [characterize_port_registers $object $direction $arrivals]
    if {![llength $registers]} continue
    set record [dict create name $port direction $direction registers [llength $registers]]
    foreach edge {rise fall} {
      set rows {}
      for {set index 0} {$index < [llength $slews]} {incr index} {
        lappend rows [characterize_window [lmap name $registers {
          lindex [dict get $arrivals $name $edge] $index
        }] 0]
      }
      dict set record $edge $rows
    }
    lappend ports $record
  }

  # entry capacitance
  # The timer gives the net's load as one figure, the larger of its rise and
  # fall values, so both edges carry it.
  set net [get_nets -quiet $clock_pin]
  if {$net eq ""} {
    fail 3 "$command: entry '$clock_pin' of '$master' has no net"
  }
  set ff_per_unit [expr {[sta::capacitance_ui_sta 1.0] / 1e-15}]
  set cap [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] / 1e-15}]

  # digests
  set digests [dict create \
    netlist [file_digest [dict get $options -verilog]] \
    spef [file_digest [dict get $options -spef]] \
    liberty [set_digest $liberty] \
    sdc [file_digest [dict get $options -sdc]]]

  set text [json::write object \
    format [json_text kcts-latency] \
    version $kcts::format_version \
    master [json_text $master] \
    corner [json_text $corner] \
    clock_pin [json_text $clock_pin] \
    slews_ps [json_numbers $slews 1] \
    entry_cap_ff [json::write object rise [json_number $cap] fall [json_number $cap]] \
    pulse_width_ps [json::write object high [json_number $high_demand 1] low [json_number $low_demand 1]] \
    sinks [json::write object \
      count [dict size $arrivals] \
      rise [characterize_rows [dict get $sink_windows rise]] \
      fall [characterize_rows [dict get $sink_windows fall]]] \
    ports [json::write array {*}[lmap record $ports {
      json::write object \
        name [json_text [dict get $record name]] \
        direction [json_text [dict get $record direction]] \
        registers [dict get $record registers] \
        rise [characterize_rows [dict get $record rise]] \
        fall [characterize_rows [dict get $record fall]]
    }]] \
    digests [json::write object {*}[concat {*}[lmap key {netlist spef liberty sdc} {
      list $key [json_text [dict get $digests $key]]
    }]]]]
  write_text $out "$text\n"
  return $out
}

proc kcts::characterize_slew_option {command slews} {
  if {![llength $slews]} {
    return {}
  }
  if {[llength $slews] < 5} {
    fail 1 "$command: -slews needs at least five values"
  }
  set previous -1
  foreach slew $slews {
    if {![string is double -strict $slew] || $slew <= $previous} {
      fail 1 "$command: -slews must be positive numbers in ascending order"
    }
    set previous $slew
  }
  return $slews
}

# The nominal process, voltage and temperature of each file must agree. A
# library whose every cell is a memory stands for all corners when it has a
# single view, so it is exempt, and it is read last so that the units of the
# session come from the cell libraries.
proc kcts::characterize_corner {command paths} {
  set cells {}
  set memories {}
  set seen [dict create]
  foreach path $paths {
    set header [liberty_header $path]
    if {[dict get $header cells] > 0 && [dict get $header cells] == [dict get $header memories]} {
      lappend memories $path
      continue
    }
    lappend cells $path
    dict lappend seen [dict get $header condition] [file tail $path]
  }
  if {[dict size $seen] > 1} {
    set found {}
    dict for {condition names} $seen {
      lappend found "[join $names {, }] at $condition"
    }
    fail 3 "$command: the Liberty files belong to more than one corner: [join $found {; }]"
  }
  if {![llength $cells]} {
    fail 3 "$command: no standard cell library among the Liberty files"
  }
  return [concat $cells $memories]
}

# nominal conditions and cell counts of a Liberty file (plain or gzip)
proc kcts::liberty_header {path} {
  set stream [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $stream
  }
  fconfigure $stream -translation auto -encoding utf-8
  set text [read $stream]
  close $stream
  set condition {}
  foreach key {nom_process nom_voltage nom_temperature} {
    if {[regexp "$key\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
      lappend condition "$key [expr {double($value)}]"
    } else {
      lappend condition "$key unknown"
    }
  }
  set cells [regexp -all {\n\s*cell\s*\(} $text]
  set memories [regexp -all {\n\s*memory\s*\(} $text]
  return [dict create condition [join $condition ", "] cells $cells memories $memories]
}

# Reads the SDC as the flow does and records every clock transition limit,
# which the timer does not report back.
proc kcts::characterize_read_sdc {command path} {
  set ::kcts::clock_limits [dict create]
  rename ::set_max_transition ::kcts::sdc_set_max_transition
  proc ::set_max_transition {args} {
    set clock_path [expr {"-clock_path" in $args}]
    set rest [lsearch -all -inline -not -regexp $args {^-}]
    if {$clock_path && [llength $rest] >= 2} {
      set value [lindex $rest 0]
      set objects [lindex $rest 1]
      if {[catch {set names [lmap item $objects {get_name $item}]}]} {
        set names $objects
      }
      foreach name $names {
        dict set ::kcts::clock_limits $name $value
      }
    }
    uplevel 1 [list ::kcts::sdc_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  set failed [catch {uplevel #0 [list read_sdc $path]} message]
  rename ::set_max_transition {}
  rename ::kcts::sdc_set_max_transition ::set_max_transition
  if {$failed} {
    fail 1 "$command: SDC '$path' could not be read: $message"
  }
  return $::kcts::clock_limits
}

# The sharpest slew that a clock buffer or inverter of the master's own tree
# gives at its output. The timer keeps a driving cell once set, so the slew
# of a kit buffer driving the entry alone cannot be measured in this session.
proc kcts::characterize_sharpest_slew {ps_per_unit} {
  sta::worst_slack_cmd max
  set sharpest ""
  foreach inst [get_cells *] {
    set cell [get_property $inst liberty_cell]
    if {$cell eq "" || !([sta::LibertyCell_is_buffer $cell] || [sta::LibertyCell_is_inverter $cell])} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {![llength [get_property $pin clocks]]} continue
      foreach property {slew_max_rise slew_max_fall} {
        set slew [expr {[get_property $pin $property] * $ps_per_unit}]
        if {$sharpest eq "" || $slew < $sharpest} {
          set sharpest $slew
        }
      }
    }
  }
  if {$sharpest eq ""} {
    kcts::fail 3 "kcts::characterize: the master has no clock buffer to measure the sharpest entry slew from, so give -slews"
  }
  return $sharpest
}

# latency of the transition that each entry edge causes at a pin
proc kcts::characterize_pin_arrivals {pin clock_name waveform} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set found [dict create]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [lrange [sta::Path_tag $path] 3 4] name mark
      if {$name ne $clock_name} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set origin [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
      set latency [expr {[sta::Path_arrival $path] / 1e-12 - $origin}]
      if {![dict exists $found $edge] || $latency > [dict get $found $edge]} {
        dict set found $edge $latency
      }
    }
    $paths finish
  }
  return $found
}

# worst high and low pulse width slacks over every register and memory
proc kcts::characterize_pulse_slack {command} {
  set file [file join [kcts::work_dir characterize] pulse.rpt]
  report_check_types -min_pulse_width -max_count 1000000 -digits 3 -no_line_splits > $file
  set text [read_text $file]
  file delete -force [file dirname $file]
  set worst [dict create high "" low ""]
  foreach line [split $text "\n"] {
    if {[regexp {\((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> kind required actual slack]} {
      if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
    }
  }
  foreach kind {high low} {
    if {[dict get $worst $kind] eq ""} {
      fail 3 "$command: the timer reported no $kind pulse width check on any register"
    }
  }
  return [list [dict get $worst high] [dict get $worst low]]
}

# Launching registers behind an output, capturing registers after an input,
# each named by its clock pin
proc kcts::characterize_port_registers {port direction arrivals} {
  set registers {}
  if {$direction eq "output"} {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set name [get_full_name $pin]
      if {[dict exists $arrivals $name]} {
        lappend registers $name
      }
    }
  } elseif {$direction eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        set name [get_full_name $clock_pin]
        if {[dict exists $arrivals $name]} {
          lappend registers $name
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc kcts::characterize_window {values with_mean} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$with_mean} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $mean $high]
  }
  return [list $low $high]
}

proc kcts::characterize_rows {rows} {
  return [json::write array {*}[lmap row $rows {json_numbers $row 2}]]
}
