# Global routing of the top, without detailed routing (TOP_DEPTH global)

source $::env(TOP_ROOT)/flow/top/load.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

pin_access
global_route -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt -verbose
write_db $::env(TOP_GRT)

# Fill after routing, as the detailed flow does
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(TOP_OUT)
