# Trunk replay on a database fresh from placement

source $::env(TOP_ROOT)/flow/top/load.tcl
source $::env(TOP_ROOT)/tcl/kcts/kcts.tcl

kcts::replay -changes $::env(TOP_WORK)/changes.json -problem $::env(TOP_WORK)/problem.json \
  -out $::env(TOP_OUT) -report $::env(TOP_WORK)/latency.json \
  -modes [list func $::env(TOP_SDC_FUNC) test $::env(TOP_SDC_TEST)] \
  -liberty [list slow $::env(TOP_KIT_SLOW_LIBS) fast $::env(TOP_KIT_FAST_LIBS)]
