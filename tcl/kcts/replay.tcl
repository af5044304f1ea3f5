# kcts::replay: apply a change list to the placed start database

namespace eval kcts {
  # a routed net may differ from its planned length by this much before it
  # explains an entry's error, and only when it is longer for a late entry or
  # shorter for an early one
  variable route_tolerance {um 2.0 ratio 0.1}
  # an extracted net may carry this much more resistance than the wire
  # figures and via stacks give its routed wire before it explains a late
  # entry
  variable resistance_tolerance {ohm 200.0 ratio 0.1}
  variable journal_open 0
  # A non-clock input of a moved clock cell whose driver lies farther than
  # select_reach_um from the cell gets a buffer beside the cell and more along
  # the way, one every select_spacing_um at most.
  variable select_reach_um 50.0
  variable select_spacing_um 80.0
}

proc kcts::replay {args} {
  set status [catch {replay_steps {*}$args} message options]
  clean_work_dirs $message
  return -options $options $message
}

proc kcts::replay_steps {args} {
  set command kcts::replay
  set options [options $command {
    -changes -required- -problem -required- -out -required- -report -required- -modes "" -liberty ""
    -rcx_rules "" -plain_nets ""
  } $args]
  set block [block $command]
  set tech [[ord::get_db] getTech]
  set started [clock milliseconds]

  # change list and problem
  set changes_path [dict get $options -changes]
  set problem_path [dict get $options -problem]
  lassign [read_json $command $changes_path kcts-changes] changes
  require_keys $command $changes_path $changes {
    design fingerprint problem_digest {ndr name} {ndr width_multiplier} {ndr spacing_multiplier}
    {ndr min_layer} {ndr max_layer} cells moves disconnect nets predicted flagged
  }
  lassign [read_json $command $problem_path kcts-problem] problem
  require_keys $command $problem_path $problem {
    design {fingerprint digest} {fingerprint lines} {fingerprint files} corners modes partitions masters
    sinks clock_cells {library liberty} {library cells} {settings tolerance_ps} {settings entry_slew_ps}
  }
  set out [dict get $options -out]
  set report [dict get $options -report]
  foreach {what path} [list -out $out -report $report] {
    if {![file isdirectory [file dirname [file normalize $path]]]} {
      fail 1 "$command: the folder of $what '$path' does not exist"
    }
  }
  if {[file exists $out]} {
    fail 1 "$command: -out '$out' exists; replay writes a new database and never overwrites one"
  }
  set rules [dict get $options -rcx_rules]
  if {$rules eq "" && [info exists ::env(RCX_RULES)]} {
    set rules $::env(RCX_RULES)
  }
  if {$rules ne ""} {
    readable $command "extraction rules file" $rules
  }

  # modes, corners and Liberty
  set corners [dict get $problem corners]
  set modes [dict create]
  foreach mode [dict get $problem modes] {
    dict set modes [dict get $mode name] [dict create sdc [dict get $mode sdc] digest [dict get $mode sdc_digest]]
  }
  if {[dict get $options -modes] ne ""} {
    dict for {mode sdc} [pairs $command -modes [dict get $options -modes]] {
      if {![dict exists $modes $mode]} {
        fail 1 "$command: -modes names mode $mode, which the problem does not have"
      }
      dict set modes $mode sdc $sdc
    }
  }
  dict for {mode facts} $modes {
    set sdc [dict get $facts sdc]
    readable $command "SDC of mode $mode" $sdc
    if {[file_digest $sdc] ne [dict get $facts digest]} {
      fail 30 "$command: the SDC of mode $mode ($sdc) differs from the one the problem was exported with"
    }
  }
  set liberty [dict get $problem library liberty]
  if {[dict get $options -liberty] ne ""} {
    set liberty [pairs $command -liberty [dict get $options -liberty]]
  }
  foreach corner $corners {
    if {![dict exists $liberty $corner]} {
      fail 1 "$command: no Liberty files for corner $corner"
    }
    foreach path [dict get $liberty $corner] {
      readable $command "Liberty file of corner $corner" $path
    }
  }
  set views [dict create]
  set master_files {}
  foreach item [dict get $problem fingerprint files] {
    set master [dict get $item master]
    set corner [dict get $item corner]
    readable $command "latency table of $master" [dict get $item latency]
    readable $command "timing view of $master" [dict get $item view]
    dict set views $corner [dict get $item view] 1
    lappend master_files [list $master $corner [dict get $item latency] [dict get $item view]]
  }

  # change list against the problem
  if {[dict get $changes design] ne [$block getName] || [dict get $problem design] ne [$block getName]} {
    fail 30 "$command: the change list is for design [dict get $changes design] and the problem for [dict get $problem design], but the database holds [$block getName]"
  }
  if {[dict get $changes problem_digest] ne [file_digest $problem_path]} {
    fail 30 "$command: $changes_path was planned from another problem file than $problem_path"
  }
  if {[dict get $changes fingerprint] ne [dict get $problem fingerprint digest]} {
    fail 30 "$command: the fingerprints of $changes_path and $problem_path differ"
  }

  # start database: clock structure and senses, one session per mode
  set first_corner [lindex $corners 0]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[dict exists [dict get $problem masters] [[$inst getMaster] getName]]} {
      lappend partitions $inst
    }
  }
  set partitions [lsort -command kcts::by_name $partitions]
  set entries [lmap item [dict get $problem sinks] {
    if {[dict get $item kind] ne "entry"} continue
    dict get $item pin
  }]
  set work [work_dir replay]
  set start_netlist [file join $work start.v]
  write_verilog $start_netlist
  set configs [dict create]
  dict for {mode facts} $modes {
    dict set configs start-$mode [dict create netlist $start_netlist top [$block getName] \
      liberty [concat [dict get $liberty $first_corner] [dict keys [dict get $views $first_corner]]] \
      spef "" sdc [file normalize [dict get $facts sdc]] propagated 0 \
      partitions [lmap inst $partitions {sta_name [$inst getName]}] entries [lmap pin $entries {sta_name $pin}] pairs 0 arrivals {} library ""]
  }
  puts "kcts::replay: timing the start database ([dict size $configs] sessions)"
  set results [run_sessions 33 $command $work $configs]
  set start [dict create]
  dict for {mode facts} $modes {
    dict set start $mode $first_corner [dict get $results start-$mode]
  }

  # fingerprint
  set structure [clock_structure $block $start $first_corner [lmap inst $partitions {$inst getName}]]
  lassign [fingerprint $block $partitions [dict keys [dict get $structure clock_nets]] $master_files] digest lines
  if {$digest ne [dict get $changes fingerprint]} {
    set planned [dict get $problem fingerprint lines]
    set missing [lmap line $planned {expr {$line in $lines ? [continue] : $line}}]
    set added [lmap line $lines {expr {$line in $planned ? [continue] : $line}}]
    fail 30 "$command: the database or a master's views differ from those the change list was planned for:\n  planned: [join [lrange $missing 0 4] "\n  planned: "]\n  found:   [join [lrange $added 0 4] "\n  found:   "]"
  }

  # every item of the change list, before the first edit
  set plan [check_changes $command $block $tech $problem $changes [dict get $structure clock_nets]]
  check_parity $command $block $problem $changes $plan
  check_ndr $command $tech [dict get $changes ndr]
  foreach net [dict get $options -plain_nets] {
    if {![dict exists $plan nets $net]} {
      fail 1 "$command: -plain_nets names $net, which is not a net of the change list"
    }
  }

  # Edits are journalled, so a failure from here on is undone in the session,
  # and the input file is never written.
  if {[catch {make_ndr $block $tech [dict get $changes ndr]} message]} {
    fail 33 "$command: the non-default rule could not be made: [string trim $message]"
  }
  variable journal_open 1
  odb::dbDatabase_beginEco $block
  if {[catch {apply_changes $block $tech $changes $plan} message]} {
    undo $block $plan
    fail 33 "$command: [string trim $message]"
  }
  if {[catch {select_repeaters $block $problem $plan [dict get $structure clock_nets]} selects]} {
    undo $block $plan
    fail 33 "$command: the inputs of the moved cells could not be buffered: [string trim $selects]"
  }
  dict set plan selects $selects
  if {[dict size $selects]} {
    puts "kcts::replay: [dict size $selects] repeaters on the other inputs of moved cells: [join [dict keys $selects] { }]"
  }
  if {[catch {legalize $block $plan} shifts]} {
    undo $block $plan
    fail 33 "$command: legalisation failed: [string trim $shifts]"
  }
  dict set plan shifts $shifts
  set moved [dict filter $shifts value {[1-9]*}]
  if {[dict size $moved]} {
    puts "kcts::replay: legalisation moved [dict size $moved] cells (DBU): $moved"
  }
  odb::dbDatabase_endEco $block
  set journal_open 0
  if {[catch {connect_supplies $block $plan} message]} {
    undo $block $plan
    fail 33 "$command: [string trim $message]"
  }
  mark_trunk $block $plan 1
  if {[catch {route_trunk $block $tech $changes $plan $work [dict get $options -plain_nets]} message]} {
    undo $block $plan
    fail 33 "$command: routing the clock nets failed: [string trim $message] (the router's messages are in the session log)"
  }

  # Lengths and the routed database come before extraction, which leaves its
  # parasitics in the block.
  if {[catch {net_lengths $block $plan $work} lengths]} {
    undo $block $plan
    fail 33 "$command: routed lengths could not be read: $lengths"
  }
  set routed $out.routed
  file delete -force $routed
  if {[catch {write_db $routed} message]} {
    file delete -force $routed
    undo $block $plan
    fail 33 "$command: writing $routed failed: $message"
  }

  # timing of the edited design, one session per mode and corner
  set netlist [file join $work replayed.v]
  write_verilog $netlist
  if {[catch {replay_parasitics $block $problem $plan $work $corners $rules} spefs]} {
    file delete -force $routed
    undo $block $plan
    fail 33 "$command: parasitics of the replayed design could not be written: [string trim $spefs]"
  }
  if {[catch {net_resistances $block $problem $plan $work $corners $rules} resistances]} {
    file delete -force $routed
    undo $block $plan
    fail 33 "$command: resistances of the trunk nets could not be read: [string trim $resistances]"
  }
  set predicted_pins [lsort -unique [lmap item [dict get $changes predicted] {dict get $item pin}]]
  set configs [dict create]
  dict for {mode facts} $modes {
    foreach corner $corners {
      dict set configs $mode-$corner [dict create netlist $netlist top [$block getName] \
        liberty [concat [dict get $liberty $corner] [dict keys [dict get $views $corner]]] \
        spef [dict get $spefs $corner] sdc [file normalize [dict get $facts sdc]] propagated 1 \
        partitions [lmap inst $partitions {sta_name [$inst getName]}] entries [lmap pin $entries {sta_name $pin}] pairs 0 \
        arrivals [lmap pin $predicted_pins {sta_name $pin}] library ""]
    }
  }
  puts "kcts::replay: timing the replayed design ([dict size $configs] sessions)"
  if {[catch {run_sessions 33 $command $work $configs} results]} {
    file delete -force $routed
    undo $block $plan
    return -code error -errorcode $::errorCode $results
  }

  # clock sense at every entry against the start database
  dict for {mode facts} $modes {
    set before [dict get $start $mode $first_corner sinks]
    set after [dict get $results $mode-$first_corner sinks]
    foreach pin $entries {
      if {![dict exists $before $pin sense] || [dict get $before $pin sense] eq ""} continue
      set was [dict get $before $pin sense]
      set now [expr {[dict exists $after $pin sense] ? [dict get $after $pin sense] : ""}]
      if {$now ne $was} {
        file delete -force $routed
        undo $block $plan
        fail 32 "$command: clock sense at $pin in mode $mode is [expr {$now eq "" ? "lost" : $now}], the start database has $was"
      }
    }
  }

  # new database, then the latency report
  if {[catch {file rename $routed $out} message]} {
    file delete -force $routed $out
    undo $block $plan
    fail 33 "$command: writing $out failed: $message"
  }
  set source [expr {$rules eq "" ? "estimated" : "extracted"}]
  set text [latency_report $block $problem $changes $changes_path $results $modes $corners $plan $lengths \
    $resistances $source]
  write_text $report $text
  puts "kcts::replay: wrote $out and $report in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
}

