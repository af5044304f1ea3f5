# Netlist and parasitics of the routed top
#
# The kit has one extraction rule set, so both corners get the same RC and
# differ only in their Liberty. At global depth the parasitics are estimated
# on the global routes instead, again the same at both corners.

source $::env(TOP_ROOT)/flow/top/load.tcl
set depth [expr {[info exists ::env(TOP_DEPTH)] ? $::env(TOP_DEPTH) : "detailed"}]

# Fill and taps have no timing view, so the netlist leaves them out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical && [get_lib_cells -quiet */$master] eq ""} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(TOP_NETLIST)

# Extraction, or an estimate on the global routes
if {$depth eq "detailed"} {
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner $::env(TOP_SPEF_CORNERS) {
    set spef $::env(TOP_SPEF_PREFIX)$corner.spef
    file delete $spef
    write_spef $spef
    if {![file exists $spef] || [file size $spef] == 0} {
      error "no parasitics written to $spef"
    }
  }
} elseif {$depth eq "global"} {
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
} else {
  error "unknown routing depth $depth"
}
