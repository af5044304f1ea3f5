# Small kcts-problem files for the planner tests
package require json::write
package require sha256
json::write indented 0
json::write aligned 0

namespace eval problem {
  variable state
  variable dbu 1000
  variable site_width 54
  variable row_height 270
  variable slews {5 10 20 40 80}
  variable reference_slew 20
  # Input transition on the root port. The cases' caps and targets were worked out with this slew.
  variable root_slew 10

  # Clock cells of the kit offered to the planner (width in sites from the kit's LEF)
  variable cells {
    BUFx2 buffer 5 BUFx4 buffer 7 BUFx8 buffer 12 BUFx12f buffer 18 BUFx16f buffer 22
    CKINVDCx5p33 inverter 22 CKINVDCx10 inverter 24
    HB1xp67 delay 4 HB2xp67 delay 5 HB3xp67 delay 6 HB4xp67 delay 7
  }
}

proc problem::jstr {text} { return [json::write string $text] }
proc problem::jarr {items} { return [json::write array {*}$items] }
proc problem::jnums {numbers} { return [json::write array {*}$numbers] }
proc problem::dbu {um} { variable dbu; return [expr {int(round($um * $dbu))}] }

proc problem::sha256_text {text} { return [sha2::sha256 -hex [encoding convertto utf-8 $text]] }
proc problem::sha256_file {path} { return [lindex [exec sha256sum $path] 0] }

# Digest of a corner's Liberty set: the sorted file digests, one a line
proc problem::liberty_digest {corner} {
  variable liberty_digests
  if {![info exists liberty_digests($corner)]} {
    set digests [lsort [lmap path [liberty_files $corner] {sha256_file $path}]]
    set liberty_digests($corner) [sha256_text "[join $digests \n]\n"]
  }
  return $liberty_digests($corner)
}

proc problem::flow_home {} {
  if {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} { return $::env(FLOW_HOME) }
  return /opt/orfs/flow
}