# Checks every item against the database and returns what the edits need:
# masters, the site of each cell and the nets as they will be
proc kcts::check_changes {command block tech problem changes clock_nets} {
  set library [dict create]
  foreach cell [dict get $problem library cells] {
    dict set library [dict get $cell name] $cell
  }
  set sites [site_map $block]
  set placed [placed_boxes $block]

  # new cells
  set new_cells [dict create]
  set boxes {}
  foreach cell [dict get $changes cells] {
    foreach key {name master origin orient} {
      if {![dict exists $cell $key]} {
        fail 2 "$command: a cell of the change list has no '$key' key"
      }
    }
    set name [dict get $cell name]
    if {[$block findInst $name] ne "NULL" || [dict exists $new_cells $name]} {
      fail 31 "$command: new cell $name already exists"
    }
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      fail 31 "$command: cell $name has master [dict get $cell master], which the database does not have"
    }
    if {![dict exists $library [dict get $cell master]]} {
      fail 31 "$command: cell $name has master [dict get $cell master], which is not a candidate cell of the problem"
    }
    if {[catch {db_orient [dict get $cell orient]} orient]} {
      fail 31 "$command: cell $name has orientation '[dict get $cell orient]'"
    }
    set box [site_box $command $sites $master [dict get $cell origin] "cell $name"]
    lappend boxes [list $box "new cell $name"]
    dict set new_cells $name [dict create master $master orient $orient origin [dict get $cell origin] \
      role [dict get $library [dict get $cell master] role] \
      input [dict get $library [dict get $cell master] input] output [dict get $library [dict get $cell master] output]]
  }

  # moves of existing clock cells
  set movable [dict create]
  foreach cell [dict get $problem clock_cells] {
    if {[dict get $cell movable]} {
      dict set movable [dict get $cell name] 1
    }
  }
  set moves [dict create]
  foreach move [dict get $changes moves] {
    set name [dict get $move cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail 31 "$command: moved cell $name does not exist"
    }
    if {![dict exists $movable $name]} {
      fail 31 "$command: $name is not a movable clock cell of the problem"
    }
    if {[catch {db_orient [dict get $move orient]} orient]} {
      fail 31 "$command: move of $name has orientation '[dict get $move orient]'"
    }
    set box [site_box $command $sites [$inst getMaster] [dict get $move origin] "move of $name"]
    lappend boxes [list $box "moved cell $name"]
    dict set moves $name [dict create origin [dict get $move origin] orient $orient]
  }

  # sites taken by other cells, by new cells or by blockages
  foreach item $boxes {
    lassign $item box what
    lassign $box x0 y0 x1 y1
    foreach other $placed {
      lassign $other name ox0 oy0 ox1 oy1
      if {[dict exists $moves $name]} continue
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        fail 31 "$command: $what at ($x0, $y0) overlaps $name"
      }
    }
    foreach second $boxes {
      lassign $second other_box other_what
      if {$other_what eq $what} continue
      lassign $other_box ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        fail 31 "$command: $what at ($x0, $y0) overlaps $other_what"
      }
    }
  }

  # disconnections
  set freed [dict create]
  foreach pin [dict get $changes disconnect] {
    set term [find_term $block $pin]
    if {$term eq "NULL"} {
      fail 31 "$command: disconnected pin $pin does not exist"
    }
    if {![is_iterm $term]} {
      fail 31 "$command: disconnected pin $pin is a port"
    }
    set net [$term getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
      fail 31 "$command: disconnected pin $pin is not on a clock net of the start netlist"
    }
    dict set freed $pin 1
  }

  # nets, with every pin either free or on the net it is listed for
  set nets [dict create]
  set used [dict create]
  foreach item [dict get $changes nets] {
    foreach key {name new driver loads route length_um} {
      if {![dict exists $item $key]} {
        fail 2 "$command: a net of the change list has no '$key' key"
      }
    }
    set name [dict get $item name]
    set new [dict get $item new]
    set existing [$block findNet $name]
    if {$new && $existing ne "NULL"} {
      fail 31 "$command: new net $name already exists"
    }
    if {!$new && $existing eq "NULL"} {
      fail 31 "$command: net $name does not exist"
    }
    if {!$new && ![dict exists $clock_nets $name]} {
      fail 31 "$command: net $name is not a clock net of the start netlist"
    }
    set driver [dict get $item driver]
    foreach pin [concat [list $driver] [dict get $item loads]] {
      if {[dict exists $used $pin]} {
        fail 31 "$command: pin $pin is listed on nets [dict get $used $pin] and $name"
      }
      dict set used $pin $name
      set owner [lindex [split $pin /] 0]
      if {[dict exists $new_cells $owner]} {
        set master [dict get $new_cells $owner master]
        if {[llength [split $pin /]] != 2 || [$master findMTerm [lindex [split $pin /] 1]] eq "NULL"} {
          fail 31 "$command: pin $pin of net $name is not a pin of [$master getName]"
        }
        continue
      }
      set term [find_term $block $pin]
      if {$term eq "NULL"} {
        fail 31 "$command: pin $pin of net $name does not exist"
      }
      set current [$term getNet]
      if {$pin eq $driver && !$new} {
        if {$current eq "NULL" || [$current getName] ne $name} {
          fail 31 "$command: $pin does not drive net $name"
        }
        continue
      }
      if {$current ne "NULL" && ![dict exists $freed $pin]} {
        fail 31 "$command: pin $pin of net $name is still on net [$current getName]; it is not in the disconnect list"
      }
    }
    dict set nets $name $item
  }

  foreach item [dict get $changes predicted] {
    if {[find_term $block [dict get $item pin]] eq "NULL"} {
      fail 31 "$command: predicted pin [dict get $item pin] does not exist"
    }
  }
  return [dict create new_cells $new_cells moves $moves nets $nets selects {} shifts {}]
}

