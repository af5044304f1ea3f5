# Global routing of the top, without detailed routing (TOP_DEPTH global)

source $::env(TOP_ROOT)/flow/top/load.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

# Wires that a tree step left are routed again, because post-tree repair
# legalises cells under them (the trunk's replay routes; the stock tree has none)
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

pin_access
global_route -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt -verbose
write_db $::env(TOP_GRT)

# Fill after routing, as the detailed flow does
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(TOP_OUT)
