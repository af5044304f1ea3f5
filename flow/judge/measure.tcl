# Procedures of the whole-chip judge, sourced by judge.tcl in sta

package require json::write

namespace eval judge {
  variable start [clock milliseconds]
  variable clock_limits {}
  variable generated {}
  variable data_path_limit 0
  variable active_edges {}
  variable register_pins {}
}

proc judge::step {name} {
  variable start
  puts [format "judge: %-28s %6.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc judge::setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  error "$name is not set"
}

proc judge::existing {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "missing or unreadable file $path"
  }
  return $path
}

proc judge::digest {path} {
  return [lindex [exec sha256sum [existing $path]] 0]
}

# A figure that is infinite or not a number stops the judge, because JSON
# cannot carry it and it means that a check found nothing.
proc judge::ps {value} {
  if {[catch {format %.3f $value} text] || ![regexp {^-?[0-9]+\.[0-9]+$} $text]} {
    error "figure '$value' is not a finite number"
  }
  return $text
}

# Report text of a script run in the caller's scope. OpenSTA's own
# with_output_to_variable swallows errors, so a failed report would read as
# an empty one.
proc judge::capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$code} {
    return -options $options $result
  }
  return $text
}

# Exact lookups by full name. get_pins and its kin take patterns, in which
# the brackets of escaped names (window[0][83]) are character classes.
proc judge::pin {name} {
  set found [sta::find_pin $name]
  if {$found eq "NULL"} {
    error "no pin $name"
  }
  return $found
}

proc judge::net {name} {
  set found [sta::find_net $name]
  if {$found eq "NULL"} {
    error "no net $name"
  }
  return $found
}

proc judge::instance {name} {
  set found [sta::find_instance $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

# Liberty of one corner

# Cell names end in the threshold flavour (_R, _L, _SL, _SRAM), so the netlists
# decide which of the kit's files are read.
proc judge::liberty_files {directory corner netlists} {
  set tag [dict get {slow SS fast FF} $corner]
  set text ""
  foreach netlist $netlists {
    set channel [open [existing $netlist]]
    append text [read $channel]
    close $channel
  }

  set flavours {}
  foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(SRAM|SL|R|L)\s} $text] {
    dict set flavours $suffix [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
  }
  if {![dict size $flavours]} {
    error "no ASAP7 cell found in [join $netlists {, }]"
  }

  set files {}
  dict for {suffix flavour} $flavours {
    foreach {group stamp extension} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      lappend files [existing $directory/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${stamp}${extension}]
    }
    foreach multibit {DFFHQNV2X DFFHQNH2V2X DFFHQNV4X} {
      if {[regexp "\\m${multibit}x\\w*_ASAP7_75t_${suffix}\\s" $text]} {
        lappend files [existing $directory/asap7sc7p5t_${multibit}_${flavour}_${tag}_nldm_FAKE.lib]
      }
    }
  }

  # The memories have one typical view, read at both corners.
  set memories {fakeram7_256x32}
  foreach {match name} [regexp -all -inline -line {^\s*(fakeram\w+)\s} $text] {
    if {$name ni $memories} {
      lappend memories $name
    }
  }
  foreach memory $memories {
    lappend files [existing $directory/$memory.lib]
  }
  return $files
}

# Library default_max_transition in ps, by library name

# OpenSTA applies a library's default_max_transition to output pins only, so
# an input without its own limit (the memories' clock pins) is left unchecked.
# The judge applies the default there itself.
proc judge::default_transitions {files} {
  set found {}
  foreach path $files {
    if {[string match *.gz $path]} {
      set channel [open "|gzip -dc [list $path]"]
    } else {
      set channel [open $path]
    }
    set head ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(} $line]} break
      append head $line\n
    }
    catch {close $channel}
    if {![regexp {library\s*\(\s*"?([^")\s]+)} $head -> library]} {
      error "no library name in $path"
    }
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $head -> unit]} {
      error "no time_unit of 1ps or 1ns in $path"
    }
    if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $head -> value]} {
      dict set found $library [expr {$unit eq "ns" ? 1000.0 * $value : double($value)}]
    }
  }
  return $found
}

# Partition instances

proc judge::partitions {design masters} {
  set found {}
  foreach cell [get_cells * -filter "is_hierarchical==1"] {
    set master [get_property $cell ref_name]
    if {$master ni $masters} {
      error "[get_full_name $cell] in $design is a module $master, which is not a partition master"
    }
    dict set found [get_full_name $cell] $master
  }
  foreach master $masters {
    if {$master ni [dict values $found]} {
      error "partition master $master has no instance in $design"
    }
  }
  return $found
}

