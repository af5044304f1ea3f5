# The judge stops with a message and writes no figures on bad input
source [file join [file dirname [info script]] lib.tcl]

proc expect_failure {name settings pattern} {
  global work
  puts $name
  lassign [judge $name $settings] code output
  check {$code != 0} "judge fails"
  check {[regexp -- $pattern $output]} "message matches '$pattern'"
  check {![file exists $work/$name.json]} "no figures file"
}

# Missing SPEF of one master
set settings [small_inputs func slow]
dict set settings JUDGE_MASTERS [list tile $case/tile.v $case/tile.spef coder $case/coder.v $work/coder.spef]
expect_failure missing_spef $settings {judge: error: missing or unreadable file .*/coder\.spef}

# SPEF of another master: most of the coder's nets are left without parasitics
set settings [small_inputs func slow]
dict set settings JUDGE_MASTERS [list tile $case/tile.v $case/tile.spef coder $case/coder.v $case/tile.spef]
expect_failure wrong_spef $settings {judge: error: \d+ drivers lack parasitics}

# A top netlist with a cell that is not in the kit does not link
set channel [open $case/chip.v]
set text [read $channel]
close $channel
set channel [open $work/chip_unlinked.v w]
puts -nonewline $channel [string map {{BUFx4_ASAP7_75t_R u_ckt1} {BUFx4_ASAP7_75t_Q u_ckt1}} $text]
close $channel
set settings [small_inputs func slow]
dict set settings JUDGE_TOP_NETLIST $work/chip_unlinked.v
expect_failure unlinked $settings {judge: error: chip does not link}

# A master listed without an instance in the top
set settings [small_inputs func slow]
dict set settings JUDGE_MASTERS [list tile $case/tile.v $case/tile.spef coder $case/coder.v $case/coder.spef \
                                   spare $case/tile.v $case/tile.spef]
expect_failure no_instance $settings {judge: error: partition master spare has no instance}

# Constraints without a clock leave every figure empty
set channel [open $work/unclocked.sdc w]
puts $channel "set_case_analysis 0 \[get_ports test_mode\]"
close $channel
set settings [small_inputs func slow]
dict set settings JUDGE_SDC $work/unclocked.sdc
expect_failure unclocked $settings {judge: error: no register clock pin has a clock}

# A report line of an unknown form
puts unparsed
lassign [run_sta $root/tests/judge/parse_reference.tcl [list JUDGE_ROOT $root] $work/unparsed.log] code output
check {$code == 0} "parser session runs"
check {[regexp {refused: unparsed line in a check report: u_tile0/ckbuf/Y\s+320.00\s+24.23\s+295.77\n} $output]} \
  "a slew line without its MET or VIOLATED mark is refused"
check {[regexp {accepted: 2 slew, 1 pulse} $output]} "well-formed lines are read"
finish
