# kcts::export: problem file of the placed top

namespace eval kcts {
  # The trunk's rule doubles the spacing only: the kit's width tables allow no
  # width between the minimum and five times it on M4 to M7.
  variable trunk_ndr {name kcts_trunk width_multiplier 1 spacing_multiplier 2}
  # kit cell families offered to the planner, first match wins
  variable candidate_cells {delay HB* inverter CKINVDC* buffer BUFx*}
  variable candidate_vts {RVT *_R LVT *_L}
}

proc kcts::export {args} {
  set status [catch {export_steps {*}$args} message options]
  clean_work_dirs $message
  return -options $options $message
}

proc kcts::export_steps {args} {
  set command kcts::export
  set options [options $command {
    -out -required- -latency -required- -modes -required- -views -required-
    -liberty -required- -settings -required- -layers {M4 M5 M6} -halo "" -sources "" -trunk_rc ""
  } $args]
  set block [block $command]
  set tech [[ord::get_db] getTech]
  set started [clock milliseconds]

  # option values and files
  set modes [pairs $command -modes [dict get $options -modes]]
  set views [pairs $command -views [dict get $options -views]]
  set liberty [pairs $command -liberty [dict get $options -liberty]]
  set corners [dict keys $liberty]
  if {[lsort [dict keys $views]] ne [lsort $corners]} {
    fail 1 "$command: -views names corners {[dict keys $views]} but -liberty names {$corners}"
  }
  dict for {mode sdc} $modes {
    readable $command "SDC of mode $mode" $sdc
  }
  foreach corner $corners {
    foreach path [concat [dict get $liberty $corner] [dict get $views $corner]] {
      readable $command "Liberty file of corner $corner" $path
    }
  }
  set halo [dict get $options -halo]
  if {$halo ne "" && (![string is double -strict $halo] || $halo < 0)} {
    fail 1 "$command: -halo must be a distance in um, not '$halo'"
  }
  set layers {}
  foreach name [dict get $options -layers] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      fail 1 "$command: -layers names '$name', which is not a routing layer"
    }
    lappend layers $layer
  }
  if {![llength $layers]} {
    fail 1 "$command: -layers is empty"
  }
  set trunk_rc [dict get $options -trunk_rc]
  if {$trunk_rc ne ""} {
    set trunk_rc [pairs $command -trunk_rc $trunk_rc]
  }
  dict for {name figures} $trunk_rc {
    if {$name ni [lmap layer $layers {$layer getName}]} {
      fail 1 "$command: -trunk_rc names '$name', which is not among -layers"
    }
    if {[llength $figures] != 2 || ![string is double -strict [lindex $figures 0]] ||
        ![string is double -strict [lindex $figures 1]] || [lindex $figures 0] <= 0 || [lindex $figures 1] <= 0} {
      fail 1 "$command: -trunk_rc of $name must be a resistance in ohm/um and a capacitance in fF/um, not '$figures'"
    }
  }
  set out [dict get $options -out]
  if {![file isdirectory [file dirname [file normalize $out]]]} {
    fail 1 "$command: the folder of -out '$out' does not exist"
  }
  # optional files each master was characterised from, by corner
  set sources [dict get $options -sources]
  if {$sources ne ""} {
    set sources [pairs $command -sources $sources]
    dict for {master by_corner} $sources {
      dict for {corner files} [pairs $command "-sources of $master" $by_corner] {
        if {$corner ni $corners} {
          fail 1 "$command: -sources names corner $corner of $master, which -liberty does not have"
        }
        foreach path $files {
          readable $command "source file of $master" $path
        }
      }
    }
  }

  # settings
  set settings_path [dict get $options -settings]
  lassign [read_json $command $settings_path kcts-settings] settings settings_text
  require_keys $command $settings_path $settings {
    max_transition_ps max_capacitance_ff {derate early} {derate late} hold_margin_ps
    tolerance_ps skew_target_ps insertion_cap_ps entry_slew_ps
  }
  foreach mode [dict keys $modes] {
    foreach corner $corners {
      require_keys $command $settings_path $settings [list [list skew_target_ps $mode $corner] [list insertion_cap_ps $mode $corner]]
    }
  }

  # latency tables
  set tables [dict create]
  foreach path [dict get $options -latency] {
    lassign [read_json $command $path kcts-latency] table text
    require_keys $command $path $table {
      master corner clock_pin slews_ps entry_cap_ff pulse_width_ps sinks ports
      {digests netlist} {digests spef} {digests liberty} {digests sdc}
    }
    set master [dict get $table master]
    set corner [dict get $table corner]
    if {[dict exists $tables $master $corner]} {
      fail 11 "$command: master $master has two latency tables for corner $corner ([dict get $tables $master $corner path] and $path)"
    }
    dict set tables $master $corner [dict create path $path data $table text [string trim $text]]
  }

  # partition masters are the cells of the timing views
  set view_of [dict create]
  foreach corner $corners {
    foreach path [dict get $views $corner] {
      foreach master [liberty_cells $path] {
        dict set view_of $master $corner $path
      }
    }
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if {[dict exists $view_of [[$inst getMaster] getName]]} {
      lappend partitions $inst
    }
  }
  set partitions [lsort -command kcts::by_name $partitions]
  if {![llength $partitions]} {
    fail 12 "$command: no instance of the database is a master of the timing views"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && $inst ni $partitions && ![dict exists $tables [$master getName]]} {
      if {![has_liberty_cell $master]} {
        fail 12 "$command: macro [$inst getName] ([$master getName]) has no timing view and no latency table"
      }
    }
  }

  # turned instances
  foreach inst $partitions {
    set orient [def_orient [$inst getOrient]]
    if {$orient ni {N FN FS S}} {
      fail 10 "$command: partition instance [$inst getName] is turned ($orient); only N, FN, FS and S are supported"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      fail 10 "$command: partition instance [$inst getName] is not placed"
    }
  }

  # corners and digests of every master
  set masters [lsort -unique [lmap inst $partitions {[$inst getMaster] getName}]]
  set liberty_digest [dict create]
  foreach corner $corners {
    dict set liberty_digest $corner [set_digest [dict get $liberty $corner]]
  }
  foreach master $masters {
    if {![dict exists $tables $master]} {
      fail 12 "$command: master $master has no latency table"
    }
    foreach corner $corners {
      if {![dict exists $view_of $master $corner]} {
        fail 12 "$command: master $master has no timing view at corner $corner"
      }
      if {![dict exists $tables $master $corner]} {
        fail 11 "$command: master $master has no latency table for corner $corner (tables for [dict keys [dict get $tables $master]])"
      }
    }
    set first [lindex $corners 0]
    set reference [dict get $tables $master $first data]
    foreach corner $corners {
      set table [dict get $tables $master $corner data]
      set path [dict get $tables $master $corner path]
      foreach key {{digests netlist} clock_pin} {
        if {[dict get $table {*}$key] ne [dict get $reference {*}$key]} {
          fail 11 "$command: latency tables of $master disagree in [join $key .] between corners $first and $corner"
        }
      }
      if {[dict exists $sources $master $corner]} {
        set files [dict get $sources $master $corner]
        set libraries [lsearch -all -inline -regexp $files {\.lib(\.gz)?$}]
        set known [lmap file $files {file_digest $file}]
        foreach key {netlist spef} {
          if {[dict get $table digests $key] ni $known} {
            fail 13 "$command: latency table $path of $master does not match the $key that -sources gives for corner $corner"
          }
        }
        if {[dict get $table digests liberty] ne [set_digest $libraries]} {
          fail 13 "$command: latency table $path of $master was timed with other Liberty files than -sources gives for corner $corner"
        }
      } elseif {[dict get $table digests liberty] ne [dict get $liberty_digest $corner]} {
        fail 13 "$command: latency table $path of $master was timed with other Liberty files than -liberty gives for corner $corner (a master characterised with its own Liberty set names it with -sources)"
      }
    }
  }
  foreach inst $partitions {
    set master [[$inst getMaster] getName]
    set pin [dict get $tables $master [lindex $corners 0] data clock_pin]
    if {[$inst findITerm $pin] eq "NULL"} {
      fail 2 "$command: the latency tables of $master name clock pin $pin, which $master does not have"
    }
  }
  dict for {mode sdc} $modes {
    foreach {- corner} [regexp -all -inline -- {-(?:corner|scene)\s+(\S+)} [read_text $sdc]] {
      if {$corner ni $corners} {
        fail 12 "$command: the SDC of mode $mode refers to corner $corner, which has no latency table"
      }
    }
  }

  # timing sessions, one for each mode and corner
  set work [work_dir export]
  set netlist [file join $work [$block getName].v]
  write_verilog $netlist
  set spef [top_parasitics $work $corners]
  set partition_names [lmap inst $partitions {$inst getName}]
  set entries [lmap inst $partitions {
    set master [[$inst getMaster] getName]
    string cat [$inst getName] / [dict get $tables $master [lindex $corners 0] data clock_pin]
  }]
  variable candidate_cells
  set configs [dict create]
  dict for {mode sdc} $modes {
    foreach corner $corners {
      dict set configs $mode-$corner [dict create netlist $netlist top [$block getName] \
        liberty [concat [dict get $liberty $corner] [dict get $views $corner]] \
        spef [dict get $spef $corner] sdc [file normalize $sdc] propagated 0 \
        partitions [lmap name $partition_names {sta_name $name}] entries [lmap pin $entries {sta_name $pin}] pairs 1 arrivals {} \
        library [expr {[dict size $configs] == 0 ? $candidate_cells : ""}]]
    }
  }
  puts "kcts::export: timing [dict size $configs] sessions ([join [dict keys $configs] {, }])"
  set results [run_sessions 1 $command $work $configs]
  set sessions [dict create]
  dict for {mode sdc} $modes {
    foreach corner $corners {
      dict set sessions $mode $corner [dict get $results $mode-$corner]
    }
  }

  # problem file
  set problem [problem $block $options $modes $corners $liberty $views $view_of $tables \
    $partitions $layers $halo $sessions $settings_text]
  set temporary $out.partial
  write_text $temporary $problem
  file rename -force $temporary $out
  puts "kcts::export: wrote $out ([llength $partitions] partitions, [llength $corners] corners, [dict size $modes] modes) in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
}