proc judge::instance_of {name partitions} {
  set head [lindex [split $name /] 0]
  if {[dict exists $partitions $head] && [string length $head] < [string length $name]} {
    return $head
  }
  return ""
}

# Parasitic coverage

# Inputs one level after a driver. Outputs in that fan-out come through arcs
# inside a cell (the half adder's CON to SN) and are no loads.
proc judge::has_load {pin} {
  foreach next [get_fanout -from $pin -flat -pin_levels 1] {
    if {[get_property $next direction] in {input bidirect}} {
      return 1
    }
  }
  return 0
}

# A driver whose net has no load (an unused memory output) needs no
# parasitics. Every other driver must be annotated in full, or a SPEF that
# belongs to another netlist would pass.
proc judge::check_annotation {} {
  set text [capture {report_parasitic_annotation -report_unannotated}]
  set missing {}
  set expected 0
  set listed 0
  set section ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      incr expected $count
      continue
    }
    # A partially annotated driver is followed by its loads, indented further.
    if {$section eq "partially unannotated" && [regexp {^  +(\S+)$} $line]} continue
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      error "unparsed line in the parasitic annotation report: $line"
    }
    incr listed
    if {$section eq "unannotated" && ![has_load [pin $name]]} continue
    lappend missing "$name ($section)"
  }
  if {$listed != $expected} {
    error "parasitic annotation report lists $listed drivers where it counts $expected"
  }
  if {[llength $missing]} {
    error "[llength $missing] drivers lack parasitics, first [join [lrange $missing 0 9] {, }]"
  }
}

# Clock constraints that OpenSTA drops

# OpenSTA 3.1 ignores 'set_max_transition -clock_path' (and applies a
# -data_path limit to clock pins instead), so the judge records the SDC's
# clock limits and checks them itself. It also notes which generated clocks
# are combinational, because only a divided clock has cells behind it.
proc judge::watch_sdc {} {
  rename ::set_max_transition ::judge::sdc_set_max_transition
  proc ::set_max_transition {args} {
    judge::note_max_transition $args
    uplevel 1 [list ::judge::sdc_set_max_transition {*}$args]
  }
  rename ::create_generated_clock ::judge::sdc_create_generated_clock
  proc ::create_generated_clock {args} {
    judge::note_generated_clock $args
    uplevel 1 [list ::judge::sdc_create_generated_clock {*}$args]
  }
}

proc judge::note_max_transition {arguments} {
  variable clock_limits
  variable data_path_limit
  set flags {}
  set rest {}
  foreach argument $arguments {
    if {$argument in {-clock_path -data_path -rise -fall}} {
      lappend flags $argument
    } else {
      lappend rest $argument
    }
  }
  if {"-data_path" in $flags} {
    set data_path_limit 1
  }
  if {"-clock_path" ni $flags} return
  lassign $rest value objects
  foreach clock [get_clocks $objects] {
    set name [get_name $clock]
    if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
      dict set clock_limits $name [expr {double($value)}]
    }
  }
}

proc judge::note_generated_clock {arguments} {
  variable generated
  set name ""
  set combinational 0
  set objects ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -- $argument {
      -name { set name [lindex $arguments [incr index]] }
      -combinational { set combinational 1 }
      -add - -invert - -preinvert { }
      -source - -master_clock - -divide_by - -multiply_by - -duty_cycle - -edges - -edge_shift - -pll_output -
      -pll_feedback - -comment { incr index }
      default { set objects $argument }
    }
  }
  if {$name eq ""} {
    set name [get_full_name [lindex [get_pins $objects] 0]]
  }
  dict set generated $name $combinational
}

# Register clock latencies

# The active edge of a register comes from its clock-to-output arc, or from
# its setup check when it has none.
proc judge::active_edge {pin} {
  variable active_edges
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set key $cell/[get_property $pin lib_pin_name]
  if {[dict exists $active_edges $key]} {
    return [dict get $active_edges $key]
  }
  set found {}
  foreach roles {{{Reg Clk to Q} {Latch En to Q}} {setup}} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni $roles} continue
      foreach arc [$edge timing_arcs] {
        set from [$arc from_edge_name]
        if {$from ni $found} {
          lappend found $from
        }
      }
    }
    $edges finish
    if {[llength $found]} break
  }
  if {[llength $found] != 1} {
    error "cannot tell the active clock edge of $key (edges: $found)"
  }
  dict set active_edges $key [lindex $found 0]
  return [lindex $found 0]
}

