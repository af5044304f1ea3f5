#!/usr/bin/env tclsh
# Partition origins, die and keep-outs of one arrangement
#
#   tclsh arrange.tcl ARRANGEMENT GEOMETRY_DIR OUT_DIR [LEF ...]

proc fail {message} {
  puts stderr "arrange: $message"
  exit 1
}

lassign $argv arrangement_file geometry_dir out_dir
set lef_files [lrange $argv 3 end]
if {$out_dir eq ""} { fail "usage: arrange.tcl ARRANGEMENT GEOMETRY_DIR OUT_DIR \[LEF ...\]" }

# Grid in nm. Partition pins sit on M5 tracks (12 nm offset, 48 nm pitch)
# in their own outline, so origins keep that phase in the top, mirrored or not.
set dbu 1000
set track_pitch 48
set track_offset 12
set row_height 270
set core_step_x 432
set core_step_y 2160
set core_offset 2160

proc um {value} { return [expr {round($value * $::dbu)}] }
proc fmt {nm} { return [format %.3f [expr {$nm / double($::dbu)}]] }
proc snap_down {value step {phase 0}} {
  return [expr {$value - (($value - $phase) % $step + $step) % $step}]
}
proc snap_up {value step} { return [expr {(($value + $step - 1) / $step) * $step}] }

# Arrangement
set settings [dict create channel {} margin {} halo {} keepout {} reach {} config {}]
set places {}
set handle [open $arrangement_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  regsub {#.*} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set where "$arrangement_file:$number"
  switch -- [lindex $words 0] {
    config {
      dict set settings config [lindex $words 1]
    }
    parameter {
      if {[llength $words] != 3} { fail "$where: expected 'parameter NAME VALUE'" }
    }
    period - drop_period {
      if {[llength $words] != 2 || ![string is integer -strict [lindex $words 1]] || [lindex $words 1] <= 0} {
        fail "$where: expected 'period PS', a whole number"
      }
    }
    channel - margin - halo {
      if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} {
        fail "$where: expected '[lindex $words 0] UM'"
      }
      dict set settings [lindex $words 0] [um [lindex $words 1]]
    }
    keepout {
      if {[llength $words] != 4 || [lindex $words 2] ne "reach"
          || ![string is double -strict [lindex $words 1]]
          || ![string is double -strict [lindex $words 3]]} {
        fail "$where: expected 'keepout UM reach UM'"
      }
      dict set settings keepout [um [lindex $words 1]]
      dict set settings reach [um [lindex $words 3]]
    }
    place {
      if {[llength $words] != 6} { fail "$where: expected 'place INSTANCE MASTER COLUMN ROW ORIENT'" }
      lassign $words - instance master column row orient
      if {$orient ni {N FN FS S}} {
        fail "$where: $instance is turned ($orient); partitions are only placed N, FN, FS or S"
      }
      if {![string is integer -strict $column] || ![string is integer -strict $row]
          || $column < 0 || $row < 0} {
        fail "$where: column and row of $instance must be non-negative integers"
      }
      foreach other $places {
        if {[lindex $other 0] eq $instance} { fail "$where: $instance placed twice" }
        if {[lindex $other 2] == $column && [lindex $other 3] == $row} {
          fail "$where: $instance shares column $column row $row with [lindex $other 0]"
        }
      }
      lappend places [list $instance $master $column $row $orient]
    }
    default {
      fail "$where: unknown keyword '[lindex $words 0]'"
    }
  }
}
close $handle
dict for {key value} $settings {
  if {$value eq ""} { fail "$arrangement_file: no '$key' line" }
}
if {![llength $places]} { fail "$arrangement_file: no partition placed" }
set channel [dict get $settings channel]
set margin [dict get $settings margin]
set halo [dict get $settings halo]
set keepout [dict get $settings keepout]
set reach [dict get $settings reach]
if {$channel <= 2 * $halo} {
  fail "$arrangement_file: a channel of [fmt $channel] um leaves no room between halos of [fmt $halo] um"
}