# cell names defined in a Liberty file
proc kcts::liberty_cells {path} {
  if {[string match *.gz $path]} {
    set text [exec gzip -dc -- $path]
  } else {
    set text [read_text $path]
  }
  set names {}
  foreach {- name} [regexp -all -inline {\ncell\s*\(\s*"?([^")\s]+)"?\s*\)} "\n[regsub -all -line {^\s+} $text {}]"] {
    lappend names $name
  }
  return $names
}

# Rising clock tree path delays of a partition's view, as min and max in ps
# (0 where the view has none)
proc kcts::clock_tree_paths {path} {
  if {[string match *.gz $path]} {
    set text [exec gzip -dc -- $path]
  } else {
    set text [read_text $path]
  }
  set result [dict create min 0.0 max 0.0]
  set pattern {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"}
  foreach {- kind value} [regexp -all -inline $pattern $text] {
    dict set result $kind [expr {double($value)}]
  }
  return $result
}

proc kcts::has_liberty_cell {master} {
  return [expr {![catch {get_lib_cells -quiet */[$master getName]} cells] && [llength $cells]}]
}

# Top-level wires are estimated from placement with the session's wire RC and
# written once for each corner, so the pairs see the channel wires too.
proc kcts::top_parasitics {work corners} {
  set result [dict create]
  foreach corner $corners {
    dict set result $corner ""
  }
  if {[catch {est::wire_signal_resistance [sta::cmd_scene]} resistance] || $resistance <= 0} {
    puts "kcts::export: the session has no wire RC, so top-level wires are not timed"
    return $result
  }
  # with several corners in the session the file is written once per corner
  set path [file join $work top.spef]
  set failed [catch {estimate_parasitics -placement -spef_file $path} message]
  foreach corner $corners {
    set own [file join $work top_$corner.spef]
    if {[file exists $own]} {
      dict set result $corner $own
    } elseif {[file exists $path]} {
      dict set result $corner $path
    }
  }
  if {$failed || "" in [dict values $result]} {
    puts "kcts::export: placement parasitics could not be written for every corner ($message), so top-level wires are not timed"
    foreach corner $corners {
      dict set result $corner ""
    }
  }
  return $result
}

proc kcts::problem {block options modes corners liberty views view_of tables partitions layers halo sessions settings_text} {
  variable trunk_ndr
  json::write aligned 0
  json::write indented 1
  set dbu [$block getDefUnits]
  set tech [[ord::get_db] getTech]
  set first_corner [lindex $corners 0]
  set partition_names [lmap inst $partitions {$inst getName}]

  # clock structure from the sessions
  set structure [clock_structure $block $sessions $first_corner $partition_names]
  dict with structure {}

  # fingerprint
  set master_files {}
  set files_json {}
  foreach master [lsort -unique [lmap inst $partitions {[$inst getMaster] getName}]] {
    foreach corner $corners {
      set latency [file normalize [dict get $tables $master $corner path]]
      set view [file normalize [dict get $view_of $master $corner]]
      lappend master_files [list $master $corner $latency $view]
      lappend files_json [json::write object master [json_text $master] corner [json_text $corner] \
        latency [json_text $latency] view [json_text $view]]
    }
  }
  lassign [fingerprint $block $partitions [dict keys $clock_nets] $master_files] digest lines
  set fingerprint_json [json::write object digest [json_text $digest] lines [json_strings $lines] \
    files [json::write array {*}$files_json]]

  # geometry
  set rows {}
  set site ""
  foreach row [$block getRows] {
    if {$site eq ""} {
      set site [$row getSite]
    }
    if {[[$row getSite] getName] ne [$site getName]} continue
    lappend rows [json::write object origin [json_numbers [$row getOrigin]] \
      orient [json_text [def_orient [$row getOrient]]] count [$row getSiteCount]]
  }
  if {$site eq ""} {
    fail 1 "kcts::export: the database has no rows"
  }
  set routing {}
  set placement {}
  set layer_names [lmap layer $layers {$layer getName}]
  foreach inst $partitions {
    set box [rect [$inst getBBox]]
    lappend routing [json::write object rect [json_numbers $box] source [json_text "partition [$inst getName]"]]
    set halo_box [$inst getHalo]
    if {$halo_box ne "NULL"} {
      lassign $box x0 y0 x1 y1
      set box [list [expr {$x0 - [$halo_box xMin]}] [expr {$y0 - [$halo_box yMin]}] \
        [expr {$x1 + [$halo_box xMax]}] [expr {$y1 + [$halo_box yMax]}]]
    } elseif {$halo ne ""} {
      set margin [expr {round($halo * $dbu)}]
      lassign $box x0 y0 x1 y1
      set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    lappend placement [json::write object rect [json_numbers $box] source [json_text "halo [$inst getName]"]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $layer_names} continue
    lappend routing [json::write object rect [json_numbers [rect $box]] source [json_text "routing blockage"] \
      layer [json_text [$layer getName]]]
  }
  foreach blockage [$block getBlockages] {
    # soft blockages admit buffers, which is all the trunk places
    if {[$blockage isSoft]} continue
    lappend placement [json::write object rect [json_numbers [rect [$blockage getBBox]]] \
      source [json_text "placement blockage"]]
  }
  foreach inst [$block getInsts] {
    if {$inst in $partitions || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
      lappend routing [json::write object rect [json_numbers [rect [$inst getBBox]]] source [json_text "macro [$inst getName]"]]
    }
    lappend placement [json::write object rect [json_numbers [rect [$inst getBBox]]] source [json_text "cell [$inst getName]"]]
  }
  set trunk_rc [dict get $options -trunk_rc]
  set layer_json {}
  foreach layer $layers {
    set resistance {}
    set capacitance {}
    foreach corner $corners {
      lassign [layer_rc $layer $corner] r c
      if {$r <= 0 || $c <= 0} {
        fail 1 "kcts::export: the session has no resistance or capacitance for layer [$layer getName]; set them with set_layer_rc"
      }
      set r [expr {$r / [dict get $trunk_ndr width_multiplier]}]

      # Figures measured on the trunk's own wires replace the session's,
      # which hold for signal wires among neighbours.
      if {[dict exists $trunk_rc [$layer getName]]} {
        lassign [dict get $trunk_rc [$layer getName]] r c
      }
      lappend resistance $corner [json_number $r 4]
      lappend capacitance $corner [json_number $c 5]
    }
    lappend layer_json [json::write object name [json_text [$layer getName]] \
      direction [json_text [string tolower [$layer getDirection]]] \
      r_ohm_per_um [json::write object {*}$resistance] c_ff_per_um [json::write object {*}$capacitance]]
  }

  # Via stacks from the cells' pin layer up to the highest trunk layer
  set via_json {}
  set top_level [[lindex $layers end] getRoutingLevel]
  foreach cut [$tech getLayers] {
    if {[$cut getType] ne "CUT"} continue
    set below [$cut getLowerLayer]
    set above [$cut getUpperLayer]
    if {$below eq "NULL" || $above eq "NULL" || [$above getRoutingLevel] > $top_level} continue
    set resistance {}
    foreach corner $corners {
      set r [via_resistance $cut $corner]
      if {$r < 0} {
        fail 1 "kcts::export: the session has no resistance for via layer [$cut getName]; set it with set_layer_rc -via"
      }
      lappend resistance $corner [json_number $r 3]
    }
    lappend via_json [json::write object name [json_text [$cut getName]] below [json_text [$below getName]] \
      above [json_text [$above getName]] r_ohm [json::write object {*}$resistance]]
  }
  set geometry [json::write object \
    die [json_numbers [rect [$block getDieArea]]] core [json_numbers [rect [$block getCoreArea]]] \
    site [json::write object name [json_text [$site getName]] width [$site getWidth] height [$site getHeight]] \
    rows [json::write array {*}$rows] \
    routing_obstacles [json::write array {*}$routing] placement_obstacles [json::write array {*}$placement] \
    layers [json::write array {*}$layer_json] vias [json::write array {*}$via_json] \
    ndr [json::write object name [json_text [dict get $trunk_ndr name]] \
      width_multiplier [dict get $trunk_ndr width_multiplier] spacing_multiplier [dict get $trunk_ndr spacing_multiplier]]]

  # library
  variable candidate_vts
  set first_session [lindex [dict values [lindex [dict values $sessions] 0]] 0]
  set cells_json {}
  set site_width [$site getWidth]
  dict for {name facts} [dict get $first_session library] {
    set vt ""
    foreach {candidate pattern} $candidate_vts {
      if {[string match $pattern $name]} {
        set vt $candidate
        break
      }
    }
    if {$vt eq ""} continue
    set role [dict get $facts role]
    if {($role eq "inverter") != [dict get $facts inverter] || ($role ne "inverter" && ![dict get $facts buffer])} continue
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    lappend cells_json [json::write object name [json_text $name] role [json_text $role] vt [json_text $vt] \
      width_sites [expr {[$master getWidth] / $site_width}] input [json_text [dict get $facts input]] \
      output [json_text [dict get $facts output]]]
  }
  set liberty_json {}
  foreach corner $corners {
    lappend liberty_json $corner [json_strings [lmap path [dict get $liberty $corner] {file normalize $path}]]
  }
  set library [json::write object liberty [json::write object {*}$liberty_json] cells [json::write array {*}$cells_json]]

  # modes
  set modes_json {}
  set sink_clock [dict create]
  dict for {mode sdc} $modes {
    set session [dict get $sessions $mode $first_corner]
    set clocks_json {}
    set primary [dict create]
    set master_of [dict create]
    foreach clock [dict get $session clocks] {
      set name [dict get $clock name]
      dict set master_of $name [dict get $clock master]
      lappend clocks_json [json::write object name [json_text $name] \
        source [json_text [lindex [dict get $clock sources] 0]] period_ps [json_number [dict get $clock period]] \
        master [json_text [dict get $clock master]] divide_by [json_number [dict get $clock divide_by]] \
        combinational [json_bool [dict get $clock combinational]]]
      set source [lindex [dict get $clock sources] 0]
      if {![dict get $clock generated] && ![dict get $clock virtual] && [$block findBTerm $source] ne "NULL"} {
        dict set primary $name $source
      }
    }
    set cases_json {}
    foreach item [dict get $session cases] {
      lassign $item name value
      lappend cases_json $name [json_number $value]
    }
    # the root is the port of the primary clock that reaches most sinks
    set count [dict create]
    dict for {pin facts} [dict get $session sinks] {
      set clock [lindex [dict get $facts clocks] 0]
      if {$clock eq ""} continue
      dict set sink_clock $pin $mode [list $clock [dict get $facts sense]]
      set seen {}
      while {[dict exists $master_of $clock] && [dict get $master_of $clock] ne "" && $clock ni $seen} {
        lappend seen $clock
        set clock [dict get $master_of $clock]
      }
      dict incr count $clock
    }
    set root ""
    set best -1
    dict for {clock source} $primary {
      set reached [expr {[dict exists $count $clock] ? [dict get $count $clock] : 0}]
      if {$reached > $best} {
        set best $reached
        set root $source
      }
    }
    set root_slew ""
    if {[dict exists $session port_slews $root]} {
      set root_slew [dict get $session port_slews $root]
    }
    lappend modes_json [json::write object name [json_text $mode] sdc [json_text [file normalize $sdc]] \
      sdc_digest [json_text [file_digest $sdc]] root [json_text $root] root_slew_ps [json_number $root_slew] \
      case_values [json::write object {*}$cases_json] clocks [json::write array {*}$clocks_json]]
  }

  # clock network of the start netlist
  set dividers [lmap inst $clock_cells {
    if {![dict get $cell_facts [$inst getName] register]} continue
    set inst
  }]
  set cells_json {}
  foreach inst [lsort -command kcts::by_name $clock_cells] {
    set name [$inst getName]
    lassign [clock_cell_role $inst [dict get $cell_facts $name] $mode_pins $dividers] role inverting
    set pins_json {}
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      lappend pins_json [json::write object name [json_text [[$iterm getMTerm] getName]] \
        direction [json_text [string tolower [$iterm getIoType]]] \
        net [json_text [expr {$net eq "NULL" ? "" : [$net getName]}]] location [json_numbers [term_center $iterm]]]
    }
    lappend cells_json [json::write object name [json_text $name] master [json_text [[$inst getMaster] getName]] \
      origin [json_numbers [$inst getLocation]] orient [json_text [def_orient [$inst getOrient]]] \
      role [json_text $role] movable [json_bool [expr {[$inst getPlacementStatus] eq "PLACED"}]] \
      pins [json::write array {*}$pins_json] inverting [json_bool $inverting]]
  }
  set nets_json {}
  dict for {name net} $clock_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [iterm_name $iterm]
      } else {
        lappend loads [iterm_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
      } else {
        lappend loads [$bterm getName]
      }
    }
    lappend nets_json [json::write object name [json_text $name] driver [json_text $driver] loads [json_strings [lsort $loads]]]
  }
  set ports_json {}
  dict for {name net} $clock_nets {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      set layer ""
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
        }
      }
      lappend ports_json [json::write object name [json_text [$bterm getName]] \
        location [json_numbers [term_center $bterm]] layer [json_text $layer]]
    }
  }
  set sinks_json {}
  set sink_pins {}
  foreach inst $partitions {
    set master [[$inst getMaster] getName]
    lappend sink_pins [list entry $inst [$inst findITerm [dict get $tables $master $first_corner data clock_pin]]]
  }
  foreach inst [lsort -command kcts::by_name $registers] {
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets [$net getName]] && [$iterm isInputSignal]
          && [dict exists $sink_clock [iterm_name $iterm]]} {
        lappend sink_pins [list register $inst $iterm]
      }
    }
  }
  foreach item $sink_pins {
    lassign $item kind inst iterm
    set pin [iterm_name $iterm]
    set net [$iterm getNet]
    set side [facing_side [rect [$inst getBBox]] [term_center $iterm]]
    set caps {}
    foreach corner $corners {
      set cap ""
      dict for {mode by_corner} $sessions {
        set facts [dict get $by_corner $corner sinks]
        if {[dict exists $facts $pin cap] && [dict get $facts $pin cap] ne ""} {
          set cap [dict get $facts $pin cap]
        }
      }
      lappend caps $corner [json_number $cap 4]
    }
    set per_mode {}
    foreach mode [dict keys $modes] {
      if {[dict exists $sink_clock $pin $mode]} {
        lassign [dict get $sink_clock $pin $mode] clock sense
        lappend per_mode $mode [json::write object clock [json_text $clock] sense [json_text $sense]]
      }
    }
    lappend sinks_json [json::write object pin [json_text $pin] kind [json_text $kind] \
      instance [json_text [$inst getName]] net [json_text [expr {$net eq "NULL" ? "" : [$net getName]}]] \
      location [json_numbers [term_center $iterm]] side [json_text $side] layer [json_text [iterm_layer $iterm]] \
      cap_ff [json::write object {*}$caps] modes [json::write object {*}$per_mode]]
  }

  # partitions and masters
  set partitions_json {}
  foreach inst $partitions {
    lappend partitions_json [json::write object instance [json_text [$inst getName]] \
      master [json_text [[$inst getMaster] getName]] origin [json_numbers [$inst getLocation]] \
      orient [json_text [def_orient [$inst getOrient]]] bbox [json_numbers [rect [$inst getBBox]]]]
  }
  set masters_json {}
  foreach master [lsort -unique [lmap inst $partitions {[$inst getMaster] getName}]] {
    set by_corner {}
    foreach corner $corners {
      lappend by_corner $corner [dict get $tables $master $corner text]
    }
    lappend masters_json $master [json::write object {*}$by_corner]
  }

  # timing pairs
  # With ideal clocks OpenSTA clocks every register at 0, a partition's own
  # registers too, so it takes each view's clock tree path off the launch and
  # the capture. The pairs are wanted with the entries at 0, so those delays
  # go back in: for setup the launch's maximum and the capture's minimum, for
  # hold the other way round.
  set tree_delay [dict create]
  foreach inst $partitions {
    foreach corner $corners {
      dict set tree_delay [$inst getName] $corner \
        [clock_tree_paths [dict get $view_of [[$inst getMaster] getName] $corner]]
    }
  }
  set register_pins [lmap inst $registers {$inst getName}]
  set pairs_json {}
  set top_json {}
  dict for {mode by_corner} $sessions {
    dict for {corner session} $by_corner {
      dict for {pair slacks} [dict get $session pairs] {
        lassign $pair from to
        set launch [dict create min 0.0 max 0.0]
        set capture [dict create min 0.0 max 0.0]
        if {[dict exists $tree_delay [lindex [split $from /] 0] $corner]} {
          set launch [dict get $tree_delay [lindex [split $from /] 0] $corner]
        }
        if {[dict exists $tree_delay [lindex [split $to /] 0] $corner]} {
          set capture [dict get $tree_delay [lindex [split $to /] 0] $corner]
        }
        set setup null
        if {[dict exists $slacks setup]} {
          set setup [json_number [expr {[dict get $slacks setup] + [dict get $capture min] - [dict get $launch max]}]]
        }
        set hold null
        if {[dict exists $slacks hold]} {
          set hold [json_number [expr {[dict get $slacks hold] + [dict get $launch min] - [dict get $capture max]}]]
        }
        set entry [json::write object mode [json_text $mode] corner [json_text $corner] from [json_text $from] \
          to [json_text $to] setup_ps $setup hold_ps $hold]
        if {[lindex [split $from /] 0] in $partition_names && [lindex [split $to /] 0] in $partition_names} {
          lappend pairs_json $entry
        } else {
          lappend top_json $entry
        }
      }
    }
  }

  return [json::write object format [json_text kcts-problem] version 1 \
    design [json_text [$block getName]] dbu_per_um $dbu fingerprint $fingerprint_json \
    corners [json_strings $corners] geometry $geometry library $library modes [json::write array {*}$modes_json] \
    clock_cells [json::write array {*}$cells_json] clock_nets [json::write array {*}$nets_json] \
    ports [json::write array {*}$ports_json] \
    sinks [json::write array {*}$sinks_json] partitions [json::write array {*}$partitions_json] \
    masters [json::write object {*}$masters_json] \
    timing [json::write object pairs [json::write array {*}$pairs_json] top_registers [json::write array {*}$top_json]] \
    settings [string trim $settings_text]]
}