# Kit Liberty holding the candidate cells, SS for slow and FF for fast
proc problem::liberty_files {corner} {
  set kit_corner [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {RVT LVT} {
    set path [file join [flow_home] platforms asap7 lib NLDM asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz]
    if {![file readable $path]} { error "kit Liberty $path is missing" }
    lappend files $path
  }
  return $files
}

# New problem on a die of WIDTH x HEIGHT um with a 1.08 um core margin
proc problem::new {width height args} {
  variable state
  variable site_width
  variable row_height
  array set option {-corners {slow fast} -modes {func} -halo 1.0}
  array set option $args

  set die_x1 [dbu $width]
  set die_y1 [dbu $height]
  set core_x0 [expr {20 * $site_width}]
  set core_y0 [expr {4 * $row_height}]
  set sites [expr {($die_x1 - 2 * $core_x0) / $site_width}]
  set rows [expr {($die_y1 - 2 * $core_y0) / $row_height}]

  set state [dict create \
    die [list 0 0 $die_x1 $die_y1] \
    core [list $core_x0 $core_y0 [expr {$core_x0 + $sites * $site_width}] [expr {$core_y0 + $rows * $row_height}]] \
    sites $sites rows $rows \
    corners $option(-corners) modes $option(-modes) halo $option(-halo) \
    partitions {} masters {} routing {} placement {} pairs {} registers {} \
    root {} settings {}]

  foreach mode $option(-modes) {
    foreach corner $option(-corners) {
      dict set state settings skew_target_ps $mode $corner 30
      dict set state settings insertion_cap_ps $mode $corner 1000
    }
  }
  dict set state settings max_transition_ps 60
  dict set state settings max_capacitance_ff 60
  dict set state settings hold_margin_ps 10
  dict set state settings tolerance_ps 2
  dict set state settings entry_slew_ps {10 40}
  return
}

proc problem::setting {key value} {
  variable state
  dict set state settings $key $value
}

# Skew target and insertion cap, for one mode and corner or "*" for all
proc problem::limit {key mode corner value} {
  variable state
  foreach m [expr {$mode eq "*" ? [dict get $state modes] : [list $mode]}] {
    foreach c [expr {$corner eq "*" ? [dict get $state corners] : [list $corner]}] {
      dict set state settings $key $m $c $value
    }
  }
}

# Latency table of one master at one corner. Windows are in ps at the 20 ps entry slew and
# move by SLOPE ps for every ps of entry slew away from it.
#   -sinks {min mean max}  -ports {{name direction min max} ...}  -slope k  -cap fF  -pulse {high low}
#   -revision label  (a hardening after a netlist drop, folded into the netlist, SPEF and view digests)
proc problem::master {name corner args} {
  variable state
  array set option {-sinks {100 110 120} -ports {} -slope 0 -cap 1.5 -pulse {40 40} -revision {}}
  array set option $args
  dict set state masters $name $corner [array get option]
}

# Digest text of a master's netlist, SPEF or view, with its revision label appended when it has one
proc problem::revised {text table} {
  if {![dict exists $table -revision] || [dict get $table -revision] eq ""} { return $text }
  return "$text [dict get $table -revision]"
}

proc problem::table_json {name corner} {
  variable state
  variable slews
  variable reference_slew
  set table [dict get $state masters $name $corner]
  set slope [dict get $table -slope]

  set sink_rows {}
  foreach slew $slews {
    set shift [expr {$slope * ($slew - $reference_slew)}]
    set row {}
    foreach value [dict get $table -sinks] { lappend row [expr {$value + $shift}] }
    lappend sink_rows [jnums $row]
  }

  set ports {}
  foreach port [dict get $table -ports] {
    lassign $port port_name direction low high
    set rows {}
    foreach slew $slews {
      set shift [expr {$slope * ($slew - $reference_slew)}]
      lappend rows [jnums [list [expr {$low + $shift}] [expr {$high + $shift}]]]
    }
    lappend ports [json::write object \
      name [jstr $port_name] direction [jstr $direction] registers 1 \
      rise [jarr $rows] fall [jarr $rows]]
  }

  lassign [dict get $table -pulse] high low
  set cap [dict get $table -cap]
  set netlist [sha256_text [revised "netlist $name" $table]]
  set spef [sha256_text [revised "spef $name" $table]]
  set liberty [liberty_digest $corner]
  set sdc [sha256_text "sdc $name"]
  return [json::write object \
    format [jstr kcts-latency] version 1 \
    master [jstr $name] corner [jstr $corner] clock_pin [jstr clk] \
    slews_ps [jnums $slews] \
    entry_cap_ff [json::write object rise $cap fall $cap] \
    pulse_width_ps [json::write object high $high low $low] \
    sinks [json::write object count 64 rise [jarr $sink_rows] fall [jarr $sink_rows]] \
    ports [jarr $ports] \
    digests [json::write object netlist [jstr $netlist] spef [jstr $spef] liberty [jstr $liberty] sdc [jstr $sdc]]]
}

# Partition instance with its bounding box in um. The clock entry sits on SIDE (N S E W, as
# placed) at FRACTION of that edge, measured from its lower or left end.
proc problem::partition {instance master bbox orient side fraction} {
  variable state
  lassign [lmap value $bbox {dbu $value}] x0 y0 x1 y1
  switch $side {
    N { set location [list [expr {int($x0 + $fraction * ($x1 - $x0))}] $y1] }
    S { set location [list [expr {int($x0 + $fraction * ($x1 - $x0))}] $y0] }
    E { set location [list $x1 [expr {int($y0 + $fraction * ($y1 - $y0))}]] }
    W { set location [list $x0 [expr {int($y0 + $fraction * ($y1 - $y0))}]] }
  }
  dict set state partitions $instance [dict create master $master bbox [list $x0 $y0 $x1 $y1] \
    orient $orient side $side location $location]

  set halo [dbu [dict get $state halo]]
  obstacle routing $bbox "partition $instance"
  dict lappend state placement [list [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
    [expr {$x1 + $halo}] [expr {$y1 + $halo}]] "halo $instance"]
}

# Obstacle rectangle in um: KIND is routing (stops wires) or placement (stops cells)
proc problem::obstacle {kind rect source} {
  variable state
  dict lappend state $kind [list [lmap value $rect {dbu $value}] $source]
}

# Existing top-level clock buffer that the trunk starts from (u_root, BUFx4, fed by port clk)
proc problem::root {x y} {
  variable state
  variable site_width
  variable row_height
  lassign [dict get $state core] core_x0 core_y0
  set column [expr {int(round(([dbu $x] - $core_x0) / double($site_width)))}]
  set row [expr {int(round(([dbu $y] - $core_y0) / double($row_height)))}]
  set origin [list [expr {$core_x0 + $column * $site_width}] [expr {$core_y0 + $row * $row_height}]]
  set orient [expr {$row % 2 ? "FS" : "N"}]
  dict set state root [dict create origin $origin orient $orient]
  lassign $origin x0 y0
  dict lappend state placement [list [list $x0 $y0 [expr {$x0 + 7 * $site_width}] [expr {$y0 + $row_height}]] "cell u_root"]
}

# Path between two instance port pins: slacks in ps with every entry at 0, MODE or CORNER "*" for all
proc problem::pair {mode corner from to setup hold} {
  variable state
  foreach m [expr {$mode eq "*" ? [dict get $state modes] : [list $mode]}] {
    foreach c [expr {$corner eq "*" ? [dict get $state corners] : [list $corner]}] {
      dict lappend state pairs [list $m $c $from $to $setup $hold]
    }
  }
}

proc problem::rect_json {rect} { return [jnums $rect] }

proc problem::section_geometry {} {
  variable state
  variable site_width
  variable row_height
  lassign [dict get $state core] core_x0 core_y0
  set rows {}
  for {set row 0} {$row < [dict get $state rows]} {incr row} {
    lappend rows [json::write object \
      origin [jnums [list $core_x0 [expr {$core_y0 + $row * $row_height}]]] \
      orient [jstr [expr {$row % 2 ? "FS" : "N"}]] \
      count [dict get $state sites]]
  }
  foreach kind {routing placement} {
    set $kind {}
    foreach item [dict get $state $kind] {
      lassign $item rect source
      lappend $kind [json::write object rect [rect_json $rect] source [jstr $source]]
    }
  }

  # Layer R and C with the trunk's double-width rule, from the platform's per-layer figures
  set layers {}
  foreach {name direction resistance capacitance} {M4 horizontal 10.2 0.21 M5 vertical 9.7 0.19 M6 horizontal 6.0 0.195} {
    set r {}
    set c {}
    foreach corner [dict get $state corners] {
      lappend r $corner $resistance
      lappend c $corner $capacitance
    }
    lappend layers [json::write object name [jstr $name] direction [jstr $direction] \
      r_ohm_per_um [json::write object {*}$r] c_ff_per_um [json::write object {*}$c]]
  }
  return [json::write object \
    die [rect_json [dict get $state die]] core [rect_json [dict get $state core]] \
    site [json::write object name [jstr asap7sc7p5t] width $site_width height $row_height] \
    rows [jarr $rows] \
    routing_obstacles [jarr $routing] placement_obstacles [jarr $placement] \
    layers [jarr $layers] \
    ndr [json::write object name [jstr kcts_clock] width_multiplier 2 spacing_multiplier 2]]
}

proc problem::section_library {} {
  variable state
  variable cells
  set liberty {}
  foreach corner [dict get $state corners] {
    lappend liberty $corner [jarr [lmap path [liberty_files $corner] {jstr $path}]]
  }
  set list {}
  foreach vt {RVT LVT} suffix {R L} {
    foreach {cell role width} $cells {
      lappend list [json::write object name [jstr ${cell}_ASAP7_75t_$suffix] role [jstr $role] \
        vt [jstr $vt] width_sites $width input [jstr A] output [jstr Y]]
    }
  }
  return [json::write object liberty [json::write object {*}$liberty] cells [jarr $list]]
}

proc problem::section_modes {} {
  variable state
  variable root_slew
  set modes {}
  foreach mode [dict get $state modes] {
    set clock [json::write object name [jstr clk] source [jstr clk] period_ps 500 master null \
      divide_by 1 combinational false]
    lappend modes [json::write object name [jstr $mode] sdc [jstr $mode.sdc] \
      sdc_digest [jstr [sha256_text "sdc $mode"]] root [jstr clk] root_slew_ps $root_slew case_values [json::write object] \
      clocks [jarr [list $clock]]]
  }
  return [jarr $modes]
}

proc problem::entry_pins {} {
  variable state
  return [lmap instance [dict keys [dict get $state partitions]] {string cat $instance /clk}]
}

proc problem::section_clock {} {
  variable state
  set root [dict get $state root]
  if {$root eq ""} { error "problem has no root cell" }
  set cell [json::write object name [jstr u_root] master [jstr BUFx4_ASAP7_75t_R] \
    origin [jnums [dict get $root origin]] orient [jstr [dict get $root orient]] \
    role [jstr buffer] movable false \
    pins [jarr [list \
      [json::write object name [jstr A] direction [jstr input] net [jstr clk]] \
      [json::write object name [jstr Y] direction [jstr output] net [jstr clk_root]]]] \
    inverting false]
  set nets [list \
    [json::write object name [jstr clk] driver [jstr clk] loads [jarr [list [jstr u_root/A]]]] \
    [json::write object name [jstr clk_root] driver [jstr u_root/Y] \
      loads [jarr [lmap pin [entry_pins] {jstr $pin}]]]]

  set sinks {}
  dict for {instance partition} [dict get $state partitions] {
    set side [dict get $partition side]
    set layer [expr {$side in {E W} ? "M4" : "M5"}]
    set caps {}
    foreach corner [dict get $state corners] {
      lappend caps $corner [dict get $state masters [dict get $partition master] $corner -cap]
    }
    set modes {}
    foreach mode [dict get $state modes] {
      lappend modes $mode [json::write object clock [jstr clk] sense [jstr positive]]
    }
    lappend sinks [json::write object pin [jstr $instance/clk] kind [jstr entry] \
      instance [jstr $instance] net [jstr clk_root] location [jnums [dict get $partition location]] \
      side [jstr $side] layer [jstr $layer] cap_ff [json::write object {*}$caps] \
      modes [json::write object {*}$modes]]
  }
  return [list [jarr [list $cell]] [jarr $nets] [jarr $sinks]]
}

proc problem::section_partitions {} {
  variable state
  set list {}
  dict for {instance partition} [dict get $state partitions] {
    lassign [dict get $partition bbox] x0 y0
    lappend list [json::write object instance [jstr $instance] master [jstr [dict get $partition master]] \
      origin [jnums [list $x0 $y0]] orient [jstr [dict get $partition orient]] \
      bbox [rect_json [dict get $partition bbox]]]
  }
  return [jarr $list]
}

proc problem::section_masters {} {
  variable state
  set masters {}
  dict for {name corners} [dict get $state masters] {
    set tables {}
    foreach corner [dict get $state corners] { lappend tables $corner [table_json $name $corner] }
    lappend masters $name [json::write object {*}$tables]
  }
  return [json::write object {*}$masters]
}

proc problem::section_timing {} {
  variable state
  set pairs {}
  foreach pair [dict get $state pairs] {
    lassign $pair mode corner from to setup hold
    lappend pairs [json::write object mode [jstr $mode] corner [jstr $corner] from [jstr $from] \
      to [jstr $to] setup_ps $setup hold_ps $hold]
  }
  return [json::write object pairs [jarr $pairs] top_registers [jarr {}]]
}

proc problem::section_settings {} {
  variable state
  set settings [dict get $state settings]
  set limits {}
  foreach key {skew_target_ps insertion_cap_ps} {
    set modes {}
    dict for {mode corners} [dict get $settings $key] {
      set values {}
      dict for {corner value} $corners { lappend values $corner $value }
      lappend modes $mode [json::write object {*}$values]
    }
    lappend limits $key [json::write object {*}$modes]
  }
  return [json::write object format [jstr kcts-settings] version 1 \
    max_transition_ps [dict get $settings max_transition_ps] \
    max_capacitance_ff [dict get $settings max_capacitance_ff] \
    derate [json::write object early 0.95 late 1.05] \
    hold_margin_ps [dict get $settings hold_margin_ps] \
    tolerance_ps [dict get $settings tolerance_ps] \
    {*}$limits \
    entry_slew_ps [jnums [dict get $settings entry_slew_ps]]]
}

proc problem::fingerprint {} {
  variable state
  set lines [list "die [join [dict get $state die]]"]
  dict for {instance partition} [dict get $state partitions] {
    lassign [dict get $partition bbox] x0 y0
    lappend lines "inst $instance [dict get $partition master] $x0 $y0 [dict get $partition orient]"
  }
  set root [dict get $state root]
  lappend lines "cell u_root BUFx4_ASAP7_75t_R [join [dict get $root origin]] [dict get $root orient]"
  lappend lines "net clk [lsort {clk u_root/A}]"
  lappend lines "net clk_root [lsort [concat u_root/Y [entry_pins]]]"
  dict for {name corners} [dict get $state masters] {
    foreach corner [dict get $state corners] {
      set latency [sha256_text [table_json $name $corner]]
      set view [sha256_text [revised "view $name $corner" [dict get $state masters $name $corner]]]
      lappend lines "master $name $corner $latency $view"
    }
  }
  set lines [lsort $lines]
  set digest [sha256_text "[join $lines \n]\n"]
  return [json::write object digest [jstr $digest] lines [jarr [lmap line $lines {jstr $line}]]]
}

# Top-level sections as a dict of key and JSON text, so a test can drop or replace one
proc problem::sections {} {
  variable state
  lassign [section_clock] clock_cells clock_nets sinks
  return [dict create \
    format [jstr kcts-problem] version 1 \
    design [jstr unittop] dbu_per_um 1000 \
    fingerprint [fingerprint] \
    corners [jarr [lmap corner [dict get $state corners] {jstr $corner}]] \
    geometry [section_geometry] library [section_library] modes [section_modes] \
    clock_cells $clock_cells clock_nets $clock_nets sinks $sinks \
    partitions [section_partitions] masters [section_masters] \
    timing [section_timing] settings [section_settings]]
}

proc problem::write {path {sections ""}} {
  if {$sections eq ""} { set sections [sections] }
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel [json::write object {*}$sections]
  close $channel
  return $path
}
