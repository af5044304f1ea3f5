# Repeaters on the far enable of a moved clock gate, in a copy of the tiny case
#   tclsh select_repeaters.tcl moved|no_moves
source [file join [file dirname [info script]] lib session.tcl]
source [file join [file dirname [info script]] lib reasons.tcl]
set variant [lindex $argv 0]
if {$variant ni {moved no_moves}} {
  puts "select_repeaters: unknown variant '$variant'"
  exit 2
}
check::begin select_repeaters_$variant

namespace eval select {
  variable gate u_gate
  variable far_pin u_gate/ENA
  variable far_driver en
  variable near_pin u_gate/SE
  variable near_driver en_near

  # Figures of the specification's rule, in um
  variable threshold 50.0
  variable spacing 80.0

  # Legalisation moves a repeater by a few sites at most in the empty corners of the die
  variable slack 5.0
}

# Instances, nets and ports of ODB as the tests below read them
proc select::facts {name odb} {
  set body [string map [list @ODB@ [list $odb]] {
    read_db @ODB@
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        set box [$iterm getBBox]
        dict set pins [[$iterm getMTerm] getName] [dict create net [expr {$net eq "NULL" ? "" : [$net getName]}] \
          centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
      set box [$inst getBBox]
      dict set insts [$inst getName] [dict create master [[$inst getMaster] getName] origin [$inst getLocation] \
        status [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch] \
        box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pins $pins]
    }
    set nets {}
    foreach net [$block getNets] {
      set drivers {}
      set loads {}
      foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          lappend drivers $pin
        } elseif {[$iterm isInputSignal]} {
          lappend loads $pin
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers [$bterm getName] } else { lappend loads [$bterm getName] }
      }
      dict set nets [$net getName] [dict create drivers $drivers loads [lsort $loads]]
    }
    set ports {}
    foreach bterm [$block getBTerms] {
      set box [$bterm getBBox]
      dict set ports [$bterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    design::result insts $insts
    design::result nets $nets
    design::result ports $ports
  }]
  set result [session::run $name $body]
  if {[dict exists $result session_error]} { check::abort "$odb can be read: [dict get $result session_error]" }
  return $result
}

proc select::pin_centre {facts pin} {
  lassign [split $pin /] inst name
  return [dict get $facts insts $inst pins $name centre]
}

proc select::pin_net {facts pin} {
  lassign [split $pin /] inst name
  return [dict get $facts insts $inst pins $name net]
}

proc select::box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Manhattan distance in um between two points in DBU
proc select::distance {a b dbu} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Buffer of the problem's candidate cells with the fewest sites, the first listed on a tie
proc select::narrowest_buffer {problem} {
  set best {}
  foreach cell [dict get $problem library cells] {
    if {[dict get $cell role] ne "buffer"} continue
    if {$best eq {} || [dict get $cell width_sites] < [dict get $best width_sites]} { set best $cell }
  }
  if {$best eq {}} { error "the problem lists no buffer among its cells" }
  return $best
}

# Buffers from PIN back to the first driver that is not a candidate buffer, nearest first.
# Returns the buffers, that driver and a message when the walk broke off.
proc select::chain {facts problem pin} {
  set buffers {}
  foreach cell [dict get $problem library cells] {
    if {[dict get $cell role] eq "buffer"} { dict set buffers [dict get $cell name] $cell }
  }
  set insts [dict get $facts insts]
  set nets [dict get $facts nets]
  set found {}
  while {[llength $found] <= 20} {
    set net [pin_net $facts $pin]
    if {$net eq ""} { return [list $found "" "$pin is on no net"] }
    set drivers [dict get $nets $net drivers]
    if {[llength $drivers] != 1} { return [list $found "" "net $net has drivers '$drivers'"] }
    set driver [lindex $drivers 0]
    set inst [lindex [split $driver /] 0]
    if {$inst eq $driver || ![dict exists $buffers [dict get $insts $inst master]]} { return [list $found $driver ""] }
    lappend found $inst
    set pin $inst/[dict get $buffers [dict get $insts $inst master] input]
  }
  return [list $found "" "more than 20 buffers in front of the pin"]
}

