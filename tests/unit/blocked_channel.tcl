# Repeaters where a channel is blocked to cells over most of its length
source [file join [file dirname [info script]] lib problem.tcl]
source [file join [file dirname [info script]] lib checks.tcl]
check::begin blocked_channel

# Two entries need a launch each and a few pads, and the stretch a few repeaters. The planner once piled
# 130 repeaters on the two sides of such a stretch, so 16 new cells in all is ample.
set cell_limit 16

# Entry reasons of a change list. hold_margin and derate_hold are given to pin pairs only.
set entry_reasons {corner_conflict mode_conflict channel_capacity slew_floor scheduled_offset legalisation_shift}

# Arrivals are written to 1 fs, hence the allowance on the flag band
set resolution 0.001

# Tiles a and b face each other across a 200 um channel with the root beside a. A keep-out over the
# whole die height closes the channel to cells from X0 to X1 um, which the trunk to b must cross.
proc plan_case {label x0 x1} {
  problem::new 400 90
  foreach corner {slow fast} {
    problem::master tile $corner -sinks {190 195 200} -ports {{d_out output 200 200} {d_in input 200 200}}
  }
  problem::partition a tile {10 10 100 80} N E 0.5
  problem::partition b tile {300 10 390 80} FN W 0.5
  problem::root 106 84
  problem::obstacle placement [list $x0 0 $x1 90] "channel keep-out"
  problem::pair * * a/d_out b/d_in 200 50
  problem::pair * * b/d_out a/d_in 200 50
  set problem [problem::write [check::path $label.json]]

  set result [check::plan_and_load $problem]
  set changes [check::path $label.changes.json]
  file rename -force [check::path changes.json] $changes
  set stdout [check::path $label.stdout]
  file rename -force [check::path planner.stdout] $stdout
  return [list $problem $changes $stdout]
}

# Lines of the summary's notes section, or an error text when there is none
proc notes {stdout} {
  set lines [split $stdout \n]
  set start [lsearch -exact $lines notes]
  if {$start < 0} { return [list 0 "the printed summary has no notes section"] }
  set notes {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {![regexp {^\s+\S} $line]} { break }
    lappend notes [string trim $line]
  }
  return [list 1 $notes]
}

# Load pins of every change-list net
proc load_pins {changes} {
  set pins {}
  foreach net [dict get $changes nets] { lappend pins {*}[dict get $net loads] }
  return $pins
}

# Largest planned error of PIN in MODE and CORNER over both edges, and the errors by edge
proc entry_errors {changes} {
  set errors {}
  foreach entry [dict get $changes predicted] {
    dict set errors [dict get $entry pin] [dict get $entry mode] [dict get $entry corner] [dict get $entry edge] \
      [expr {[dict get $entry arrival_ps] - [dict get $entry target_ps]}]
  }
  return $errors
}

