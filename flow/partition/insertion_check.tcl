# Stock clock tree at a tiny top against a partition view's insertion delay

# PART_STRIP=1 takes the clock tree path arcs out of a copy of the view,
# and that run must fail.
set master $::env(PART_MASTER)
set views $::env(PART_VIEWS)
set work $::env(PART_WORK)
set strip [expr {[info exists ::env(PART_STRIP)] && $::env(PART_STRIP)}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $work

# Libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/$master.lef
foreach path [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] {
  read_liberty $path
}
set view $views/${master}_slow.lib
if {$strip} {
  set text [read [set stream [open $view]]][close $stream]
  set kept [regsub -all {timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;[^\}]*\}[^\}]*\}[^\}]*\}} $text {} text]
  if {$kept != 2} {
    error "expected two clock tree path arcs in $view, found $kept"
  }
  set view $work/${master}_stripped.lib
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
}
read_liberty $view

# Netlist: the partitions' own ports are left open, which the tree ignores
set registers 16
set stream [open $work/top.v w]
puts $stream "module top (input clk, input d, output q);"
puts $stream "  wire \[$registers:0\] chain;"
puts $stream "  assign chain\[0\] = d;"
puts $stream "  assign q = chain\[$registers\];"
puts $stream "  $master u_north (.clk(clk));"
puts $stream "  $master u_south (.clk(clk));"
for {set i 0} {$i < $registers} {incr i} {
  puts $stream "  DFFHQNx1_ASAP7_75t_R r$i (.CLK(clk), .D(chain\[$i\]), .QN(chain\[[expr {$i + 1}]\]));"
}
puts $stream "endmodule"
close $stream
read_verilog $work/top.v
link_design top

# Floorplan: the partitions on the west, the registers on the east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master_cell [[ord::get_db] findMaster $master]
set width [expr {[$master_cell getWidth] / double($dbu)}]
set height [expr {[$master_cell getHeight] / double($dbu)}]
set die_width [expr {2 * $width + 60}]
set die_height [expr {2 * $height + 30}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2 2 [expr {$die_width - 2}] [expr {$die_height - 2}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_north -location [list 5 [expr {$height + 20}]] -orientation R0
place_macro -macro_name u_south -location [list 5 5] -orientation MX
for {set i 0} {$i < $registers} {incr i} {
  place_inst -name r$i -location [list [expr {$die_width - 20}] [expr {5 + 2.7 * $i}]] -status PLACED
}
detailed_placement
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 20 [get_ports clk]
set_propagated_clock [all_clocks]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -sink_clustering_enable
estimate_parasitics -placement

# Check
# The partition pin plus the unchanged view's insertion delay must meet the
# top registers, so that the registers inside both copies line up with them.
set stream [open $views/${master}_slow.lib]
set view_text [read $stream]
close $stream
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\);} $view_text -> rise fall]} {
  error "no max_clock_tree_path arc in $views/${master}_slow.lib"
}
set insertion [expr {($rise + $fall) / 2.0}]

# The builder pads in steps of a delay buffer, so a tenth of the insertion
# delay is allowed. Without the arcs the error is the whole insertion delay.
set tolerance [expr {0.1 * $insertion}]
set register_arrivals {}
for {set i 0} {$i < $registers} {incr i} {
  lappend register_arrivals [get_property [get_pins r$i/CLK] arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / $registers}]
puts [format "check: view insertion delay %.1f ps (mean of max rise and fall)" $insertion]
puts [format "check: top registers: mean arrival %.1f ps, from %.1f to %.1f" $register_mean \
  [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
set failed 0
foreach inst {u_north u_south} {
  set arrival [get_property [get_pins $inst/clk] arrival_max_rise]
  set offset [expr {$arrival + $insertion - $register_mean}]
  puts [format "check: %s/clk arrival %.1f ps, plus insertion %.1f ps, %+.1f ps from the registers' mean" \
    $inst $arrival [expr {$arrival + $insertion}] $offset]
  if {abs($offset) > $tolerance} {
    set failed 1
  }
}

if {$failed} {
  puts [format "check: FAIL, a partition is off by more than %.1f ps" $tolerance]
  exit 1
}
puts [format "check: PASS within %.1f ps" $tolerance]