# widths in um that the layer's LEF58 width table allows in its preferred
# direction, empty when it has no table
proc kcts::width_table {layer} {
  set property [odb::dbStringProperty_find $layer LEF58_WIDTHTABLE]
  if {$property eq "NULL"} {
    return {}
  }
  set widths {}
  foreach statement [split [$property getValue] ";"] {
    set words [string trim $statement]
    if {[lindex $words 0] ne "WIDTHTABLE" || "WRONGDIRECTION" in $words} continue
    foreach word [lrange $words 1 end] {
      if {[string is double -strict $word]} {
        lappend widths $word
      }
    }
  }
  return $widths
}

# the non-default rule's layers exist, span two layers or more, and its
# width is one that each layer's width table allows
proc kcts::check_ndr {command tech ndr} {
  foreach key {min_layer max_layer} {
    set layer [$tech findLayer [dict get $ndr $key]]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      fail 31 "$command: the non-default rule's $key [dict get $ndr $key] is not a routing layer"
    }
  }
  if {[[$tech findLayer [dict get $ndr min_layer]] getRoutingLevel] >= [[$tech findLayer [dict get $ndr max_layer]] getRoutingLevel]} {
    fail 31 "$command: the non-default rule's layers [dict get $ndr min_layer] to [dict get $ndr max_layer] must span two routing layers or more"
  }
  foreach key {width_multiplier spacing_multiplier} {
    set value [dict get $ndr $key]
    if {![string is double -strict $value] || $value < 1} {
      fail 31 "$command: the non-default rule's $key is '$value'"
    }
  }
  set low [[$tech findLayer [dict get $ndr min_layer]] getRoutingLevel]
  set high [[$tech findLayer [dict get $ndr max_layer]] getRoutingLevel]
  set dbu [$tech getDbUnitsPerMicron]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} continue
    set width [expr {[dict get $ndr width_multiplier] * [$layer getWidth] / double($dbu)}]
    set allowed [width_table $layer]
    if {[llength $allowed] && [lsearch -exact -integer [lmap value $allowed {expr {round($value * $dbu)}}] [expr {round($width * $dbu)}]] < 0} {
      fail 31 "$command: the non-default rule's width of $width um on [$layer getName] is not in the layer's width table ($allowed)"
    }
  }
}

# rows by their y origin: {x0 x1 site_width orient}
proc kcts::site_map {block} {
  set sites [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set width [$site getWidth]
    dict lappend sites $y [list $x [expr {$x + [$row getSiteCount] * $width}] $width [$site getHeight]]
  }
  return $sites
}

# the box of MASTER at ORIGIN if that is a legal site, otherwise KCTS-31
proc kcts::site_box {command sites master origin what} {
  if {[llength $origin] != 2 || ![string is integer -strict [lindex $origin 0]] || ![string is integer -strict [lindex $origin 1]]} {
    fail 31 "$command: $what has origin '$origin'"
  }
  lassign $origin x y
  set width [$master getWidth]
  set height [$master getHeight]
  if {[dict exists $sites $y]} {
    foreach row [dict get $sites $y] {
      lassign $row x0 x1 step row_height
      if {$x >= $x0 && $x + $width <= $x1 && ($x - $x0) % $step == 0 && $height <= $row_height} {
        return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      }
    }
  }
  fail 31 "$command: $what at ($x, $y) is not on a legal site"
}

# placed instances and hard placement blockages as {name x0 y0 x1 y1}
proc kcts::placed_boxes {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lappend result [list [$inst getName] {*}[rect [$inst getBBox]]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend result [list "a placement blockage" {*}[rect [$blockage getBBox]]]
  }
  return $result
}