# Results of every check on one change list and printed summary, as a list of {passed message}
proc blocked_results {changes stdout x0 x1} {
  global cell_limit entry_reasons resolution
  set problem [model::problem]
  set results {}
  foreach key {cells nets predicted flagged summary} {
    if {![dict exists $changes $key]} { return [list [list 0 "change list has no $key section"]] }
  }

  # Count of new cells
  set count [llength [dict get $changes cells]]
  lappend results [list [expr {$count <= $cell_limit}] "$count new cells, at most $cell_limit"]

  # New cells clear of the keep-out
  set keepout [list [problem::dbu $x0] 0 [problem::dbu $x1] [problem::dbu 90]]
  set inside {}
  foreach cell [dict get $changes cells] {
    if {[model::library_cell [dict get $cell master]] eq {}} {
      lappend results [list 0 "cell [dict get $cell name] has master [dict get $cell master] outside the library"]
      continue
    }
    if {[model::overlap [model::cell_rect $cell] $keepout]} { lappend inside [dict get $cell name] }
  }
  lappend results [list [expr {$inside eq {}}] \
    "no new cell on the keep-out from $x0 to $x1 um ([expr {$inside eq {} ? "none" : [join $inside {, }]}])"]

  # Insertion within the cap
  foreach mode [model::modes] {
    foreach corner [model::corners] {
      set cap [dict get $problem settings insertion_cap_ps $mode $corner]
      if {![dict exists $changes summary insertion_ps $mode $corner]} {
        lappend results [list 0 "summary insertion_ps has no figure for $mode $corner"]
        continue
      }
      set insertion [dict get $changes summary insertion_ps $mode $corner]
      lappend results [list [expr {[string is double -strict $insertion] && $insertion <= $cap}] \
        "$mode $corner insertion $insertion ps within the cap of $cap ps"]
    }
  }

  # Note on the blocked wire
  set stretch [expr {$x1 - $x0}]
  lassign [notes $stdout] found notes
  if {!$found} {
    lappend results [list 0 $notes]
  } else {
    set pins [load_pins $changes]
    set named {}
    foreach note $notes {
      if {![string match "no free site splits the *" $note]} { continue }
      if {![regexp {^no free site splits the ([0-9.]+) um of wire to (.+)$} $note -> length pin]
          || ![string is double -strict $length]} {
        lappend results [list 0 "note \"$note\" does not read \"no free site splits the N um of wire to PIN\""]
        continue
      }
      if {$length >= $stretch && $length <= 1.1 * $stretch && $pin in $pins} { lappend named $note }
    }
    lappend results [list [expr {$named ne {}}] \
      [format "a note names a wire of %.1f to %.1f um to a change-list pin (%s)" $stretch [expr {1.1 * $stretch}] \
         [expr {$named eq {} ? "notes: [join $notes {; }]" : [join $named {; }]}]]]
  }

  # Reasons of entry flags
  set flags [dict create]
  foreach item [dict get $changes flagged] {
    if {[dict exists $item to]} { continue }
    set reason [dict get $item reason]
    lappend results [list [expr {$reason in $entry_reasons}] \
      "[dict get $item pin] [dict get $item mode] [dict get $item corner] is flagged with a known reason ($reason)"]
    dict lappend flags [list [dict get $item pin] [dict get $item mode] [dict get $item corner]] $reason
  }

  # Entries out of tolerance
  set band [expr {[dict get $problem settings tolerance_ps] - 1.5}]
  set window [dict get $problem settings entry_slew_ps]
  set errors [entry_errors $changes]
  set outside 0
  dict for {pin modes} $errors {
    dict for {mode corners} $modes {
      dict for {corner edges} $corners {
        set worst [tcl::mathfunc::max {*}[lmap error [dict values $edges] {expr {abs($error)}}]]
        if {$worst <= $band + $resolution} { continue }
        incr outside
        set key [list $pin $mode $corner]
        set label [format "%s %s %s %.3f ps off its target (band %.1f ps)" $pin $mode $corner $worst $band]
        if {![dict exists $flags $key]} {
          lappend results [list 0 "$label is not flagged"]
          continue
        }
        set reasons [dict get $flags $key]

        # Earlier causes than a blocked stretch
        set causes {}
        if {[llength [model::modes]] > 1} { lappend causes mode_conflict }
        dict for {edge error} $edges {
          foreach other [model::corners] {
            if {[dict exists $errors $pin $mode $other $edge] && $error * [dict get $errors $pin $mode $other $edge] < 0} {
              lappend causes corner_conflict
            }
          }
        }
        foreach item [dict get $changes predicted] {
          if {[dict get $item pin] eq $pin && [dict get $item mode] eq $mode && [dict get $item corner] eq "slow"} {
            set slew [dict get $item slew_ps]
            if {$slew < [lindex $window 0] || $slew > [lindex $window 1]} { lappend causes slew_floor }
          }
        }
        set allowed [concat channel_capacity $causes]
        set known [expr {[llength $reasons] > 0}]
        foreach reason $reasons { if {$reason ni $allowed} { set known 0 } }
        lappend results [list $known "$label is flagged [join $reasons {, }], one of [join [lsort -unique $allowed] {, }]"]
      }
    }
  }
  if {$outside == 0} { lappend results [list 1 "no entry is planned outside the flag band of $band ps"] }
  return $results
}