# Partition geometry
proc read_geometry {master} {
  set path [file join $::geometry_dir $master.geom]
  if {![file readable $path]} { fail "no geometry for $master ($path)" }
  set geometry [dict create memories {} clock {}]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      dbu {
        if {[lindex $words 1] != $::dbu} { fail "$path: $::dbu units per um expected" }
      }
      size { dict set geometry size [lrange $words 1 2] }
      memory { dict lappend geometry memories [lrange $words 2 5] }
      clock { dict set geometry clock [lrange $words 2 3] }
      master {}
      default { fail "$path: unreadable line '$line'" }
    }
  }
  close $handle
  if {![dict exists $geometry size]} { fail "$path: no size" }
  if {[dict get $geometry clock] eq ""} { fail "$path: no clock entry pin" }
  return $geometry
}

set geometry {}
foreach place $places {
  set master [lindex $place 1]
  if {![dict exists $geometry $master]} { dict set geometry $master [read_geometry $master] }
}

# The abstract is what the top reads, so its outline must be the partition's.
foreach lef $lef_files {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  foreach {- master width height} [regexp -all -inline {MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text] {
    if {![dict exists $geometry $master]} continue
    if {[list [um $width] [um $height]] ne [dict get $geometry $master size]} {
      fail "$lef: $master is $width x $height um, its database [join [lmap v [dict get $geometry $master size] {fmt $v}] { x }] um"
    }
  }
}

# Columns and rows
set widths {}
set heights {}
foreach place $places {
  lassign $place instance master column row
  lassign [dict get $geometry $master size] width height
  if {![dict exists $widths $column] || [dict get $widths $column] < $width} { dict set widths $column $width }
  if {![dict exists $heights $row] || [dict get $heights $row] < $height} { dict set heights $row $height }
}
set columns [expr {[tcl::mathfunc::max {*}[dict keys $widths]] + 1}]
set rows [expr {[tcl::mathfunc::max {*}[dict keys $heights]] + 1}]
for {set column 0} {$column < $columns} {incr column} {
  if {![dict exists $widths $column]} { fail "$arrangement_file: column $column is empty" }
}
for {set row 0} {$row < $rows} {incr row} {
  if {![dict exists $heights $row]} { fail "$arrangement_file: row $row is empty" }
}

set core_width [expr {2 * $margin + ($columns - 1) * $channel}]
dict for {column width} $widths { incr core_width $width }
set core_height [expr {2 * $margin + ($rows - 1) * $channel}]
dict for {row height} $heights { incr core_height $height }
set core_width [snap_up $core_width $core_step_x]
set core_height [snap_up $core_height $core_step_y]
set core [list $core_offset $core_offset [expr {$core_offset + $core_width}] [expr {$core_offset + $core_height}]]
set die [list 0 0 [expr {2 * $core_offset + $core_width}] [expr {2 * $core_offset + $core_height}]]

# Origins: each partition is centred in its grid cell, then moved down and
# left onto the track phase.
proc cell_start {sizes index start} {
  set position $start
  for {set i 0} {$i < $index} {incr i} { incr position [expr {[dict get $sizes $i] + $::channel}] }
  return $position
}

proc transform {rect place_info} {
  lassign $place_info x y width height orient
  lassign $rect x0 y0 x1 y1
  if {$orient in {FN S}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
  if {$orient in {FS S}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

set placed {}
foreach place $places {
  lassign $place instance master column row orient
  lassign [dict get $geometry $master size] width height
  set left [cell_start $widths $column [expr {[lindex $core 0] + $margin}]]
  set bottom [cell_start $heights $row [expr {[lindex $core 1] + $margin}]]
  set x [expr {$left + ([dict get $widths $column] - $width) / 2}]
  set y [expr {$bottom + ([dict get $heights $row] - $height) / 2}]
  if {$orient in {FN S}} {
    set phase [expr {((2 * $track_offset - $width) % $track_pitch + $track_pitch) % $track_pitch}]
  } else {
    set phase 0
  }
  set x [snap_down $x $track_pitch $phase]
  set y [snap_down $y $row_height]
  lappend placed [list $instance $master $x $y $width $height $orient]
}

# Partitions never abut: halos must stay apart.
foreach a $placed {
  foreach b $placed {
    if {[string compare [lindex $a 0] [lindex $b 0]] >= 0} continue
    lassign [lrange $a 2 5] ax ay aw ah
    lassign [lrange $b 2 5] bx by bw bh
    set gap_x [expr {max($bx - ($ax + $aw), $ax - ($bx + $bw))}]
    set gap_y [expr {max($by - ($ay + $ah), $ay - ($by + $bh))}]
    if {max($gap_x, $gap_y) <= 2 * $halo} {
      fail "[lindex $a 0] and [lindex $b 0] are [fmt [expr {max($gap_x, $gap_y)}]] um apart, inside their halos"
    }
  }
}

# Keep-outs beside edge memories, and the side each entry faces
set keepouts {}
set entries {}
foreach item $placed {
  lassign $item instance master x y width height orient
  set info [list $x $y $width $height $orient]
  foreach memory [dict get $geometry $master memories] {
    lassign $memory mx0 my0 mx1 my1
    set distances [list W $mx0 E [expr {$width - $mx1}] S $my0 N [expr {$height - $my1}]]
    lassign [lsort -integer -stride 2 -index 1 $distances] side distance
    if {$distance >= $reach} continue
    # A side keep-out starts past the row halo and its end cap, because an
    # end cap under a placement blockage fails the placer's row check
    set clear [expr {$halo + 0.3}]
    set rect [dict get [list \
      W [list [expr {-$keepout}] $my0 [expr {-$clear}] $my1] \
      E [list [expr {$width + $clear}] $my0 [expr {$width + $keepout}] $my1] \
      S [list $mx0 [expr {-$keepout}] $mx1 0] \
      N [list $mx0 $height $mx1 [expr {$height + $keepout}]]] $side]
    lassign [transform $rect $info] kx0 ky0 kx1 ky1
    set kx0 [expr {max($kx0, [lindex $core 0])}]
    set ky0 [expr {max($ky0, [lindex $core 1])}]
    set kx1 [expr {min($kx1, [lindex $core 2])}]
    set ky1 [expr {min($ky1, [lindex $core 3])}]
    if {$kx1 > $kx0 && $ky1 > $ky0} { lappend keepouts [list $instance $kx0 $ky0 $kx1 $ky1] }
  }
  lassign [dict get $geometry $master clock] cx cy
  set distances [list S $cy N [expr {$height - $cy}] W $cx E [expr {$width - $cx}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {$orient in {FN S}} { set side [string map {W E E W} $side] }
  if {$orient in {FS S}} { set side [string map {N S S N} $side] }
  lassign [transform [list $cx $cy $cx $cy] $info] px py
  lappend entries [list $instance $px $py $side]
}

# Outputs
file mkdir $out_dir
set handle [open [file join $out_dir floorplan.mk] w]
puts $handle "# Generated by flow/top/arrange.tcl from [file tail $arrangement_file]"
puts $handle "export DIE_AREA = [join [lmap v $die {fmt $v}]]"
puts $handle "export CORE_AREA = [join [lmap v $core {fmt $v}]]"
puts $handle "export MACRO_PLACE_HALO = [fmt $halo] [fmt $halo]"
close $handle

set orient_names {N R0 FN MY FS MX S R180}
set handle [open [file join $out_dir placement.tcl] w]
puts $handle "# Generated by flow/top/arrange.tcl from [file tail $arrangement_file]"
puts $handle "set arrangement_halo [fmt $halo]"
puts $handle "set arrangement_partitions {"
foreach item $placed {
  lassign $item instance master x y - - orient
  puts $handle "  {$instance $master [fmt $x] [fmt $y] [dict get $orient_names $orient]}"
}
puts $handle "}"
puts $handle "set arrangement_keepouts {"
foreach item $keepouts {
  lassign $item instance x0 y0 x1 y1
  puts $handle "  {$instance [fmt $x0] [fmt $y0] [fmt $x1] [fmt $y1]}"
}
puts $handle "}"
close $handle

set handle [open [file join $out_dir arrangement.rpt] w]
puts $handle "arrangement [file rootname [file tail $arrangement_file]]"
puts $handle "die [join [lmap v $die {fmt $v}]]"
puts $handle "core [join [lmap v $core {fmt $v}]]"
puts $handle [format "%-18s %-9s %10s %10s %-3s %10s %10s %s" instance master x y or entry_x entry_y side]
foreach item $placed entry $entries {
  lassign $item instance master x y - - orient
  lassign $entry - px py side
  puts $handle [format "%-18s %-9s %10s %10s %-3s %10s %10s %s" $instance $master [fmt $x] [fmt $y] $orient \
    [fmt $px] [fmt $py] $side]
}
puts $handle "keepouts [llength $keepouts]"
close $handle