# Role and inversion of a top-level clock cell. A cell fed by the divider is
# the bypass mux, and a cell whose inputs carry different root clocks in
# different modes is the test mux.
proc kcts::clock_cell_role {inst facts mode_pins dividers} {
  set inverting 0
  if {[dict get $facts register]} {
    dict for {pin function} [dict get $facts functions] {
      if {[regexp {^!|^I?QN$} $function]} {
        set inverting 1
      }
    }
    return [list divider $inverting]
  }
  set signal_inputs {}
  set clocked {}
  set bypass 0
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getMTerm] getName]
    lappend signal_inputs $name
    dict for {mode pins} $mode_pins {
      if {[dict exists $pins [iterm_name $iterm]] && $name ni $clocked} {
        lappend clocked $name
      }
    }
    if {[fed_by $iterm $dividers 3]} {
      set bypass 1
    }
  }
  if {[llength $signal_inputs] < 2} {
    set bypass 0
  }
  set from [expr {[llength $clocked] ? [lindex $clocked 0] : [lindex $signal_inputs 0]}]
  foreach arc [dict get $facts arcs] {
    lassign $arc arc_from arc_to sense
    if {$arc_from eq $from && $sense eq "negative_unate"} {
      set inverting 1
    }
  }
  if {$bypass} {
    return [list bypass_mux $inverting]
  }
  if {[llength $clocked] > 1} {
    return [list test_mux $inverting]
  }
  if {[llength $signal_inputs] == 1} {
    return [list buffer $inverting]
  }
  return [list gate $inverting]
}