proc check_case {label x0 x1} {
  lassign [plan_case $label $x0 $x1] problem changes stdout
  foreach result [blocked_results [model::changes] [check::read_text $stdout] $x0 $x1] {
    check::that {*}$result
  }
  return [list $problem $changes $stdout]
}

# A broken copy must fail at least one check
proc expect_rejected {name description changes stdout x0 x1} {
  set failures [lsearch -all -inline -index 0 [blocked_results $changes $stdout $x0 $x1] 0]
  if {$failures ne {}} { puts "checker failed on $name as it must: [lindex $failures 0 1]" }
  check::that [expr {$failures ne {}}] "checker rejects the copy with $description ([llength $failures] failures)"
}

# Keep-out over 180 um of the channel
check_case narrow 110 290

# Keep-out over 190 um, with broken copies of its plan
lassign [check_case wide 105 295] problem changes stdout
set changes [model::changes]
set stdout [check::read_text $stdout]

# Repeaters piled beside the keep-out
set piled $changes
set width [expr {18 * $::problem::site_width}]
lassign [dict get [model::problem] geometry core] core_x0 core_y0
set column [expr {([problem::dbu 105] - $width - $core_x0) / $::problem::site_width}]
for {set index 0} {$index < 60} {incr index} {
  dict lappend piled cells [dict create name piled_$index master BUFx12f_ASAP7_75t_L \
    origin [list [expr {$core_x0 + $column * $::problem::site_width}] [expr {$core_y0 + $index * $::problem::row_height}]] \
    orient N]
}
expect_rejected piled "60 more repeaters beside the keep-out" $piled $stdout 105 295

# Cell moved onto the keep-out
set moved $changes
dict set moved cells [lmap cell [dict get $changes cells] {
  lassign [dict get $cell origin] x y
  dict set cell origin [list [expr {$x < [problem::dbu 200] ? $x + [problem::dbu 2] : $x - [problem::dbu 2]}] $y]
}]
expect_rejected moved "every cell 2 um into the keep-out" $moved $stdout 105 295

# Insertion above the cap
set late $changes
dict set late summary insertion_ps func slow [expr {[dict get [model::problem] settings insertion_cap_ps func slow] + 1}]
expect_rejected late "func slow insertion 1 ps above the cap" $late $stdout 105 295

# Summary without the note
set quiet [join [lsearch -all -inline -not [split $stdout \n] "*no free site splits*"] \n]
expect_rejected quiet "the wire notes removed" $changes $quiet 105 295

# Entry far off its target without a flag
set unflagged $changes
dict set unflagged flagged {}
dict set unflagged predicted [lmap entry [dict get $changes predicted] {
  if {[dict get $entry pin] eq "b/clk"} { dict set entry arrival_ps [expr {[dict get $entry arrival_ps] + 5}] }
  set entry
}]
expect_rejected unflagged "b/clk 5 ps late and no flag" $unflagged $stdout 105 295

# Flag with another reason
set renamed $changes
dict set renamed flagged [lmap item [dict get $changes flagged] {
  if {![dict exists $item to]} { dict set item reason scheduled_offset }
  set item
}]
if {[dict get $changes flagged] eq {}} {
  dict set renamed predicted [lmap entry [dict get $changes predicted] {
    if {[dict get $entry pin] eq "b/clk"} { dict set entry arrival_ps [expr {[dict get $entry arrival_ps] + 5}] }
    set entry
  }]
  foreach corner [model::corners] {
    dict lappend renamed flagged [dict create pin b/clk mode func corner $corner error_ps 5 reason scheduled_offset]
  }
}
expect_rejected renamed "entry flags reading scheduled_offset" $renamed $stdout 105 295
check::done