# Point DISTANCE um from FROM towards TO along the L-shaped way whose FIRST leg is horizontal or vertical
proc select::way_point {from to distance first dbu} {
  lassign $from x0 y0
  lassign $to x1 y1
  set step [expr {$distance * $dbu}]
  if {$first eq "horizontal"} {
    set leg [expr {abs($x1 - $x0)}]
    if {$step <= $leg} { return [list [expr {$x0 + ($x1 >= $x0 ? $step : -$step)}] $y0] }
    set rest [expr {$step - $leg}]
    return [list $x1 [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]]
  }
  set leg [expr {abs($y1 - $y0)}]
  if {$step <= $leg} { return [list $x0 [expr {$y0 + ($y1 >= $y0 ? $step : -$step)}]] }
  set rest [expr {$step - $leg}]
  return [list [expr {$x0 + ($x1 >= $x0 ? $rest : -$rest)}] $y1]
}

proc select::in_partition {point problem} {
  lassign $point x y
  foreach partition [dict get $problem partitions] {
    lassign [dict get $partition bbox] x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

proc select::load_report {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [json::json2dict $text]
}

# Findings {rule passed message} of a report and the database it came with. A finding that
# cannot be worked out is a failing one of rule "readable", never a pass.
proc select::findings {report_path facts start problem variant destination} {
  set findings {}
  if {[catch {findings_of $report_path $facts $start $problem $variant $destination findings} message]} {
    lappend findings [list readable 0 "report $report_path can be checked against the database: $message"]
  }
  return $findings
}

proc select::findings_of {report_path facts start problem variant destination findings_name} {
  upvar $findings_name findings
  variable gate
  variable far_pin
  variable far_driver
  variable near_pin
  variable near_driver
  variable threshold
  variable spacing
  variable slack
  set dbu [dict get $problem dbu_per_um]
  set report [load_report $report_path]
  lappend findings [list format [expr {[dict get $report format] eq "kcts-latency-report" && [dict get $report version] eq "4"}] \
    "format [dict get $report format] version [dict get $report version] is kcts-latency-report version 4"]
  if {![dict exists $report select_repeaters]} {
    lappend findings [list listed 0 "the report has a select_repeaters key"]
    return
  }
  set listed [dict get $report select_repeaters]
  set written {}
  foreach item $listed {
    foreach key {name master net pin origin} {
      if {![dict exists $item $key]} { error "select_repeaters entry '$item' has no $key" }
    }
    dict set written [dict get $item name] $item
  }
  puts "select_repeaters as written: [expr {$listed eq {} ? "none" : $listed}]"

  set insts [dict get $facts insts]
  set placed [lsort [lmap name [dict keys $insts] {expr {[string match kcts_sel_* $name] ? $name : [continue]}}]]
  set far_distance [distance [pin_centre $facts $far_pin] [dict get $facts ports $far_driver] $dbu]
  lassign [chain $facts $problem $far_pin] buffers driver broken

  if {$variant eq "no_moves"} {
    set start_distance [distance [pin_centre $start $far_pin] [dict get $start ports $far_driver] $dbu]
    lappend findings [list setup [expr {$start_distance > $threshold}] \
      [format "%s lies %.2f um from its driver %s, beyond %.0f um, before any move" $far_pin $start_distance $far_driver $threshold]]
    lappend findings [list listed [expr {$listed eq {}}] "select_repeaters is empty with no cell moved"]
    lappend findings [list placed [expr {$placed eq {}}] "the database holds no kcts_sel buffer ([join $placed {, }])"]
    lappend findings [list logic [expr {$buffers eq {} && $driver eq $far_driver}] \
      "$far_pin is driven by $far_driver directly (buffers '$buffers', driver '$driver')"]
    set origin [dict get $insts $gate origin]
    lappend findings [list setup [expr {$origin eq [dict get $start insts $gate origin]}] "$gate stays at $origin"]
    return
  }

  # The moved gate and its far enable
  set origin [dict get $insts $gate origin]
  lappend findings [list setup [expr {$origin eq $destination}] "$gate stands at its listed destination $destination ($origin)"]
  set count [expr {int(ceil($far_distance / $spacing))}]
  set remainder [expr {$far_distance - $spacing * floor($far_distance / $spacing)}]
  lappend findings [list setup [expr {$far_distance > $threshold + $slack && $remainder > 1.0 && $remainder < $spacing - 1.0}] \
    [format "%s lies %.2f um from %s, clearly beyond %.0f um and clear of a multiple of %.0f um" \
      $far_pin $far_distance $far_driver $threshold $spacing]]
  lappend findings [list logic [expr {$broken eq "" && $driver eq $far_driver}] \
    "$far_pin still sees $far_driver through buffers only (buffers '$buffers', driver '$driver'$broken)"]
  lappend findings [list count [expr {[llength $buffers] == $count}] [format "%d buffers stand in front of %s, ceil(%.2f / %.0f) = %d" \
    [llength $buffers] $far_pin $far_distance $spacing $count]]

  # Each buffer: name, master, state and its own output net with one load
  set narrowest [narrowest_buffer $problem]
  set master [dict get $narrowest name]
  set output [dict get $narrowest output]
  set next $far_pin
  set wrong {}
  foreach buffer $buffers {
    set facts_of [dict get $insts $buffer]
    if {![regexp {^kcts_sel_[0-9]+$} $buffer]} { lappend wrong "$buffer is not named kcts_sel_N" }
    if {[dict get $facts_of master] ne $master} { lappend wrong "$buffer is a [dict get $facts_of master]" }
    if {[dict get $facts_of dont_touch]} { lappend wrong "$buffer is dont-touch" }
    if {[dict get $facts_of status] eq "FIRM"} { lappend wrong "$buffer is FIRM" }
    set net [pin_net $facts $buffer/$output]
    if {$net ne "${buffer}_net"} { lappend wrong "$buffer drives net '$net'" }
    set loads [expr {$net eq "" ? {} : [dict get $facts nets $net loads]}]
    if {$loads ne [list $next]} { lappend wrong "$buffer drives '$loads' where only $next was expected" }
    set next $buffer/[dict get $narrowest input]
  }
  lappend findings [list buffers [expr {$wrong eq {} && $buffers ne {}}] "every buffer is a kcts_sel_N $master, neither\
    dont-touch nor FIRM, driving the next one towards $far_pin alone on kcts_sel_N_net[reasons::listing $wrong]"]
  lappend findings [list placed [expr {$placed eq [lsort $buffers]}] \
    "the kcts_sel buffers in the database ([join $placed {, }]) are those of the chain"]

  # The driver's net keeps its other loads and feeds the farthest buffer
  set net [expr {$buffers eq {} ? [pin_net $facts $far_pin] : [pin_net $facts $next]}]
  set start_net [pin_net $start $far_pin]
  set kept [lmap load [dict get $start nets $start_net loads] {expr {$load eq $far_pin ? [continue] : $load}}]
  set expected [lsort [concat $kept [list $next]]]
  set loads [expr {[dict exists $facts nets $net] ? [dict get $facts nets $net loads] : "none"}]
  lappend findings [list driver_net [expr {$net eq $start_net && $loads eq $expected}] \
    "net $net of $far_driver has loads '$loads', its other loads of the start netlist and the farthest buffer ($expected)"]

  # Positions along the L-shaped way, the nearest at the pin
  set pin_point [pin_centre $facts $far_pin]
  set driver_point [dict get $facts ports $far_driver]
  set index 0
  foreach buffer $buffers {
    set step [expr {$index * $far_distance / double([llength $buffers])}]
    set point [way_point $pin_point $driver_point $step horizontal $dbu]
    if {[in_partition $point $problem]} { set point [way_point $pin_point $driver_point $step vertical $dbu] }
    set centre [box_centre [dict get $insts $buffer box]]
    set off [distance $centre $point $dbu]
    if {[in_partition $point $problem]} {
      puts [format "%s at %s, no check of its place: both ways put step %.2f um inside a partition" $buffer $centre $step]
    } else {
      set what [expr {$index == 0 ? "the nearest buffer $buffer stands at $far_pin" :
        [format "%s stands %.1f um along the way" $buffer $step]}]
      lappend findings [list position [expr {$off <= $slack}] [format "%s (%.2f um from %s, within %.0f um)" \
        $what $off [lmap value $point {format %.0f $value}] $slack]]
    }
    incr index
  }

  # Report entries against the chain
  set wrong {}
  if {[lsort [dict keys $written]] ne [lsort $buffers]} {
    lappend wrong "names [lsort [dict keys $written]] against [lsort $buffers]"
  }
  dict for {name item} $written {
    if {[dict get $item master] ne $master} { lappend wrong "$name master [dict get $item master]" }
    if {[dict get $item pin] ne $far_pin} { lappend wrong "$name pin [dict get $item pin]" }
    if {[dict get $item net] ni [list $start_net ${name}_net]} { lappend wrong "$name net [dict get $item net]" }
    if {![dict exists $insts $name] || [dict get $item origin] ne [dict get $insts $name origin]} {
      lappend wrong "$name origin [dict get $item origin] is not its place in the database"
    }
  }
  lappend findings [list listed [expr {$wrong eq {} && [llength $listed] == $count}] \
    "select_repeaters lists the $count buffers of $far_pin with master, pin, net and legalized origin[reasons::listing $wrong]"]

  # The near enable and the clock input keep their drivers
  set near_distance [distance [pin_centre $facts $near_pin] [dict get $facts ports $near_driver] $dbu]
  lassign [chain $facts $problem $near_pin] near_buffers near_found
  lappend findings [list near [expr {$near_distance < $threshold && $near_buffers eq {} && $near_found eq $near_driver}] \
    [format "%s, %.2f um from %s, is driven by it directly (buffers '%s', driver '%s')" $near_pin $near_distance \
      $near_driver $near_buffers $near_found]]
  set clock_net [pin_net $facts $gate/CLK]
  set clock_driver [dict get $facts nets $clock_net drivers]
  lappend findings [list clock [expr {![string match kcts_sel_* $clock_driver]}] \
    "$gate/CLK on clock net $clock_net is driven by $clock_driver, no kcts_sel buffer"]
}

# Replace the array value of KEY in TEXT. Empty when the key or its array is not found.
proc select::replace_array {text key value} {
  if {![regexp -indices [string cat {"} $key {"\s*:\s*}] $text span]} { return "" }
  set start [expr {[lindex $span 1] + 1}]
  if {[string index $text $start] ne "\["} { return "" }
  set depth 0
  for {set index $start} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\[" - "\{" { incr depth }
      "\]" - "\}" {
        if {[incr depth -1] == 0} { return [string replace $text $start $index $value] }
      }
    }
  }
  return ""
}

# A copy of the report with TEXT must fail the checks
proc select::spoiled {name text facts start problem variant destination what} {
  if {$text eq ""} {
    check::that 0 "$name: the edit ($what) applies to the report"
    return
  }
  set copy [check::path $name.json]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  set failures {}
  foreach finding [findings $copy $facts $start $problem $variant $destination] {
    if {![lindex $finding 1]} { lappend failures [lindex $finding 2] }
  }
  check::that [expr {$failures ne {}}] "$name ($what) fails the checks[reasons::listing [lrange $failures 0 0]]"
}

# Start database
set odb [check::path placed.odb]
set body [string map [list @NETLIST@ [list [file join $session::case tinygate.v]] @ODB@ [list $odb]] {
  design::read_lefs
  design::read_liberty_corner slow
  read_verilog @NETLIST@
  link_design tinygate
  design::place_partitions
  design::place_row_cell u_div 44.28 40.5
  design::place_row_cell u_gate 40.5 40.5
  design::place_row_cell u_en_seen 3.24 3.24

  # en sits in the lower left corner, en_near on the right edge beside the gate's destination
  place_pin -pin_name clk -layer M4 -location {0.1 45.036} -pin_size {0.2 0.048}
  place_pin -pin_name din -layer M4 -location {0.1 20.172} -pin_size {0.2 0.048}
  place_pin -pin_name en -layer M4 -location {0.1 2.028} -pin_size {0.2 0.048}
  place_pin -pin_name en_seen -layer M4 -location {0.1 5.388} -pin_size {0.2 0.048}
  place_pin -pin_name dout -layer M4 -location {119.9 70.908} -pin_size {0.2 0.048}
  place_pin -pin_name en_near -layer M4 -location {119.9 84.876} -pin_size {0.2 0.048}
  write_db @ODB@
}]
set result [session::run build $body]
if {[dict exists $result session_error] || ![file exists $odb]} {
  check::abort "the gated tiny case builds: [expr {[dict exists $result session_error] ? [dict get $result session_error] : "no database"}]"
}

# Tables, problem and plan
set tables {}
foreach master {TINYPIPE TINYCODER} {
  foreach corner {slow fast} {
    lappend tables [session::latency_table [check::path [string tolower $master]_$corner.json] $master $corner]
  }
}
set problem [check::path problem.json]
set result [session::export export $odb $problem $tables]
if {[dict get $result code] != 0 || ![file exists $problem]} {
  check::abort "export of the gated tiny case succeeds: [dict get $result message]"
}
set problem_data [check::read_json $problem]
set roles [lmap cell [dict get $problem_data clock_cells] {list [dict get $cell name] [dict get $cell role] [dict get $cell movable]}]
check::that [expr {[list u_gate gate true] in $roles}] "the problem lists u_gate as a movable clock gate ($roles)"

set planned [check::path planned.json]
set result [check::plan $problem $planned]
if {[dict get $result code] != 0} {
  check::abort "kcts-plan plans the gated tiny case: [string trim [dict get $result stderr]]"
}
set changes [check::read_json $planned]
if {![plant::round_trip $changes [check::path round_trip.json]]} {
  check::abort "the change list survives a read and a write unchanged, so that the edited copy differs only where edited"
}
puts "planned moves: [dict get $changes moves]"

# Change list as replayed
set destination {}
if {$variant eq "no_moves"} {
  dict set changes moves {}
} else {
  # Free site for the gate in the upper right corner, searched leftwards from 112.32 um
  model::load $problem $planned
  set rows [dict get $problem_data geometry rows]
  set site_width [dict get $problem_data geometry site width]
  set row {}
  foreach candidate $rows {
    if {$row eq {} || abs([lindex [dict get $candidate origin] 1] - 84780) < abs([lindex [dict get $row origin] 1] - 84780)} {
      set row $candidate
    }
  }
  lassign [dict get $row origin] row_x row_y
  set outlines {}
  foreach obstacle [dict get $problem_data geometry placement_obstacles] {
    dict set outlines [dict get $obstacle source] [dict get $obstacle rect]
  }
  if {![dict exists $outlines "cell u_gate"]} { check::abort "the problem gives the outline of u_gate" }
  lassign [dict get $outlines "cell u_gate"] x0 y0 x1 y1
  set gate_width [expr {$x1 - $x0}]
  set taken [lmap cell [dict values [model::new_cells]] {model::cell_rect $cell}]
  foreach {source rect} $outlines {
    if {$source ne "cell u_gate"} { lappend taken $rect }
  }
  foreach move [dict get $changes moves] {
    set source "cell [dict get $move cell]"
    if {[dict exists $outlines $source]} {
      lassign [dict get $outlines $source] x0 y0 x1 y1
      lassign [dict get $move origin] x y
      lappend taken [list $x $y [expr {$x + $x1 - $x0}] [expr {$y + $y1 - $y0}]]
    }
  }
  set column [expr {(112320 - $row_x) / $site_width}]
  for {set shift 0} {$shift < 200} {incr shift} {
    set x [expr {$row_x + ($column - $shift) * $site_width}]
    set rect [list $x $row_y [expr {$x + $gate_width}] [expr {$row_y + [dict get $problem_data geometry site height]}]]
    if {[lindex $rect 2] > [lindex [dict get $problem_data geometry core] 2]} continue
    set free 1
    foreach other $taken {
      if {[model::overlap $rect $other]} { set free 0 }
    }
    if {$free} {
      set destination [list $x $row_y]
      break
    }
  }
  if {$destination eq {}} { check::abort "a free site for u_gate lies near (112.32, 84.78) um" }
  set moves [lmap move [dict get $changes moves] {expr {[dict get $move cell] eq "u_gate" ? [continue] : $move}}]
  lappend moves [dict create cell u_gate origin $destination orient [dict get $row orient]]
  dict set changes moves $moves
}
set copy [check::path changes.json]
plant::write_changes $copy $changes
puts "replayed moves: [dict get $changes moves]"

# Replay and what it wrote
set report [check::path report.json]
set replayed [check::path replayed.odb]
set result [session::replay replay $odb $copy $problem $replayed $report]
if {[dict get $result code] != 0 || ![file exists $report] || ![file exists $replayed]} {
  check::abort "replay of the edited change list writes a database and a report: [dict get $result message]"
}
check::that 1 "replay of the edited change list succeeds"
set start [select::facts start_facts $odb]
set facts [select::facts replayed_facts $replayed]

foreach finding [select::findings $report $facts $start $problem_data $variant $destination] {
  check::that [lindex $finding 1] [lindex $finding 2]
}

# Spoiled copies of the report must fail
set text [check::read_text $report]
if {$variant eq "moved"} {
  select::spoiled empty_copy [select::replace_array $text select_repeaters {[]}] $facts $start $problem_data $variant \
    $destination "select_repeaters emptied"
} else {
  set made_up {[{"name": "kcts_sel_0", "master": "BUFx2_ASAP7_75t_R", "net": "en", "pin": "u_gate/ENA", "origin": [1080, 1080]}]}
  select::spoiled made_up_copy [select::replace_array $text select_repeaters $made_up] $facts $start $problem_data \
    $variant $destination "select_repeaters with an entry where no cell moved"
}
select::spoiled no_key_copy [reasons::rename_key $text select_repeaters] $facts $start $problem_data $variant \
  $destination "report without select_repeaters"
select::spoiled truncated_copy [string range $text 0 [expr {[string length $text] / 2}]] $facts $start $problem_data \
  $variant $destination "report cut off half way"
check::done