# {clock ps}: the latest arrival of the active edge at a register clock pin,
# less the time of the source edge that launched it, so an inverted branch
# does not count half a period.
proc judge::pin_latencies {pin} {
  set edge [active_edge $pin]
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[string match {*(genclk)*} $tag]} continue
    if {![string match {*(clock *} $tag]} continue
    if {![regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) \(clock (prop|ideal)\)} $tag -> clock mark kind]} {
      $paths finish
      error "unparsed clock tag at [get_full_name $pin]: $tag"
    }
    if {$kind eq "ideal"} {
      $paths finish
      error "clock $clock is ideal at [get_full_name $pin]"
    }
    set source [dict get {^ rise v fall} $mark]
    set latency [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source])}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# {pin {clock ps}} for every register and memory clock pin with a clock.
# Pins without a clock are returned in unclocked.
proc judge::latencies {unclocked_var} {
  variable register_pins
  upvar 1 $unclocked_var unclocked
  set unclocked {}
  set found {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict set register_pins $name 1
    set clocks [pin_latencies $pin]
    if {![dict size $clocks]} {
      lappend unclocked $name
      continue
    }
    dict set found $name $clocks
  }
  return $found
}

proc judge::latest {clocks} {
  return [tcl::mathfunc::max {*}[dict values $clocks]]
}

proc judge::register_clock_pin {endpoint latencies} {
  foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "direction==input"] {
    set name [get_full_name $pin]
    if {[dict exists $latencies $name]} {
      return $name
    }
  }
  return ""
}

# Pins of a partition instance that carry data, in the given directions. An
# entry whose first loads are on a clock net is a clock entry.
proc judge::data_pins {instance directions clock_pins} {
  set found {}
  foreach pin [get_pins -of_objects [instance $instance]] {
    if {[get_property $pin direction] ni $directions} continue
    set clocked 0
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
      if {[dict exists $clock_pins [get_full_name $load]]} {
        set clocked 1
        break
      }
    }
    if {!$clocked} {
      lappend found $pin
    }
  }
  return $found
}

# Cross-partition skew