# Walks up from every start-netlist pin that the change list connects,
# through new cells, to the first pin of the start netlist, and refuses an odd
# number of inverters on the way.
proc kcts::check_parity {command block problem changes plan} {
  set driver_of [dict create]
  dict for {name item} [dict get $plan nets] {
    foreach load [dict get $item loads] {
      dict set driver_of $load [dict get $item driver]
    }
  }
  set new_cells [dict get $plan new_cells]
  dict for {name item} [dict get $plan nets] {
    foreach load [dict get $item loads] {
      set owner [lindex [split $load /] 0]
      if {[dict exists $new_cells $owner]} continue
      set inversions 0
      set pin $load
      set seen {}
      while {[dict exists $driver_of $pin]} {
        set driver [dict get $driver_of $pin]
        set cell [lindex [split $driver /] 0]
        if {![dict exists $new_cells $cell] || $cell in $seen} break
        lappend seen $cell
        if {[dict get $new_cells $cell role] eq "inverter"} {
          incr inversions
        }
        set pin $cell/[dict get $new_cells $cell input]
      }
      if {$inversions % 2} {
        fail 32 "$command: the trunk puts an odd number of inverters ($inversions) between $driver and $load, which changes the clock sense at $load"
      }
    }
  }
}

proc kcts::apply_changes {block tech changes plan} {
  foreach pin [dict get $changes disconnect] {
    [find_term $block $pin] disconnect
  }
  dict for {name cell} [dict get $plan new_cells] {
    set inst [odb::dbInst_create $block [dict get $cell master] $name]
    if {$inst eq "NULL"} {
      error "cell $name could not be created"
    }
    $inst setOrient [dict get $cell orient]
    $inst setLocation {*}[dict get $cell origin]
    $inst setPlacementStatus PLACED
  }
  dict for {name move} [dict get $plan moves] {
    set inst [$block findInst $name]
    $inst setOrient [dict get $move orient]
    $inst setLocation {*}[dict get $move origin]
  }
  dict for {name item} [dict get $plan nets] {
    if {[dict get $item new]} {
      set net [odb::dbNet_create $block $name]
      if {$net eq "NULL"} {
        error "net $name could not be created"
      }
      $net setSigType CLOCK
      set pins [concat [list [dict get $item driver]] [dict get $item loads]]
    } else {
      set net [$block findNet $name]
      $net setSigType CLOCK
      set pins [dict get $item loads]
    }
    foreach pin $pins {
      set term [find_term $block $pin]
      if {$term eq "NULL"} {
        error "pin $pin of net $name is missing"
      }
      $term connect $net
    }
  }
}

# Supply pins of the new cells, before they become dont-touch: global_connect
# skips a dont-touch instance, which would leave its VDD and VSS open
proc kcts::connect_supplies {block plan} {
  global_connect
  set supplies {}
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      dict lappend supplies [$net getSigType] $net
    }
  }
  dict for {name cell} [dict get $plan new_cells] {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND} || [$term getNet] ne "NULL"} continue
      # A netlist without supply nets (a timing-only case) leaves every cell's supply open alike
      if {![dict exists $supplies $type]} continue
      if {[llength [dict get $supplies $type]] != 1} {
        error "supply pin $name/[[$term getMTerm] getName] is left open: no global connection and several $type nets"
      }
      $term connect [lindex [dict get $supplies $type] 0]
    }
  }
}

# The trunk is dont-touch so later repair leaves it as planned, and its new
# cells are FIRM so that later legalisation leaves them under their routes.
proc kcts::mark_trunk {block plan flag} {
  dict for {name cell} [dict get $plan new_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $flag
      $inst setPlacementStatus [expr {$flag ? "FIRM" : "PLACED"}]
    }
  }
  dict for {name item} [dict get $plan nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch $flag
    }
  }
}

# Rolls the edits back before an error; a failure of the roll-back itself is
# printed, because the error that caused it is the one to report
proc kcts::undo {block plan} {
  if {[catch {undo_edits $block $plan} message]} {
    puts "kcts::replay: the edits could not be rolled back in this session ($message); the input file is unchanged"
  }
}

# Takes the trunk's wires and rule off and rolls the journalled edits back
proc kcts::undo_edits {block plan} {
  mark_trunk $block $plan 0
  dict for {name item} [dict get $plan nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![dict get $item new]} {
      $net setNonDefaultRule NULL
    }
  }
  variable journal_open
  if {$journal_open} {
    odb::dbDatabase_endEco $block
    set journal_open 0
  }
  odb::dbDatabase_undoEco $block
}

# Repeaters on the other inputs of moved clock cells. A moved cell can land far
# from the drivers of its inputs that carry no clock, such as a bypass mux's
# selects, and the timer gives a cell's output the worst slew over all its
# arcs, so a slow select slows the clock through the mux even when the select is
# held constant. Each such input whose driver lies more than select_reach_um
# from the cell gets ceil(distance / select_spacing_um) buffers, the first
# beside the cell and the others evenly along an L-shaped way to the driver,
# each slid along that way out of any partition. The master is the narrowest
# buffer among the problem's candidates. Returns name -> {master net pin}.
proc kcts::select_repeaters {block problem plan clock_nets} {
  variable select_reach_um
  variable select_spacing_um
  set result [dict create]
  if {![dict size [dict get $plan moves]]} {
    return $result
  }
  set best ""
  foreach cell [dict get $problem library cells] {
    if {[dict get $cell role] ne "buffer"} continue
    if {$best eq "" || [dict get $cell width_sites] < [dict get $best width_sites]} {
      set best $cell
    }
  }
  if {$best eq ""} {
    error "the problem lists no buffer"
  }
  set master [[ord::get_db] findMaster [dict get $best name]]
  if {$master eq "NULL"} {
    error "the database has no master [dict get $best name]"
  }
  set width [$master getWidth]
  set dbu [$block getDbUnitsPerMicron]
  set keep_out {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keep_out [rect [$inst getBBox]]
    }
  }
  set core [rect [$block getCoreArea]]
  set count 0
  foreach name [lsort [dict keys [dict get $plan moves]]] {
    set inst [$block findInst $name]
    foreach term [lsort -command kcts::by_term [signal_iterms $inst]] {
      if {![$term isInputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [dict exists $clock_nets [$net getName]] || [dict exists $plan nets [$net getName]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set driver [lindex [$net getBTerms] 0]
        if {$driver eq ""} continue
      }
      lassign [term_center $term] x0 y0
      lassign [term_center $driver] x1 y1
      set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      if {$distance <= $select_reach_um} continue
      set n [expr {int(ceil($distance / $select_spacing_um))}]
      # points from the cell towards the driver, the first beside the cell
      set points {}
      for {set k 0} {$k < $n} {incr k} {
        set s [expr {$k * $distance * $dbu / $n}]
        lappend points [way_point $x0 $y0 $x1 $y1 $s [expr {$select_spacing_um * $dbu / 2.0}] $keep_out $core]
      }
      # the chain: the far buffer takes the original net, each one drives the next
      # towards the cell, and the first drives the cell's pin
      set pin_name [iterm_name $term]
      $term disconnect
      set feed $net
      for {set k [expr {$n - 1}]} {$k >= 0} {incr k -1} {
        incr count
        while {[$block findInst kcts_sel_$count] ne "NULL" || [$block findNet kcts_sel_${count}_net] ne "NULL"} {
          incr count
        }
        set cell_name kcts_sel_$count
        set buffer [odb::dbInst_create $block $master $cell_name]
        if {$buffer eq "NULL"} {
          error "cell $cell_name could not be created"
        }
        lassign [lindex $points $k] px py
        $buffer setLocation [expr {int($px - $width / 2)}] [expr {int($py)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm [dict get $best input]] connect $feed
        set out_net [odb::dbNet_create $block "${cell_name}_net"]
        if {$out_net eq "NULL"} {
          error "net ${cell_name}_net could not be created"
        }
        [$buffer findITerm [dict get $best output]] connect $out_net
        dict set result $cell_name [dict create master [$master getName] net [$net getName] pin $pin_name]
        set feed $out_net
      }
      $term connect $feed
    }
  }
  return $result
}

proc kcts::by_term {a b} {
  return [string compare [[$a getMTerm] getName] [[$b getMTerm] getName]]
}

# The point at distance s from (x0, y0) along the way to (x1, y1), horizontal
# leg first or, when that point lies in a keep-out box, vertical leg first;
# failing both, the nearest point along either way within reach that lies
# outside every box, and the first point when none does. Clamped to the core.
proc kcts::way_point {x0 y0 x1 y1 s reach keep_out core} {
  set total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set offsets {0}
  foreach step {1 2 3 4 5 6 7 8 9 10} {
    lappend offsets [expr {$step * $reach / 10.0}] [expr {-$step * $reach / 10.0}]
  }
  set first ""
  foreach offset $offsets {
    set t [expr {min(max($s + $offset, 0), $total)}]
    foreach order {xy yx} {
      set point [leg_point $x0 $y0 $x1 $y1 $t $order $core]
      if {$first eq ""} {
        set first $point
      }
      lassign $point px py
      set inside 0
      foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$px >= $bx0 && $px <= $bx1 && $py >= $by0 && $py <= $by1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return $point
      }
    }
  }
  return $first
}

proc kcts::leg_point {x0 y0 x1 y1 t order core} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set sx [expr {$dx < 0 ? -1 : 1}]
  set sy [expr {$dy < 0 ? -1 : 1}]
  if {$order eq "xy"} {
    set along [expr {min($t, abs($dx))}]
    set px [expr {$x0 + $sx * $along}]
    set py [expr {$y0 + $sy * ($t - $along)}]
  } else {
    set along [expr {min($t, abs($dy))}]
    set py [expr {$y0 + $sy * $along}]
    set px [expr {$x0 + $sx * ($t - $along)}]
  }
  lassign $core cx0 cy0 cx1 cy1
  return [list [expr {min(max($px, $cx0), $cx1)}] [expr {min(max($py, $cy0), $cy1)}]]
}