# true when the pin is driven by one of the cells, directly or through
# single-input cells
proc kcts::fed_by {iterm cells depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {$inst in $cells} {
      return 1
    }
    set inputs [lmap pin [signal_iterms $inst] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] == 1 && [fed_by [lindex $inputs 0] $cells [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# the edge of an instance nearest a pin
proc kcts::facing_side {box point} {
  lassign $box x0 y0 x1 y1
  lassign $point x y
  set best ""
  set distance ""
  foreach {side gap} [list W [expr {abs($x - $x0)}] E [expr {abs($x1 - $x)}] S [expr {abs($y - $y0)}] N [expr {abs($y1 - $y)}]] {
    if {$distance eq "" || $gap < $distance} {
      set distance $gap
      set best $side
    }
  }
  return $best
}

# the corner's scene when the session defines one, else the current scene
proc kcts::corner_scene {corner} {
  if {![catch {sta::find_scene $corner} found] && $found ne "NULL" && $found ne ""} {
    return $found
  }
  return [sta::cmd_scene]
}

# resistance in ohm of one cut of a via layer at a corner
proc kcts::via_resistance {cut corner} {
  if {[catch {est::layer_resistance $cut [corner_scene $corner]} r]} {
    return -1
  }
  return $r
}

# resistance in ohm/um and capacitance in fF/um of a layer at a corner, from
# the corner's scene when the session defines one
proc kcts::layer_rc {layer corner} {
  set scene [corner_scene $corner]
  if {[catch {est::layer_resistance $layer $scene} r] || [catch {est::layer_capacitance $layer $scene} c]} {
    return {0 0}
  }
  return [list [expr {$r * 1e-6}] [expr {$c * 1e9}]]
}