# Every path from a register outside partition instance J to a register
# inside J enters J last through one of J's data input pins, and any register
# in the fan-in of that pin reaches any register in its fan-out. So the judge
# takes, for each data input pin of each instance, the registers of other
# instances in its fan-in and the registers of J in its fan-out: every pair
# of these is joined by a path, and every joined pair shows up at some pin.
# The worst skew of a pin is found from the earliest and latest latencies on
# each side. Top-level registers and chip ports are not partition registers
# and are left out, as are clock gate enables, which capture no register.
proc judge::cross_skew {partitions latencies clock_pins} {
  set worst -1.0
  set worst_launch ""
  set worst_capture ""
  set pair_worst {}
  set captures_of {}
  set launches_of {}

  dict for {instance master} $partitions {
    foreach entry [data_pins $instance input $clock_pins] {
      set captures {}
      foreach endpoint [get_fanout -from $entry -endpoints_only -flat] {
        set name [get_full_name $endpoint]
        if {[instance_of $name $partitions] ne $instance || [dict exists $clock_pins $name]} continue
        set register [register_clock_pin $endpoint $latencies]
        if {$register ne "" && $register ni $captures} {
          lappend captures $register
        }
      }
      if {![llength $captures]} continue

      set launches {}
      foreach start [get_fanin -to $entry -startpoints_only -flat] {
        set name [get_full_name $start]
        if {![dict exists $latencies $name]} continue
        set source [instance_of $name $partitions]
        if {$source eq "" || $source eq $instance} continue
        dict lappend launches $source $name
      }
      if {![dict size $launches]} continue

      set key [get_full_name $entry]
      dict set captures_of $key $captures
      dict set launches_of $key [concat {*}[dict values $launches]]

      set early_capture ""
      set late_capture ""
      foreach pin $captures {
        set latency [latest [dict get $latencies $pin]]
        if {$early_capture eq "" || $latency < [lindex $early_capture 0]} { set early_capture [list $latency $pin] }
        if {$late_capture eq "" || $latency > [lindex $late_capture 0]} { set late_capture [list $latency $pin] }
      }
      dict for {source pins} $launches {
        set early_launch ""
        set late_launch ""
        foreach pin $pins {
          set latency [latest [dict get $latencies $pin]]
          if {$early_launch eq "" || $latency < [lindex $early_launch 0]} { set early_launch [list $latency $pin] }
          if {$late_launch eq "" || $latency > [lindex $late_launch 0]} { set late_launch [list $latency $pin] }
        }
        set candidates [list \
          [list [expr {[lindex $late_capture 0] - [lindex $early_launch 0]}] [lindex $early_launch 1] [lindex $late_capture 1]] \
          [list [expr {[lindex $late_launch 0] - [lindex $early_capture 0]}] [lindex $late_launch 1] [lindex $early_capture 1]]]
        foreach candidate $candidates {
          lassign $candidate skew launch capture
          set skew [expr {abs($skew)}]
          set pair [list $source $instance]
          if {![dict exists $pair_worst $pair] || $skew > [dict get $pair_worst $pair]} {
            dict set pair_worst $pair $skew
          }
          if {$skew > $worst} {
            set worst $skew
            set worst_launch $launch
            set worst_capture $capture
          }
        }
      }
    }
  }
  if {$worst < 0} {
    error "no register pair in different partition instances is joined by a path"
  }

  # Distinct register pairs, since one pair can show up at several pins
  set entries_of {}
  dict for {key captures} $captures_of {
    foreach capture $captures {
      dict lappend entries_of $capture $key
    }
  }
  set paths 0
  dict for {capture keys} $entries_of {
    if {[llength $keys] == 1} {
      incr paths [llength [dict get $launches_of [lindex $keys 0]]]
      continue
    }
    set union {}
    foreach key $keys {
      foreach launch [dict get $launches_of $key] {
        dict set union $launch 1
      }
    }
    incr paths [dict size $union]
  }

  set pairs {}
  foreach pair [lsort [dict keys $pair_worst]] {
    lappend pairs [list {*}$pair [dict get $pair_worst $pair]]
  }
  return [dict create worst $worst launch $worst_launch capture $worst_capture pairs $pairs paths $paths]
}

# Clock network

# {pin {clocks}} for every leaf pin that a clock reaches as a clock
proc judge::clock_network {} {
  set found {}
  foreach pin [get_pins -hierarchical * -filter "is_hierarchical==0"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
      set names {}
      foreach clock $clocks {
        lappend names [get_name $clock]
      }
      dict set found [get_full_name $pin] $names
    }
  }
  if {![dict size $found]} {
    error "no clock reaches any pin"
  }
  return $found
}

# A divided clock is defined after its divider register, so the register
# and the cells up to the clock's pin carry the clock although no clock
# reaches them in STA. For each non-combinational generated clock, the inputs
# of its source cell that carry no clock but have a clocked register in their
# fan-in are traced back to those registers. A select input held by case
# analysis has no such register and is left out.
proc judge::divider_cones {clock_pins} {
  variable generated
  set cells {}
  set pins {}
  dict for {name combinational} $generated {
    if {$combinational} continue
    foreach source [get_property [get_clocks $name] sources] {
      set inputs {}
      foreach pin [get_pins -of_objects [get_cells -of_objects $source] -filter "direction==input"] {
        if {[dict exists $clock_pins [get_full_name $pin]]} continue
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          if {[dict exists $clock_pins [get_full_name $start]]} {
            lappend inputs $pin
            break
          }
        }
      }
      if {![llength $inputs]} {
        error "generated clock $name at [get_full_name $source] has no clocked register behind it"
      }
      foreach pin [get_fanin -to $inputs -flat] {
        if {[$pin is_top_level_port]} continue
        dict set pins [get_full_name $pin] [list $name]
        dict set cells [get_full_name [get_cells -of_objects $pin]] $name
      }
    }
  }
  return [list $cells $pins]
}

# {instance {master area}} for every cell that drives a clock net
proc judge::clock_cells {clock_pins divider_cells} {
  set found {}
  dict for {name clocks} $clock_pins {
    set pin [pin $name]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    dict set found [get_full_name $cell] $cell
  }
  foreach name [dict keys $divider_cells] {
    dict set found $name [instance $name]
  }
  set areas {}
  dict for {name cell} $found {
    set library_cell [get_property $cell liberty_cell]
    dict set areas $name [list [get_property $library_cell name] [get_property $library_cell area]]
  }
  return $areas
}