# Legalises the new and moved cells with every other cell locked, then gives
# the other cells their placement status back. Returns each cell's shift in DBU.
proc kcts::legalize {block plan} {
  set ours [concat [dict keys [dict get $plan new_cells]] [dict keys [dict get $plan moves]] \
    [dict keys [dict get $plan selects]]]
  set before [dict create]
  foreach name $ours {
    dict set before $name [[$block findInst $name] getLocation]
  }
  set saved {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $ours} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      lappend saved $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $saved {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error $message
  }
  set shifts [dict create]
  foreach name $ours {
    lassign [dict get $before $name] x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    dict set shifts $name [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $shifts
}

# The rule is made outside the edit journal, which cannot undo it
proc kcts::make_ndr {block tech ndr} {
  set name [dict get $ndr name]
  if {[$block findNonDefaultRule $name] ne "NULL"} {
    return
  }
  set low [[$tech findLayer [dict get $ndr min_layer]] getRoutingLevel]
  set high [[$tech findLayer [dict get $ndr max_layer]] getRoutingLevel]
  set dbu [$tech getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} continue
    lappend widths [$layer getName] [expr {[dict get $ndr width_multiplier] * [$layer getWidth] / double($dbu)}]
    lappend spacings [$layer getName] [expr {[dict get $ndr spacing_multiplier] * [$layer getSpacing] / double($dbu)}]
  }
  create_ndr -name $name -width $widths -spacing $spacings
}

# Global route, then detailed route, of the trunk nets only. The router is
# given the trunk's nets with set_nets_to_route, so the signal nets of the top
# stay unrouted for the flow that follows.
proc kcts::route_trunk {block tech changes plan work plain_nets} {
  set ndr [dict get $changes ndr]
  set name [dict get $ndr name]
  set nets [dict keys [dict get $plan nets]]
  foreach net $nets {
    if {$net in $plain_nets} {
      puts "kcts::replay: $net is routed without the non-default rule, as -plain_nets asks"
      continue
    }
    assign_ndr -ndr $name -net $net
  }

  # The global router only gives the clock range to nets that reach no
  # register clock pin, so every trunk net is routed globally on the trunk
  # layers, and the detailed router gets the layers below as well to reach
  # the pins of the cells. The block's own ranges are given back afterwards.
  set saved [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
    [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set bottom [expr {max(2, [$block getMinRoutingLayer])}]
  set bottom_name [[$tech findRoutingLayer $bottom] getName]
  set range [dict get $ndr min_layer]-[dict get $ndr max_layer]
  set failed [catch {
    set_routing_layers -signal $range -clock $range
    set_nets_to_route $nets

    # The global router's maze stage can stop with GRT-0183 (heap underflow)
    # on a net with the rule, and it cannot route again in the same session.
    # The net is named in the error, so that the flow can replay in a fresh
    # session with that net left without the rule (-plain_nets).
    utl::teeStringBegin
    set route_failed [catch {global_route} route_message]
    set route_log [utl::teeStringEnd]
    if {$route_failed} {
      if {[regexp {GRT-0183\] Net (\S+):} $route_log -> stuck]} {
        error "$route_message on net $stuck"
      }
      error $route_message
    }
    set_routing_layers -signal $bottom_name-[dict get $ndr max_layer]
    detailed_route -output_drc [file join $work trunk_drc.rpt]
  } message]
  lassign $saved min_layer max_layer min_clock max_clock
  $block setMinRoutingLayer $min_layer
  $block setMaxRoutingLayer $max_layer
  $block setMinLayerForClock $min_clock
  $block setMaxLayerForClock $max_clock
  if {$failed} {
    error $message
  }
  set drc [file join $work trunk_drc.rpt]
  if {[file exists $drc] && [string trim [read_text $drc]] ne ""} {
    set count [regexp -all -line {^\s*violation type} [read_text $drc]]
    error "the detailed router left $count violations (see $drc)"
  }
  foreach net $nets {
    if {[[$block findNet $net] getWire] eq "NULL"} {
      error "net $net has no wire after detailed routing"
    }
  }
}

# SPEF files for each corner, to be read in this order: the placement
# estimate of every net, then the extraction of the routed trunk nets, which
# replaces the estimate on those nets. Without extraction rules the trunk is
# estimated on its global routes instead.
proc kcts::replay_parasitics {block problem plan work corners rules} {
  set result [dict create]

  # estimate_parasitics leaves out the nets of an ideal clock
  set ideal [lmap clock [all_clocks] {expr {[sta::Clock_is_propagated $clock] ? [continue] : $clock}}]
  set_propagated_clock [all_clocks]
  set base [file join $work estimate.spef]
  set failed [catch {
    if {$rules eq ""} {
      estimate_parasitics -global_routing -spef_file $base
    } else {
      estimate_parasitics -placement -spef_file $base
    }
  } message]
  foreach clock $ideal {
    unset_propagated_clock $clock
  }
  if {$failed} {
    error $message
  }

  # with several corners in the session the estimate is written once per corner
  foreach corner $corners {
    set own [file join $work estimate_$corner.spef]
    if {[file exists $own]} {
      dict set result $corner [list $own]
    } elseif {[file exists $base]} {
      dict set result $corner [list $base]
    } else {
      error "no estimate was written for corner $corner"
    }
  }
  if {$rules eq ""} {
    puts "kcts::replay: no extraction rules, so the trunk is timed on estimates from its global routes"
    return $result
  }

  # Extraction has one process corner, so every timing corner starts from the same file.
  define_process_corner -ext_model_index 0 kcts
  extract_parasitics -ext_model_file $rules
  set extracted [file join $work trunk.spef]
  write_spef -nets [dict keys [dict get $plan nets]] $extracted
  if {![file exists $extracted] || [file size $extracted] == 0} {
    error "extraction wrote no parasitics"
  }

  # The trunk is routed before any signal net, so extraction sees no
  # neighbours and read about 27 % less capacitance per um on a1 than the
  # figures fitted on routed chips. Each net is raised to the problem's wire
  # figures for its routed length, as the planner counts it.
  set nets [dict keys [dict get $plan nets]]
  set lengths [direction_lengths $block $nets]
  foreach corner $corners {
    set figure [direction_figures $block $problem $corner]
    set target [dict map {name by_direction} $lengths {
      set total 0.0
      dict for {direction length} $by_direction {
        if {[dict exists $figure $direction]} {
          set total [expr {$total + $length * [dict get $figure $direction]}]
        }
      }
      set total
    }]
    set raised [file join $work trunk_$corner.spef]
    neighbour_spef $target $extracted $raised
    dict lappend result $corner $raised
  }
  return $result
}

# Capacitance (or another FIGURE) per um at CORNER for each routing
# direction: the figure of the lowest trunk layer of that direction
proc kcts::direction_figures {block problem corner {figure_key c_ff_per_um}} {
  set tech [[$block getDb] getTech]
  set layers [lsort -command {apply {{a b} {
    expr {[dict get $a level] - [dict get $b level]}
  }}} [lmap layer [dict get $problem geometry layers] {
    dict set layer level [[$tech findLayer [dict get $layer name]] getRoutingLevel]
  }]]
  set figure [dict create]
  foreach layer $layers {
    set direction [dict get $layer direction]
    if {![dict exists $figure $direction]} {
      dict set figure $direction [dict get $layer $figure_key $corner]
    }
  }
  return $figure
}

# Routed wire of each net in um, by the direction of the layer it runs on
proc kcts::direction_lengths {block nets} {
  set dbu [$block getDbUnitsPerMicron]
  set result [dict create]
  foreach name $nets {
    set by_direction [dict create]
    set walk [odb::dbWirePathItr]
    $walk begin [[$block findNet $name] getWire]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} continue
        set direction [string tolower [[$shape getTechLayer] getDirection]]
        set width [$shape getDX]
        set height [$shape getDY]
        dict set by_direction $direction [expr {([dict exists $by_direction $direction] ? [dict get $by_direction $direction] : 0.0)
          + double(max($width, $height) - min($width, $height)) / $dbu}]
      }
    }
    dict set result $name $by_direction
  }
  return $result
}

