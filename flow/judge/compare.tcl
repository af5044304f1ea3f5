#!/usr/bin/env tclsh
# Bars of the trunk against the baseline, from the judge's figures files

package require json
package require json::write

proc fail {message} {
  puts stderr "compare: error: $message"
  exit 1
}

proc figure {figures path keys} {
  set value $figures
  foreach key $keys {
    if {![dict exists $value $key]} {
      fail "$path has no [join $keys .]"
    }
    set value [dict get $value $key]
  }
  if {![regexp {^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$} $value]} {
    fail "$path: [join $keys .] is '$value', not a number"
  }
  return $value
}

proc load {path flow mode corner} {
  if {![file isfile $path]} {
    fail "missing figures file $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} figures]} {
    fail "$path is not JSON: $figures"
  }
  foreach {key expected} [list format kcts-figures flow $flow mode $mode corner $corner] {
    if {![dict exists $figures $key] || [dict get $figures $key] ne $expected} {
      fail "$path: $key is not $expected"
    }
  }
  if {![dict exists $figures version] || ![string is integer -strict [dict get $figures version]]} {
    fail "$path has no version"
  }
  if {[dict get $figures version] > 1} {
    fail "$path is version [dict get $figures version], newer than this reader's 1"
  }
  return $figures
}

# Arguments
set output ""
set modes {}
set corners {}
set comparisons {}
set directories {}
for {set index 0} {$index < $argc} {incr index} {
  set argument [lindex $argv $index]
  switch -- $argument {
    -out { set output [lindex $argv [incr index]] }
    -modes { set modes [lindex $argv [incr index]] }
    -corners { set corners [lindex $argv [incr index]] }
    -comparison { lappend comparisons [lindex $argv [incr index]] }
    default { lappend directories $argument }
  }
}
if {$output eq "" || ![llength $modes] || ![llength $corners] || [llength $directories] != 2} {
  fail "usage: compare.tcl -out BARS -modes MODES -corners CORNERS \[-comparison DIR\]... BASELINE_DIR TRUNK_DIR"
}
# Each directory holds MODE_CORNER.json for every mode and corner.
lassign $directories baseline_dir trunk_dir
set trunk_flow [file tail [file normalize $trunk_dir]]
if {$trunk_flow ni {trunk fresh}} {
  fail "$trunk_dir holds no trunk's figures (a trunk or fresh folder)"
}
file delete $output

# Bars: figure, keys, limit as a factor of the baseline or an absolute
# violation count, and the sense of the comparison
set rules {
  skew              {skew worst_ps}               ratio 0.70
  clock_transition  {clock_transition violations} count 0
  clock_capacitance {clock_capacitance violations} count 0
  pulse_width       {pulse_width violations}       count 0
  hold_cross        {hold_cross violations}        count 0
  setup_cross_tns   {setup_cross tns_ps}           floor 1.0
  insertion         {insertion max_ps}             ratio 1.05
  clock_cell_area   {clock_cells area_um2}         ratio 1.03
}

set design ""
set bars {}
set met 0
foreach mode $modes {
  foreach corner $corners {
    set baseline_file [file join $baseline_dir ${mode}_$corner.json]
    set trunk_file [file join $trunk_dir ${mode}_$corner.json]
    set baseline [load $baseline_file baseline $mode $corner]
    set trunk [load $trunk_file $trunk_flow $mode $corner]
    if {[dict get $baseline design] ne [dict get $trunk design]} {
      fail "$baseline_file and $trunk_file are of different designs"
    }
    set design [dict get $trunk design]

    # A comparison baseline counts for the skew bar where its skew is lower.
    set lowest_skew [figure $baseline $baseline_file {skew worst_ps}]
    set skew_from baseline
    foreach directory $comparisons {
      set file [file join $directory ${mode}_$corner.json]
      set flow [file tail [file normalize $directory]]
      set comparison [load $file $flow $mode $corner]
      if {[dict get $comparison design] ne $design} {
        fail "$file is of another design than $trunk_file"
      }
      set skew [figure $comparison $file {skew worst_ps}]
      if {$skew < $lowest_skew} {
        set lowest_skew $skew
        set skew_from $flow
      }
    }

    foreach {name keys kind factor} $rules {
      set before [figure $baseline $baseline_file $keys]
      set from baseline
      if {$name eq "skew"} {
        set before $lowest_skew
        set from $skew_from
      }
      set after [figure $trunk $trunk_file $keys]
      # Figures carry three decimals, so a trunk figure equal to its limit
      # must not fail on the rounding of the product.
      switch -- $kind {
        ratio { set limit [expr {$factor * $before}]; set ok [expr {$after <= $limit + 1e-6}] }
        count { set limit $factor; set ok [expr {$after <= $limit}] }
        floor { set limit $before; set ok [expr {$after >= $limit - 1e-6}] }
      }
      incr met $ok
      lappend bars [json::write object figure [json::write string $name] mode [json::write string $mode] \
                      corner [json::write string $corner] baseline $before from [json::write string $from] trunk $after \
                      limit [format %.3f $limit] met [expr {$ok ? "true" : "false"}]]
    }
  }
}

json::write indented 1
json::write aligned 0
set channel [open $output.partial w]
puts $channel [json::write object format [json::write string kcts-bars] version 1 \
                 design [json::write string $design] bars [json::write array {*}$bars]]
close $channel
file rename -force $output.partial $output
puts "compare: $met of [llength $bars] bars met, wrote $output"