# Check reports

# Parses 'report_check_types' output for max slew, max capacitance and pulse
# width into {kind {pin {limit value slack}}}. A line of any other form stops
# the judge.
proc judge::parse_checks {text} {
  set found {}
  set kind ""
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {$line eq ""} continue
    switch -regexp -- $line {
      {^max slew$} { set kind slew; continue }
      {^max capacitance$} { set kind capacitance; continue }
      {^-+$} - {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} - {^\s+Required\s+Actual$} { continue }
      {^Pin\s+Width\s+Width\s+Slack$} { set kind pulse; continue }
    }
    set number {(-?[0-9]+\.[0-9]+|-?INF)}
    if {$kind eq "pulse" && [regexp "^(\\S+) \\((high|low)\\)\\s+$number\\s+$number\\s+$number \\((MET|VIOLATED)\\)\$" \
                               $line -> pin level required actual slack]} {
      set key $pin
      if {![dict exists $found pulse $key] || $slack < [lindex [dict get $found pulse $key] 2]} {
        dict set found pulse $key [list $required $actual $slack $level]
      }
      continue
    }
    if {$kind in {slew capacitance} && [regexp "^(\\S+)\\s+$number\\s+$number\\s+$number \\((MET|VIOLATED)\\)\$" \
                                          $line -> pin limit value slack]} {
      if {![dict exists $found $kind $pin] || $slack < [lindex [dict get $found $kind $pin] 2]} {
        dict set found $kind $pin [list $limit $value $slack]
      }
      continue
    }
    error "unparsed line in a check report: $line"
  }
  return $found
}

