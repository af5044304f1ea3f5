# Netlist and parasitics of the routed top
#
# The kit has one extraction rule set, so both corners get the same RC and
# differ only in their Liberty.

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