# Net name of a SPEF's *D_NET field, through the name map and unescaped
proc kcts::spef_net_name {names field} {
  if {[dict exists $names $field]} {
    set field [dict get $names $field]
  }
  return [string map {\\ ""} $field]
}

# Copy of a SPEF in which every net whose capacitance lies below its TARGET
# (fF by net name) is scaled up to it
proc kcts::neighbour_spef {target in out} {
  set names [dict create]
  set unit 1.0
  set scale 1.0
  set lines {}
  set section ""
  set sections {*NAME_MAP names *D_NET net *CAP cap}
  foreach line [split [read_text $in] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    set key [lindex $fields 0]
    if {[regexp {^\*[A-Z_]+$} $key]} {
      set section [expr {[dict exists $sections $key] ? [dict get $sections $key] : "other"}]
    }
    if {$key eq "*C_UNIT"} {
      set unit [expr {[lindex $fields 1] * [dict get {FF 1.0 PF 1000.0 NF 1e6} [string toupper [lindex $fields 2]]]}]
    } elseif {$section eq "names" && [regexp {^\*\d+$} $key] && [llength $fields] == 2} {
      dict set names $key [string map {\\ ""} [lindex $fields 1]]
    } elseif {$key eq "*D_NET"} {
      set name [spef_net_name $names [lindex $fields 1]]
      set total [lindex $fields 2]
      set scale 1.0
      if {[dict exists $target $name] && $total > 0} {
        set scale [expr {max(1.0, [dict get $target $name] / $unit / $total)}]
      }
      set line "*D_NET [lindex $fields 1] [expr {$total * $scale}]"
    } elseif {$section eq "cap" && [string is integer -strict $key] && [llength $fields] >= 3} {
      set line "[lrange $fields 0 end-1] [expr {[lindex $fields end] * $scale}]"
    }
    lappend lines $line
  }
  write_text $out [join $lines "\n"]
}

# Resistance of every trunk net in ohm: the sum of its extracted resistors
# (empty without extraction), and at each corner what the problem's wire
# figures give for its routed wire by direction, with the via stack from
# each pin's layer to the trunk layers as the planner counts it
proc kcts::net_resistances {block problem plan work corners rules} {
  set nets [dict keys [dict get $plan nets]]
  set extracted [dict create]
  if {$rules ne ""} {
    set extracted [spef_resistances [file join $work trunk.spef]]
  }

  # layer of every pin that is not a standard cell pin
  set pin_layers [dict create]
  foreach sink [dict get $problem sinks] {
    if {[dict exists $sink layer]} {
      dict set pin_layers [dict get $sink pin] [dict get $sink layer]
    }
  }
  if {[dict exists $problem ports]} {
    foreach port [dict get $problem ports] {
      if {[dict exists $port layer]} {
        dict set pin_layers [dict get $port name] [dict get $port layer]
      }
    }
  }
  set trunk_layers [lmap layer [dict get $problem geometry layers] {dict get $layer name}]
  set vias [expr {[dict exists $problem geometry vias] ? [dict get $problem geometry vias] : {}}]
  set above [lmap via $vias {dict get $via above}]
  set cell_layer ""
  foreach via $vias {
    if {[dict get $via below] ni $above} {
      set cell_layer [dict get $via below]
    }
  }

  set figures [dict create]
  foreach corner $corners {
    dict set figures $corner [direction_figures $block $problem $corner r_ohm_per_um]
  }
  set lengths [direction_lengths $block $nets]
  set result [dict create]
  foreach name $nets {

    # every pin of the routed net, since a start net keeps loads that the change list does not name
    set net [$block findNet $name]
    set pins [concat [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}] \
      [lmap term [$net getBTerms] {$term getName}]]
    set value [expr {[dict exists $extracted $name] ? [dict get $extracted $name] : ""}]
    if {$rules ne "" && $value eq ""} {
      error "net $name has no resistors in [file join $work trunk.spef]"
    }
    dict set result $name extracted $value
    foreach corner $corners {
      set figure [dict get $figures $corner]
      set total 0.0
      dict for {direction length} [dict get $lengths $name] {
        if {[dict exists $figure $direction]} {
          set total [expr {$total + $length * [dict get $figure $direction]}]
        }
      }
      foreach pin $pins {
        set layer [expr {[dict exists $pin_layers $pin] ? [dict get $pin_layers $pin] : $cell_layer}]
        set total [expr {$total + [via_stack $vias $trunk_layers $layer $corner]}]
      }
      dict set result $name wire $corner $total
    }
  }
  return $result
}