# Transition and capacitance on every clock net. The limit of a pin is the
# tightest of the one STA applies, the SDC's clock limit for its clocks and,
# for an input that STA leaves unchecked, its library's default.
proc judge::clock_electrical {clock_pins default_transitions} {
  variable clock_limits
  set nets {}
  dict for {name clocks} $clock_pins {
    foreach net [get_nets -quiet -of_objects [pin $name]] {
      if {$net ne "NULL"} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set checks {}
  foreach net [dict keys $nets] {
    set parsed [parse_checks [capture {
      report_check_types -max_slew -max_capacitance -max_count 1000000 -net [judge::net $net]
    }]]
    foreach kind {slew capacitance} {
      if {[dict exists $parsed $kind]} {
        dict for {pin values} [dict get $parsed $kind] {
          dict set checks $kind $pin $values
        }
      }
    }
  }

  set transition [dict create limit 0 worst 0 violations 0 pin "" slack "" unchecked 0 pins {}]
  dict for {name clocks} $clock_pins {
    set pin [pin $name]
    set limits {}
    if {[dict exists $checks slew $name]} {
      lassign [dict get $checks slew $name] limit slew
      lappend limits $limit
    } else {
      set slew [get_property $pin slew_max]
      if {[get_property $pin direction] eq "input"} {
        set library [lindex [split [get_full_name [get_property [get_cells -of_objects $pin] liberty_cell]] /] 0]
        if {[dict exists $default_transitions $library]} {
          lappend limits [dict get $default_transitions $library]
        }
      }
    }
    foreach clock $clocks {
      if {[dict exists $clock_limits $clock]} {
        lappend limits [dict get $clock_limits $clock]
      }
    }
    if {![llength $limits]} {
      dict incr transition unchecked
      continue
    }
    set limit [tcl::mathfunc::min {*}$limits]
    set slack [expr {$limit - $slew}]
    dict set transition pins $name [list $limit $slew]
    if {$slack < 0} {
      dict incr transition violations
    }
    if {[dict get $transition slack] eq "" || $slack < [dict get $transition slack]} {
      dict set transition slack $slack
      dict set transition limit $limit
      dict set transition worst $slew
      dict set transition pin $name
    }
  }
  if {[dict get $transition pin] eq ""} {
    error "no clock pin has a transition limit"
  }

  set capacitance [dict create limit 0 worst 0 violations 0 net "" slack ""]
  if {[dict exists $checks capacitance]} {
    dict for {name values} [dict get $checks capacitance] {
      lassign $values limit value slack
      if {$slack < 0} {
        dict incr capacitance violations
      }
      if {[dict get $capacitance slack] eq "" || $slack < [dict get $capacitance slack]} {
        dict set capacitance slack $slack
        dict set capacitance limit $limit
        dict set capacitance worst $value
        dict set capacitance net [get_full_name [get_nets -of_objects [pin $name]]]
      }
    }
  }
  if {[dict get $capacitance net] eq ""} {
    error "no clock net driver has a capacitance limit"
  }
  return [list $transition $capacitance]
}

# Pulse width at every register and memory clock pin, with the derates set
proc judge::pulse_width {clock_pins} {
  variable register_pins
  set parsed [parse_checks [capture {report_check_types -min_pulse_width -max_count 100000000}]]
  set result [dict create slack "" violations 0 pin "" checked 0 unchecked {}]
  if {![dict exists $parsed pulse]} {
    error "the pulse width report is empty"
  }
  dict for {pin values} [dict get $parsed pulse] {
    if {![dict exists $clock_pins $pin]} continue
    dict incr result checked
    set slack [lindex $values 2]
    if {$slack < 0} {
      dict incr result violations
    }
    if {[dict get $result slack] eq "" || $slack < [dict get $result slack]} {
      dict set result slack $slack
      dict set result pin $pin
    }
  }
  foreach pin [dict keys $register_pins] {
    if {[dict exists $clock_pins $pin] && ![dict exists $parsed pulse $pin]} {
      dict lappend result unchecked $pin
    }
  }
  if {![dict get $result checked]} {
    error "no pulse width check on any clock pin"
  }
  return $result
}

# Cross-partition setup and hold

# Paths through any data pin of a partition instance, from a register to a
# register, whose two ends are not both in one instance (top-level registers
# count as outside every instance, but a path between two of them is left
# out). Several paths per endpoint are asked for, because the worst one can
# be a chip port's or a loop back into its own instance. When every path
# found at an endpoint is of that kind the endpoint is asked again alone with
# more paths, and the judge stops if it still cannot decide.
proc judge::cross_paths {delay partitions through} {
  set per_endpoint 8
  set found [cross_path_ends $delay $partitions $through {} $per_endpoint]
  set worst [dict get $found worst]
  foreach endpoint [dict get $found undecided] {
    set again [cross_path_ends $delay $partitions $through [pin $endpoint] 200]
    if {[llength [dict get $again undecided]]} {
      error "cannot decide the cross-partition $delay slack at $endpoint from 200 paths"
    }
    if {[dict exists $again worst $endpoint]} {
      dict set worst $endpoint [dict get $again worst $endpoint]
    }
  }
  if {![dict size $worst]} {
    error "no $delay path joins registers in different partition instances"
  }
  set slacks [dict values $worst]
  set negative 0.0
  set violations 0
  foreach slack $slacks {
    if {$slack < 0} {
      set negative [expr {$negative + $slack}]
      incr violations
    }
  }
  return [dict create worst [tcl::mathfunc::min {*}$slacks] total $negative violations $violations \
            endpoints [dict size $worst] slacks $worst]
}

proc judge::cross_path_ends {delay partitions through to per_endpoint} {
  set options [list -path_delay $delay -through $through -group_path_count 10000000 \
                 -endpoint_path_count $per_endpoint -unique_paths_to_endpoint -slack_max 1e30]
  if {[llength $to]} {
    lappend options -to $to
  }
  set worst {}
  set others {}
  foreach path_end [find_timing_paths {*}$options] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    dict incr others $end_name
    if {[$start is_top_level_port] || [$end is_top_level_port]} continue
    set launch [instance_of [get_full_name $start] $partitions]
    set capture [instance_of $end_name $partitions]
    if {$launch eq $capture} continue
    set slack [get_property $path_end slack]
    if {![dict exists $worst $end_name] || $slack < [dict get $worst $end_name]} {
      dict set worst $end_name $slack
    }
  }
  set undecided {}
  dict for {end_name count} $others {
    if {![dict exists $worst $end_name] && $count >= $per_endpoint} {
      lappend undecided $end_name
    }
  }
  return [dict create worst $worst undecided $undecided]
}

# Figures file

proc judge::object {pairs} {
  return [json::write object {*}$pairs]
}

proc judge::text {value} {
  return [json::write string $value]
}

proc judge::write_figures {path figures} {
  json::write indented 1
  json::write aligned 0
  set temporary $path.partial
  set channel [open $temporary w]
  puts $channel $figures
  close $channel
  file rename -force $temporary $path
}
