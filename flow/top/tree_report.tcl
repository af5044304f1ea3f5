# Latency of the built tree, with and without the partitions' internal
# latency from their timing views; run through make top-session

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_latency -include_internal_latency
