# Netlist and parasitics of the top at global depth
#
# The parasitics are estimated on the global routes, with the same layer RC
# at both corners, so both corners get the same file.

source $::env(TOP_ROOT)/flow/top/load.tcl

# Fill and taps have no timing view, so the netlist leaves them out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical && [get_lib_cells -quiet */$master] eq ""} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(TOP_NETLIST)

if {![grt::have_routes]} {
  error "no global routes in $::env(TOP_IN)"
}
set estimate $::env(TOP_SPEF_PREFIX)global.spef
file delete $estimate
foreach corner $::env(TOP_CORNERS) {
  file delete $::env(TOP_SPEF_PREFIX)global_$corner.spef
}
estimate_parasitics -global_routing -spef_file $estimate

# One corner loaded writes the named file, several write one per corner.
set corner [lindex $::env(TOP_CORNERS) 0]
if {![file exists $estimate]} {
  set estimate $::env(TOP_SPEF_PREFIX)global_$corner.spef
}
if {![file exists $estimate] || [file size $estimate] == 0} {
  error "no parasitics estimated for corner $corner"
}
foreach corner $::env(TOP_SPEF_CORNERS) {
  set spef $::env(TOP_SPEF_PREFIX)$corner.spef
  file delete $spef
  file copy $estimate $spef
}
file delete $estimate