# Resistance in ohm of the vias from LAYER up to the first trunk layer, or
# 0 when no stack of the problem's vias gets there
proc kcts::via_stack {vias trunk_layers layer corner} {
  set total 0.0
  foreach step $vias {
    if {$layer in $trunk_layers} {
      return $total
    }
    set next [lmap via $vias {expr {[dict get $via below] eq $layer ? $via : [continue]}}]
    if {![llength $next]} break
    set via [lindex $next 0]
    set total [expr {$total + [dict get $via r_ohm $corner]}]
    set layer [dict get $via above]
  }
  return [expr {$layer in $trunk_layers ? $total : 0.0}]
}

# Sum of the resistors of each net of a SPEF, in ohm by net name
proc kcts::spef_resistances {path} {
  set names [dict create]
  set unit 1.0
  set section ""
  set net ""
  set result [dict create]
  foreach line [split [read_text $path] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    set key [lindex $fields 0]
    if {[regexp {^\*[A-Z_]+$} $key]} {
      set section $key
    }
    if {$key eq "*R_UNIT"} {
      set unit [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1000.0} [string toupper [lindex $fields 2]]]}]
    } elseif {$section eq "*NAME_MAP" && [regexp {^\*\d+$} $key] && [llength $fields] == 2} {
      dict set names $key [string map {\\ ""} [lindex $fields 1]]
    } elseif {$key eq "*D_NET"} {
      set net [spef_net_name $names [lindex $fields 1]]
      dict set result $net 0.0
    } elseif {$section eq "*RES" && $net ne "" && [string is integer -strict $key] && [llength $fields] >= 4} {
      dict set result $net [expr {[dict get $result $net] + [lindex $fields 3] * $unit}]
    }
  }
  return $result
}

# planned and routed length of every trunk net, in um
proc kcts::net_lengths {block plan work} {
  set table [file join $work wire_length.csv]
  file delete $table
  report_wire_length -net [dict keys [dict get $plan nets]] -detailed_route -file $table
  set routed [dict create]
  foreach line [split [read_text $table] "\n"] {
    if {[regexp {^\s*drt:\s+(\S+)\s+([0-9.eE+-]+)} $line -> name length]} {
      dict set routed $name $length
    }
  }
  set result [dict create]
  dict for {name item} [dict get $plan nets] {
    if {![dict exists $routed $name]} {
      error "no routed length for net $name"
    }
    dict set result $name [list [dict get $item length_um] [dict get $routed $name]]
  }
  return $result
}

# True when a trunk cell drives PIN
proc kcts::trunk_driven {pin driver_of new_cells} {
  if {![dict exists $driver_of $pin]} {
    return 0
  }
  return [dict exists $new_cells [lindex [split [dict get $driver_of $pin] /] 0]]
}

proc kcts::median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {0.5 * ([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle])}]
}

# The cause of an out-of-balance row along its path from the root: a trunk
# net routed much longer or shorter than planned in the direction of the
# error, a net extracted well above the wire figures' resistance for a late
# row, or a trunk cell that legalisation moved. Empty when none applies.
proc kcts::path_reason {pin corner balance plan lengths resistances driver_of net_of} {
  variable route_tolerance
  variable resistance_tolerance
  set new_cells [dict get $plan new_cells]
  set step $pin
  set seen {}
  while {[dict exists $net_of $step] && $step ni $seen} {
    lappend seen $step
    set net [dict get $net_of $step]
    lassign [dict get $lengths $net] planned_um routed_um
    set excess [expr {$routed_um - $planned_um}]
    if {abs($excess) > max([dict get $route_tolerance um], [dict get $route_tolerance ratio] * $planned_um)
        && ($excess > 0) == ($balance > 0)} {
      return route_length
    }

    # The router can step a trunk net down round via stacks of the power
    # grid, which keeps its length but adds resistance the plan never saw.
    set extracted [dict get $resistances $net extracted]
    if {$balance > 0 && $extracted ne ""} {
      set wire [dict get $resistances $net wire $corner]
      if {$extracted - $wire > max([dict get $resistance_tolerance ohm], [dict get $resistance_tolerance ratio] * $wire)} {
        return route_resistance
      }
    }
    set cell [lindex [split [dict get $driver_of $step] /] 0]
    if {![dict exists $new_cells $cell]} break
    if {[dict get $plan shifts $cell] > 0} {
      return legalisation_shift
    }
    set step $cell/[dict get $new_cells $cell input]
  }
  return ""
}

