# Trunk plan: export the placed top and run the planner

source $::env(TOP_ROOT)/flow/top/load.tcl
source $::env(TOP_ROOT)/tcl/kcts/kcts.tcl

kcts::export -out $::env(TOP_WORK)/problem.json \
  -latency $::env(TOP_LATENCY) \
  -modes [list func $::env(TOP_SDC_FUNC) test $::env(TOP_SDC_TEST)] \
  -views [list slow $::env(TOP_SLOW_VIEWS) fast $::env(TOP_FAST_VIEWS)] \
  -liberty [list slow $::env(TOP_KIT_SLOW_LIBS) fast $::env(TOP_KIT_FAST_LIBS)] \
  -settings $::env(TOP_SETTINGS)

kcts::plan -problem $::env(TOP_WORK)/problem.json -out $::env(TOP_WORK)/changes.json \
  -threads $::env(TOP_THREADS)
