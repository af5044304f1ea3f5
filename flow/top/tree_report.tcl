# Latency of the built tree at one corner, with and without the partitions'
# internal latency from their timing views

source $::env(TOP_ROOT)/flow/top/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_latency -include_internal_latency
