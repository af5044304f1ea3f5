# Driver side of the Tcl tests: openroad sessions, latency tables and change lists for the tiny case
package require json
package require json::write
json::write indented 0
json::write aligned 0
source [file join [file dirname [info script]] .. .. unit lib checks.tcl]

namespace eval session {
  variable here [file normalize [file dirname [info script]]]
  variable root [file normalize [file join [file dirname [info script]] .. .. ..]]
  variable case [file join $root tests cases tiny]
}

proc session::kcts {} {
  variable root
  if {[info exists ::env(KCTS_TCL)]} { return $::env(KCTS_TCL) }
  return [file join $root tcl kcts kcts.tcl]
}

proc session::kit_liberty {corner} {
  set flow [expr {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne "" ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set kit_corner [dict get {slow SS fast FF} $corner]
  set files {}
  foreach name [list SEQ_RVT_${kit_corner}_nldm_220123.lib INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz \
                  INVBUF_LVT_${kit_corner}_nldm_220122.lib.gz SEQ_LVT_${kit_corner}_nldm_220123.lib] {
    set path [file join $flow platforms asap7 lib NLDM asap7sc7p5t_$name]
    if {![file readable $path]} { check::abort "kit Liberty $path is missing" }
    lappend files $path
  }
  return $files
}

proc session::sha256 {path} { return [lindex [exec sha256sum $path] 0] }

# Run BODY in a fresh openroad process with the design helpers loaded. The body records what
# it found with design::result, and a Tcl error in it is kept as session_error.
proc session::run {name body} {
  variable here
  set script [check::path $name.tcl]
  set result [check::path $name.result]
  file delete -force $result
  set channel [open $script w]
  puts $channel "source [list [file join $here design.tcl]]"
  puts $channel "cd [list $check::work]"
  puts $channel "if {\[catch {\n$body\n} message\]} { design::result session_error \$message }"
  puts $channel "design::save [list $result]"
  close $channel
  set log [check::path $name.log]
  if {[catch {exec timeout 900 openroad -no_init -no_splash -exit $script > $log 2>@1} message]} {
    if {![file exists $result]} { check::abort "openroad session $name failed: $message (see $log)" }
  }
  if {![file exists $result]} { check::abort "openroad session $name wrote no result (see $log)" }
  set values [check::read_text $result]
  if {[dict exists $values session_error] && ![dict exists $values code]} {
    dict set values code -1
    dict set values message "session error: [dict get $values session_error]"
  }
  return $values
}

proc session::build {odb} {
  set result [run build "design::build [list $odb]\ndesign::result dump \[design::dump\]"]
  if {[dict exists $result session_error]} { check::abort "tiny case did not build: [dict get $result session_error]" }
  return $result
}

# Latency table of a tiny master at one corner, digests taken from the case files
proc session::latency_table {path master corner args} {
  variable case
  array set option [list -liberty [kit_liberty $corner] -netlist [file join $case tinyparts.v]]
  array set option $args
  set scale [expr {$corner eq "slow" ? 1.0 : 0.5}]
  lassign [dict get {TINYPIPE {180 185 190 185 190 180 190} TINYCODER {150 175 200 150 160 190 200}} $master] \
    sink_min sink_mean sink_max in_min in_max out_min out_max
  set slews {5 10 20 40 80}
  set sink_rows {}
  set in_rows {}
  set out_rows {}
  foreach slew $slews {
    set shift [expr {0.2 * ($slew - 20)}]
    set row [lmap value [list $sink_min $sink_mean $sink_max] {expr {$value * $scale + $shift}}]
    lappend sink_rows [json::write array {*}$row]
    lappend in_rows [json::write array [expr {$in_min * $scale + $shift}] [expr {$in_max * $scale + $shift}]]
    lappend out_rows [json::write array [expr {$out_min * $scale + $shift}] [expr {$out_max * $scale + $shift}]]
  }
  set liberty_digests [lsort [lmap file $option(-liberty) {sha256 $file}]]
  set liberty [lindex [exec sha256sum << "[join $liberty_digests \n]\n"] 0]
  set spef [file join $case [string tolower $master].spef]
  set text [json::write object \
    format [json::write string kcts-latency] version 1 \
    master [json::write string $master] corner [json::write string $corner] clock_pin [json::write string clk] \
    slews_ps [json::write array {*}$slews] \
    entry_cap_ff [json::write object rise 1.5 fall 1.5] \
    pulse_width_ps [json::write object high 30 low 30] \
    sinks [json::write object count 2 rise [json::write array {*}$sink_rows] fall [json::write array {*}$sink_rows]] \
    ports [json::write array \
      [json::write object name [json::write string din] direction [json::write string input] registers 1 \
        rise [json::write array {*}$in_rows] fall [json::write array {*}$in_rows]] \
      [json::write object name [json::write string dout] direction [json::write string output] registers 1 \
        rise [json::write array {*}$out_rows] fall [json::write array {*}$out_rows]]] \
    digests [json::write object \
      netlist [json::write string [sha256 $option(-netlist)]] \
      spef [json::write string [sha256 $spef]] \
      liberty [json::write string $liberty] \
      sdc [json::write string [sha256 [file join $case tinyparts.sdc]]]]]
  set channel [open $path w]
  puts $channel $text
  close $channel
  return $path
}

# Export on ODB with the given tables. Returns the session result: code, message, unchanged.
proc session::export {name odb problem tables} {
  variable case
  set views [list slow [list [file join $case tinyparts_slow.lib]] fast [list [file join $case tinyparts_fast.lib]]]
  set liberty [list slow [kit_liberty slow] fast [kit_liberty fast]]
  set modes [list func [file join $case func.sdc]]
  set settings [file join $case settings.json]
  file delete -force $problem
  set body "
    design::read_design [list $odb] slow
    set before \[design::dump\]
    source [list [kcts]]
    set code \[catch {kcts::export -out [list $problem] -latency [list $tables] -modes [list $modes] \
      -views [list $views] -liberty [list $liberty] -settings [list $settings] -halo 2.0} message\]
    design::result code \$code
    design::result message \$message
    design::result unchanged \[expr {\[design::dump\] eq \$before}\]
  "
  return [run $name $body]
}

proc session::replay {name odb changes problem out report} {
  variable case
  set liberty [list slow [kit_liberty slow] fast [kit_liberty fast]]
  set modes [list func [file join $case func.sdc]]
  file delete -force $out $report
  set body "
    design::read_design [list $odb] slow
    set before \[design::dump\]
    source [list [kcts]]
    set code \[catch {kcts::replay -changes [list $changes] -problem [list $problem] -out [list $out] \
      -report [list $report] -modes [list $modes] -liberty [list $liberty]} message\]
    design::result code \$code
    design::result message \$message
    design::result unchanged \[expr {\[design::dump\] eq \$before}\]
  "
  return [run $name $body]
}

# Start database and its tables for both corners, then the problem file
proc session::prepare {} {
  set odb [check::path placed.odb]
  build $odb
  set tables {}
  foreach master {TINYPIPE TINYCODER} {
    foreach corner {slow fast} {
      lappend tables [latency_table [check::path [string tolower $master]_$corner.json] $master $corner]
    }
  }
  set problem [check::path problem.json]
  set result [export export $odb $problem $tables]
  if {[dict exists $result session_error] || [dict get $result code] != 0} {
    check::abort "export of the tiny case failed: [dict get $result message]"
  }
  check::that [file exists $problem] "export wrote the problem file"
  return [list $odb $tables $problem]
}

# Hand-made change list for the tiny case: one BUFx4 in front of every entry, placed on free
# sites in the channels. INVERT puts one CKINVDCx5p33 after the buffer on p0's branch.
# EDITS is a list of {key value} pairs applied afterwards: fingerprint, master, load, origin.
proc session::change_list {path problem args} {
  array set option {-invert 0 -fingerprint {} -master BUFx4_ASAP7_75t_R -load p0/clk -origin {}}
  array set option $args
  set source [check::read_json $problem]
  set fingerprint [expr {$option(-fingerprint) ne "" ? $option(-fingerprint) : [dict get $source fingerprint digest]}]

  # Sites in um: x on the 0.054 um grid from 1.08, rows of 0.27 um from 1.08, even rows N
  set b0 [expr {$option(-origin) ne "" ? $option(-origin) : {7.992 19.44}}]
  set cells [list \
    [list kcts_b0 $option(-master) $b0] \
    [list kcts_b1 BUFx4_ASAP7_75t_R {112.32 19.44}] \
    [list kcts_b2 BUFx4_ASAP7_75t_R {44.928 62.64}]]
  if {$option(-invert)} { lappend cells [list kcts_i0 CKINVDCx5p33_ASAP7_75t_R {4.32 19.44}] }
  set cell_json {}
  foreach cell $cells {
    lassign $cell name master origin
    lassign $origin x y
    lappend cell_json [json::write object name [json::write string $name] master [json::write string $master] \
      origin [json::write array [expr {round($x * 1000)}] [expr {round($y * 1000)}]] orient [json::write string N]]
  }

  set p0_load [expr {$option(-invert) ? "kcts_i0/A" : $option(-load)}]
  set nets [list \
    [list clk 0 clk {kcts_b0/A kcts_b1/A} {{100 45036} {8100 45036} {8100 19575}} 33.5] \
    [list kcts_p0 1 kcts_b0/Y [list $p0_load] {{8200 19575} {12096 19575}} 4.0] \
    [list kcts_p1 1 kcts_b1/Y {p1/clk} {{112400 19575} {107928 19575}} 4.5] \
    [list div_clk 0 u_div/QN {kcts_b2/A} {{45000 40600} {45000 62775}} 22.2] \
    [list kcts_c0 1 kcts_b2/Y {c0/clk} {{45100 62775} {49320 62775}} 4.3]]
  if {$option(-invert)} {
    lappend nets [list kcts_p0i 1 kcts_i0/Y [list $option(-load)] {{5000 19575} {12096 19575}} 7.1]
  }
  set net_json {}
  foreach net $nets {
    lassign $net name new driver loads route length
    lappend net_json [json::write object name [json::write string $name] new [expr {$new ? "true" : "false"}] \
      driver [json::write string $driver] loads [json::write array {*}[lmap pin $loads {json::write string $pin}]] \
      route [json::write array {*}[lmap point $route {json::write array {*}$point}]] length_um $length]
  }

  set predicted {}
  foreach pin {p0/clk p1/clk c0/clk} {
    foreach corner {slow fast} arrival {60 30} {
      foreach edge {rise fall} {
        lappend predicted [json::write object pin [json::write string $pin] mode [json::write string func] \
          corner [json::write string $corner] edge [json::write string $edge] target_ps $arrival \
          arrival_ps $arrival slew_ps 20]
      }
    }
  }
  set by_corner [json::write object func [json::write object slow 0 fast 0]]
  set text [json::write object \
    format [json::write string kcts-changes] version 1 \
    design [json::write string [dict get $source design]] \
    fingerprint [json::write string $fingerprint] \
    problem_digest [json::write string [sha256 $problem]] \
    ndr [json::write object name [json::write string kcts_clock] width_multiplier 1 spacing_multiplier 2 \
      min_layer [json::write string M4] max_layer [json::write string M6]] \
    cells [json::write array {*}$cell_json] \
    moves [json::write array] \
    disconnect [json::write array {*}[lmap pin {p0/clk p1/clk c0/clk} {json::write string $pin}]] \
    nets [json::write array {*}$net_json] \
    predicted [json::write array {*}$predicted] \
    flagged [json::write array] \
    summary [json::write object cells [llength $cells] cell_area_um2 0.3 wire_um 172.1 \
      floor_ps $by_corner skew_ps $by_corner insertion_ps $by_corner runtime_s 0.1]]
  set channel [open $path w]
  puts $channel $text
  close $channel
  return $path
}
