# Whole-chip judge of one mode at one corner, run in a fresh sta process

source [file join [file dirname [info script]] measure.tcl]

if {[catch {
  set design [judge::setting JUDGE_DESIGN]
  set flow [judge::setting JUDGE_FLOW]
  set mode [judge::setting JUDGE_MODE]
  set corner [judge::setting JUDGE_CORNER]
  if {$flow ni {baseline stockwires trunk fresh}} { error "JUDGE_FLOW is $flow, not baseline, stockwires, trunk or fresh" }
  if {$corner ni {slow fast}} { error "JUDGE_CORNER is $corner, not slow or fast" }
  set sdc [judge::existing [judge::setting JUDGE_SDC]]
  set top_netlist [judge::existing [judge::setting JUDGE_TOP_NETLIST]]
  set top_spef [judge::existing [judge::setting JUDGE_TOP_SPEF]]
  set output [judge::setting JUDGE_OUT]
  file delete $output

  set masters {}
  foreach {master netlist spef} [judge::setting JUDGE_MASTERS] {
    if {$spef eq ""} { error "JUDGE_MASTERS must hold triples of master, netlist and SPEF" }
    dict set masters $master [list [judge::existing $netlist] [judge::existing $spef]]
  }
  if {![dict size $masters]} { error "JUDGE_MASTERS names no partition master" }
  puts "judge: $design $flow, mode $mode, corner $corner"

  # Liberty of this corner only
  set netlists [list $top_netlist]
  dict for {master files} $masters { lappend netlists [lindex $files 0] }
  set library_dir [judge::setting JUDGE_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
  set liberty [judge::liberty_files $library_dir $corner $netlists]
  foreach path $liberty {
    read_liberty $path
  }
  set_cmd_units -time ps -capacitance fF
  set default_transitions [judge::default_transitions $liberty]

  # Netlists
  foreach netlist [lrange $netlists 1 end] {
    read_verilog $netlist
  }
  read_verilog $top_netlist
  if {![link_design -no_black_boxes $design]} {
    error "$design does not link"
  }
  set partitions [judge::partitions $design [dict keys $masters]]
  puts "judge: partitions [dict size $partitions], [join [lsort [dict keys $partitions]] { }]"

  # Parasitics: the top's, and each instance's master SPEF below it
  read_spef $top_spef
  dict for {instance master} $partitions {
    read_spef -path $instance [lindex [dict get $masters $master] 1]
  }
  judge::check_annotation
  judge::step "parasitics read"

  # Constraints, read after the parasitics because port budgets in the SDC
  # count from the routed tree's mean arrival
  set ::clock_tree_built 1
  judge::watch_sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$judge::data_path_limit} {
    puts "judge: warning, the SDC sets a -data_path transition limit, which OpenSTA also applies to clock pins"
  }
  sta::worst_slack_cmd max
  judge::step "timed"

  # Latency, insertion and skew, without derate
  set latencies [judge::latencies unclocked]
  if {![dict size $latencies]} { error "no register clock pin has a clock" }
  if {[llength $unclocked]} {
    puts "judge: [llength $unclocked] register clock pins have no clock, first [lrange $unclocked 0 4]"
  }
  set several 0
  set insertion -1
  dict for {pin clocks} $latencies {
    if {[dict size $clocks] > 1} { incr several }
    set latency [judge::latest $clocks]
    if {$latency > $insertion} {
      set insertion $latency
      set insertion_pin $pin
    }
  }
  if {$several} {
    puts "judge: $several register clock pins carry more than one clock, the latest is taken"
  }
  judge::step "latencies"

  set clock_pins [judge::clock_network]
  judge::step "clock network"
  set skew [judge::cross_skew $partitions $latencies $clock_pins]
  judge::step "cross-partition skew"

  # Clock cells and clock nets
  lassign [judge::divider_cones $clock_pins] divider_cells divider_pins
  set electrical_pins [dict merge $divider_pins $clock_pins]
  set cells [judge::clock_cells $clock_pins $divider_cells]
  set cell_area 0.0
  set top_count 0
  set top_area 0.0
  dict for {name values} $cells {
    set area [lindex $values 1]
    set cell_area [expr {$cell_area + $area}]
    if {[judge::instance_of $name $partitions] eq ""} {
      incr top_count
      set top_area [expr {$top_area + $area}]
    }
  }
  if {[dict size $divider_cells]} {
    puts "judge: cells behind divided clocks [lsort [dict keys $divider_cells]]"
  }
  judge::step "clock cells"
  lassign [judge::clock_electrical $electrical_pins $default_transitions] transition capacitance
  judge::step "transition and capacitance"
  if {[dict get $transition unchecked]} {
    puts "judge: [dict get $transition unchecked] clock pins have no transition limit"
  }

  # Derated checks
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set pulse [judge::pulse_width $clock_pins]
  judge::step "pulse width"
  if {[llength [dict get $pulse unchecked]]} {
    puts "judge: [llength [dict get $pulse unchecked]] register or memory clock pins have no pulse width check,\
          first [lrange [dict get $pulse unchecked] 0 4]"
  }

  set through {}
  dict for {instance master} $partitions {
    lappend through {*}[judge::data_pins $instance {input output} $clock_pins]
  }
  set hold [judge::cross_paths min $partitions $through]
  judge::step "cross hold"
  set setup [judge::cross_paths max $partitions $through]
  judge::step "cross setup"
  # Hold through named partition pins, for comparison with the timing views
  set pin_holds {}
  if {[info exists ::env(JUDGE_PINS)] && $::env(JUDGE_PINS) ne ""} {
    set channel [open [judge::existing $::env(JUDGE_PINS)]]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign $line name view_slack
      set ends [find_timing_paths -path_delay min -through [judge::pin $name] -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} { error "no hold path through $name" }
      # path ends give seconds whatever the command units
      lappend pin_holds $name $view_slack [expr {[[lindex $ends 0] slack] * 1e12}]
    }
    close $channel
    judge::step "hold through [expr {[llength $pin_holds] / 3}] named pins"
  }
  set chip_wns [worst_slack -max]
  set chip_tns [total_negative_slack -max]
  set chip_hold [worst_slack -min]
  set chip_from ""
  set chip_to ""
  set worst_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$worst_end ne ""} {
    set chip_from [get_full_name [get_property $worst_end startpoint]]
    set chip_to [get_full_name [get_property $worst_end endpoint]]
  }
  judge::step "chip slack"

  # Figures
  set inputs {}
  foreach path [list {*}$netlists $top_spef {*}[lmap files [dict values $masters] {lindex $files 1}] $sdc] {
    lappend inputs $path [judge::text [judge::digest $path]]
  }
  set pairs {}
  foreach pair [dict get $skew pairs] {
    lassign $pair launch capture worst
    lappend pairs [judge::object [list launch_instance [judge::text $launch] capture_instance [judge::text $capture] \
                                    worst_ps [judge::ps $worst]]]
  }
  set figures [judge::object [list \
    format [judge::text kcts-figures] version 1 \
    design [judge::text $design] flow [judge::text $flow] mode [judge::text $mode] corner [judge::text $corner] \
    inputs [judge::object $inputs] \
    skew [judge::object [list worst_ps [judge::ps [dict get $skew worst]] launch [judge::text [dict get $skew launch]] \
      capture [judge::text [dict get $skew capture]] pairs [json::write array {*}$pairs] paths [dict get $skew paths]]] \
    clock_transition [judge::object [list limit_ps [judge::ps [dict get $transition limit]] \
      worst_ps [judge::ps [dict get $transition worst]] violations [dict get $transition violations] \
      worst_pin [judge::text [dict get $transition pin]]]] \
    clock_capacitance [judge::object [list limit_ff [judge::ps [dict get $capacitance limit]] \
      worst_ff [judge::ps [dict get $capacitance worst]] violations [dict get $capacitance violations] \
      worst_net [judge::text [dict get $capacitance net]]]] \
    pulse_width [judge::object [list worst_slack_ps [judge::ps [dict get $pulse slack]] \
      violations [dict get $pulse violations] worst_pin [judge::text [dict get $pulse pin]]]] \
    hold_cross [judge::object [list worst_ps [judge::ps [dict get $hold worst]] violations [dict get $hold violations] \
      endpoints [dict get $hold endpoints]]] \
    setup_cross [judge::object [list wns_ps [judge::ps [dict get $setup worst]] tns_ps [judge::ps [dict get $setup total]] \
      endpoints [dict get $setup endpoints]]] \
    chip [judge::object [list wns_ps [judge::ps $chip_wns] tns_ps [judge::ps $chip_tns] hold_wns_ps [judge::ps $chip_hold] \
      from [judge::text $chip_from] to [judge::text $chip_to]]] \
    insertion [judge::object [list max_ps [judge::ps $insertion] pin [judge::text $insertion_pin]]] \
    clock_cells [judge::object [list count [dict size $cells] area_um2 [judge::ps $cell_area] \
      top_count $top_count top_area_um2 [judge::ps $top_area]]]]]
  judge::write_figures $output $figures

  # Per-pin detail for debugging, plain text
  if {[info exists ::env(JUDGE_DETAIL)] && $::env(JUDGE_DETAIL) ne ""} {
    set channel [open $::env(JUDGE_DETAIL) w]
    dict for {pin clocks} $latencies {
      dict for {clock latency} $clocks { puts $channel "latency $pin $clock [judge::ps $latency]" }
    }
    dict for {name values} $cells { puts $channel "clock_cell $name [lindex $values 0] [lindex $values 1]" }
    dict for {pin values} [dict get $transition pins] {
      puts $channel "transition $pin [judge::ps [lindex $values 0]] [judge::ps [lindex $values 1]]"
    }
    dict for {pin slack} [dict get $hold slacks] { puts $channel "hold_cross $pin [judge::ps $slack]" }
    dict for {pin slack} [dict get $setup slacks] { puts $channel "setup_cross $pin [judge::ps $slack]" }
    foreach {pin view_slack flat_slack} $pin_holds {
      puts $channel "pin_hold $pin [judge::ps $view_slack] [judge::ps $flat_slack]"
    }
    close $channel
  }

  puts [format "judge: figures: skew %.1f ps (%s -> %s), insertion %.1f ps, clock cells %d (%.2f um2)" \
          [dict get $skew worst] [dict get $skew launch] [dict get $skew capture] $insertion \
          [dict size $cells] $cell_area]
  judge::step "done"
  puts "judge: wrote $output"
} message options]} {
  puts stderr "judge: error: $message"
  puts stderr [dict get $options -errorinfo]
  exit 1
}
exit 0
