# Routing of the top
#
# At global depth (TOP_DEPTH global, the reduced chip of CI) detailed routing
# is left out.

source $::env(TOP_ROOT)/flow/top/load.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set depth [expr {[info exists ::env(TOP_DEPTH)] ? $::env(TOP_DEPTH) : "detailed"}]

# Wires that a tree step left are routed again, because post-tree repair
# legalises cells under them (the trunk's replay routes; the stock tree has none)
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Global routing
pin_access
global_route -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt -verbose
write_db $::env(TOP_GRT)

# Detailed routing
if {$depth eq "detailed"} {
  detailed_route -output_drc $::env(TOP_REPORTS)/route_drc.rpt -verbose 1
  puts "route: [drt::detailed_route_num_drvs] violations left"
  if {![design_is_routed]} {
    error "top has unrouted nets"
  }
} elseif {$depth ne "global"} {
  error "unknown routing depth $depth"
}

# Fill after routing, as the stock flow does
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(TOP_OUT)
