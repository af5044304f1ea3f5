# Baseline tree: the stock builder with its own repair

source $::env(TOP_ROOT)/flow/top/load.tcl
set_dont_use $::env(DONT_USE_CELLS)

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

report_clock_skew
report_clock_latency
write_db $::env(TOP_OUT)