proc kcts::latency_report {block problem changes changes_path results modes corners plan lengths resistances parasitics} {
  json::write aligned 0
  json::write indented 1
  set tolerance [dict get $problem settings tolerance_ps]
  lassign [dict get $problem settings entry_slew_ps] slew_low slew_high

  # The slew window is held at the slow corner only, because a window in ps
  # cannot hold at both corners and the planner sizes entry stages at slow.
  set window_corners [expr {"slow" in $corners ? "slow" : $corners}]
  set entry_pins [dict create]
  set clock_of [dict create]
  foreach sink [dict get $problem sinks] {
    if {[dict get $sink kind] eq "entry"} {
      dict set entry_pins [dict get $sink pin] 1
    }
    dict for {mode facts} [dict get $sink modes] {
      dict set clock_of [dict get $sink pin] $mode [dict get $facts clock]
    }
  }

  # nets from the root to each pin
  set driver_of [dict create]
  set net_of [dict create]
  dict for {name item} [dict get $plan nets] {
    foreach load [dict get $item loads] {
      dict set driver_of $load [dict get $item driver]
      dict set net_of $load $name
    }
  }
  set new_cells [dict get $plan new_cells]

  # Pair flags carry a second pin and never give an entry its reason.
  set flagged [dict create]
  foreach item [dict get $changes flagged] {
    if {[dict exists $item to]} continue
    dict set flagged [list [dict get $item pin] [dict get $item mode] [dict get $item corner]] [dict get $item reason]
  }

  # Rows driven by trunk cells share the trunk's first stages, so a timing
  # difference there shifts them alike and leaves their balance unchanged.
  # That common offset is the median of their errors against the plan, for
  # each mode, corner, edge and clock (a divided clock's rows share the
  # divider too), and balance is judged after it is taken off.
  set rows {}
  set behind [dict create]
  set shared [dict create]
  foreach item [dict get $changes predicted] {
    set pin [dict get $item pin]
    set clock ""
    if {[dict exists $clock_of $pin [dict get $item mode]]} {
      set clock [dict get $clock_of $pin [dict get $item mode]]
    }
    set key [list [dict get $item mode] [dict get $item corner] [dict get $item edge] $clock]
    set achieved ""
    set slew ""
    set arrivals [dict get $results [dict get $item mode]-[dict get $item corner] arrivals]
    if {[dict exists $arrivals $pin [dict get $item edge]]} {
      lassign [dict get $arrivals $pin [dict get $item edge]] achieved slew
    }
    if {![dict exists $behind $pin]} {
      dict set behind $pin [trunk_driven $pin $driver_of $new_cells]
    }
    if {$achieved ne "" && [dict get $behind $pin]} {
      dict lappend shared $key [expr {$achieved - [dict get $item arrival_ps]}]
    }
    lappend rows [list $item $key $achieved $slew]
  }
  set offsets [dict map {key errors} $shared {median $errors}]

  set entries {}
  set summary [dict create]
  foreach row $rows {
    lassign $row item key achieved slew
    lassign $key mode corner edge clock
    set pin [dict get $item pin]
    set target [dict get $item target_ps]
    set planned [dict get $item arrival_ps]
    set offset 0.0
    if {[dict get $behind $pin] && [dict exists $offsets $key]} {
      set offset [dict get $offsets $key]
    }
    set error_ps ""
    set balance_ps ""
    set reason ""
    if {$achieved ne ""} {
      set error_ps [expr {$achieved - $target}]
      set balance_ps [expr {$error_ps - $offset}]
    }
    if {$achieved eq ""} {
      set reason unexplained
    } elseif {[dict exists $entry_pins $pin] && $corner in $window_corners && ($slew < $slew_low || $slew > $slew_high)} {
      set reason slew_window
    } elseif {abs($balance_ps) > $tolerance} {
      if {[dict exists $flagged [list $pin $mode $corner]]} {
        set reason [dict get $flagged [list $pin $mode $corner]]
      } else {
        set reason [path_reason $pin $corner $balance_ps $plan $lengths $resistances $driver_of $net_of]
      }
      if {$reason eq ""} {
        set reason unexplained
      }
    }
    set in_tolerance [expr {$reason eq ""}]
    lappend entries [json::write object pin [json_text $pin] mode [json_text $mode] corner [json_text $corner] \
      edge [json_text $edge] target_ps [json_number $target] planned_ps [json_number $planned] \
      achieved_ps [json_number $achieved] error_ps [json_number $error_ps] balance_error_ps [json_number $balance_ps] \
      slew_ps [json_number $slew] in_tolerance [json_bool $in_tolerance] reason [json_text $reason]]
    set previous [expr {[dict exists $summary $mode $corner] ? [dict get $summary $mode $corner] : {}}]
    dict set summary $mode $corner [linsert $previous end [list $pin $edge $achieved $error_ps $balance_ps $reason]]
  }

  set summary_json {}
  dict for {mode by_corner} $summary {
    set corner_json {}
    dict for {corner rows} $by_corner {
      set count 0
      set out_of 0
      set unexplained 0
      set worst 0
      set worst_balance 0
      set spread 0
      set by_edge [dict create]
      foreach row $rows {
        lassign $row pin edge achieved error_ps balance_ps reason
        incr count
        if {$reason ne ""} {
          incr out_of
        }
        if {$reason eq "unexplained"} {
          incr unexplained
        }
        if {$error_ps ne ""} {
          set worst [expr {max($worst, abs($error_ps))}]
          set worst_balance [expr {max($worst_balance, abs($balance_ps))}]
        }
        if {$achieved ne ""} {
          dict lappend by_edge $edge $achieved
        }
      }
      dict for {edge values} $by_edge {
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
      }
      set by_clock [dict create]
      dict for {key offset} $offsets {
        lassign $key offset_mode offset_corner edge clock
        if {$offset_mode eq $mode && $offset_corner eq $corner} {
          dict set by_clock $clock $edge [json_number $offset]
        }
      }
      set offset_json {}
      foreach clock [lsort [dict keys $by_clock]] {
        set edges {}
        foreach edge {rise fall} {
          if {[dict exists $by_clock $clock $edge]} {
            lappend edges $edge [dict get $by_clock $clock $edge]
          }
        }
        lappend offset_json $clock [json::write object {*}$edges]
      }
      lappend corner_json $corner [json::write object entries $count out_of_tolerance $out_of \
        unexplained $unexplained worst_error_ps [json_number $worst] worst_balance_error_ps [json_number $worst_balance] \
        offset_ps [json::write object {*}$offset_json] spread_ps [json_number $spread]]
    }
    lappend summary_json $mode [json::write object {*}$corner_json]
  }
  set nets_json {}
  dict for {name length} $lengths {
    lassign $length planned_um routed_um
    set wire_json {}
    dict for {corner ohm} [dict get $resistances $name wire] {
      lappend wire_json $corner [json_number $ohm 1]
    }
    lappend nets_json [json::write object name [json_text $name] planned_um [json_number $planned_um] \
      routed_um [json_number $routed_um] resistance_ohm [json_number [dict get $resistances $name extracted] 1] \
      wire_ohm [json::write object {*}$wire_json]]
  }
  set selects_json {}
  dict for {name item} [dict get $plan selects] {
    lassign [[$block findInst $name] getLocation] x y
    lappend selects_json [json::write object name [json_text $name] master [json_text [dict get $item master]] \
      net [json_text [dict get $item net]] pin [json_text [dict get $item pin]] origin [json_numbers [list $x $y] 0]]
  }
  return [json::write object format [json_text kcts-latency-report] version 4 \
    design [json_text [$block getName]] changes_digest [json_text [file_digest $changes_path]] \
    parasitics [json_text $parasitics] \
    entries [json::write array {*}$entries] nets [json::write array {*}$nets_json] \
    select_repeaters [json::write array {*}$selects_json] \
    summary [json::write object {*}$summary_json]]
}

# Rows of a latency report whose reason is unexplained, as "pin mode corner
# edge balance". The summary's counts must agree with the rows, and a report
# that cannot be read is an error, never an empty list.
proc kcts::unexplained_rows {path} {
  set command kcts::unexplained_rows
  lassign [read_json $command $path kcts-latency-report 4] report
  require_keys $command $path $report {entries summary}
  set rows {}
  set listed [dict create]
  foreach entry [dict get $report entries] {
    require_keys $command $path $entry {pin mode corner edge balance_error_ps reason}
    set key [list [dict get $entry mode] [dict get $entry corner]]
    set reason [dict get $entry reason]
    dict incr listed [list {*}$key entries]
    dict incr listed [list {*}$key out_of_tolerance] [expr {$reason ne ""}]
    dict incr listed [list {*}$key unexplained] [expr {$reason eq "unexplained"}]
    if {$reason ne "unexplained"} continue
    if {![dict exists $report summary {*}$key]} {
      fail 2 "$command: $path has unexplained rows at [join $key { }] but no summary for them"
    }
    lappend rows [join [list [dict get $entry pin] [dict get $entry mode] [dict get $entry corner] \
      [dict get $entry edge] [dict get $entry balance_error_ps]]]
  }
  dict for {mode by_corner} [dict get $report summary] {
    dict for {corner figures} $by_corner {
      foreach key {unexplained entries out_of_tolerance} {
        if {![dict exists $figures $key]} {
          fail 2 "$command: $path has no 'summary.$mode.$corner.$key' key"
        }
        set rows_found [expr {[dict exists $listed [list $mode $corner $key]] ? [dict get $listed [list $mode $corner $key]] : 0}]
        if {[dict get $figures $key] != $rows_found} {
          fail 2 "$command: $path counts [dict get $figures $key] $key at $mode $corner, but its entries hold $rows_found"
        }
      }
    }
  }
  return $rows
}
