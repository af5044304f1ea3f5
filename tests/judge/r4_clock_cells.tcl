# R4: clock-cell count and area on a case with a known set of clock drivers
source [file join [file dirname [info script]] lib.tcl]

# Areas typed from the kit's Liberty (um2)
set area {
  AO22x1_ASAP7_75t_R 0.13122 BUFx2_ASAP7_75t_R 0.0729 BUFx4_ASAP7_75t_R 0.10206
  DFFHQNx1_ASAP7_75t_R 0.2916 ICGx1_ASAP7_75t_R 0.26244
  CKINVDCx5p33_ASAP7_75t_L 0.32076 INVx2_ASAP7_75t_L 0.05832
}

# Every cell whose output drives a clock net in the functional mode. The
# divider register drives the divided clock. The other registers, the
# memory, the test-mode inverter and the tie cells are not clock cells.
set top_cells {u_mux AO22x1_ASAP7_75t_R u_div DFFHQNx1_ASAP7_75t_R u_divbuf BUFx2_ASAP7_75t_R
               u_bypass AO22x1_ASAP7_75t_R u_ckt0 BUFx4_ASAP7_75t_R u_ckt1 BUFx4_ASAP7_75t_R}
set partition_cells {u_tile0/ckbuf BUFx4_ASAP7_75t_R u_tile0/ckgate ICGx1_ASAP7_75t_R
                     u_tile1/ckbuf BUFx4_ASAP7_75t_R u_tile1/ckgate ICGx1_ASAP7_75t_R
                     u_coder/ckinv0 CKINVDCx5p33_ASAP7_75t_L u_coder/ckinv1 INVx2_ASAP7_75t_L}

# In the test mode the divider is bypassed, so it and its gate drive no clock.
set test_top_cells [dict remove $top_cells u_div u_divbuf]

foreach {mode top} [list func $top_cells test $test_top_cells] {
  puts "$mode mode"
  set expected [dict merge $top $partition_cells]
  lassign [judge $mode [small_inputs $mode slow]] code output
  check {$code == 0} "judge runs"
  if {$code} { puts $output; continue }

  set total 0.0
  dict for {name master} $expected { set total [expr {$total + [dict get $area $master]}] }
  set top_total 0.0
  dict for {name master} $top { set top_total [expr {$top_total + [dict get $area $master]}] }

  set cells [dict get [figures $mode] clock_cells]
  check {[dict get $cells count] == [dict size $expected]} "count [dict get $cells count], expected [dict size $expected]"
  check {[dict get $cells top_count] == [dict size $top]} "top count [dict get $cells top_count], expected [dict size $top]"
  check {[near [dict get $cells area_um2] $total 0.001]} "area [dict get $cells area_um2] um2, expected $total"
  check {[near [dict get $cells top_area_um2] $top_total 0.001]} "top area [dict get $cells top_area_um2] um2, expected $top_total"

  set listed {}
  dict for {name fields} [detail $mode clock_cell] { dict set listed $name [lindex $fields 0] }
  check {[lsort -stride 2 $listed] eq [lsort -stride 2 $expected]} "cells [dict keys $listed]"
}
finish
