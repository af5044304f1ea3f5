# Trunk plan: export the placed top and run the planner

source $::env(TOP_ROOT)/flow/top/load.tcl
source $::env(TOP_ROOT)/tcl/kcts/kcts.tcl
source $::env(TOP_ROOT)/flow/top/trunk_rc.tcl

# Each master was characterised with its own netlist, SPEF and Liberty set,
# which the partition flow lists beside every latency table
set sources {}
foreach table $::env(TOP_LATENCY) {
  regexp {/([^/]+)/views/([^/]+)_([a-z]+)\.json$} $table -> master - corner
  set results [file join [file dirname [file dirname $table]] results asap7 $master base]
  set handle [open [file rootname $table].liberty]
  set libraries [split [string trim [read $handle]] \n]
  close $handle
  dict set sources $master $corner [list $results/6_final.v $results/6_final.spef {*}$libraries]
}

kcts::export -out $::env(TOP_WORK)/problem.json \
  -latency $::env(TOP_LATENCY) \
  -modes [list func $::env(TOP_SDC_FUNC) test $::env(TOP_SDC_TEST)] \
  -views [list slow $::env(TOP_SLOW_VIEWS) fast $::env(TOP_FAST_VIEWS)] \
  -liberty [list slow $::env(TOP_KIT_SLOW_LIBS) fast $::env(TOP_KIT_FAST_LIBS)] \
  -sources $sources \
  -trunk_rc $::top_trunk_rc \
  -settings $::env(TOP_SETTINGS)

kcts::plan -problem $::env(TOP_WORK)/problem.json -out $::env(TOP_WORK)/changes.json \
  -previous $::env(TOP_PREVIOUS) -threads $::env(TOP_THREADS)
