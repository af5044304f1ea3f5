# SPEF from the global routes, for a master hardened at global depth

# Both corners share the layer RC, as they share the extraction rules in
# the detailed flow, so one corner's file stands for both.
if {![grt::have_routes]} {
  error "no global routes in the final database"
}
set prefix $::env(RESULTS_DIR)/6_global
foreach corner $::env(CORNERS) {
  file delete ${prefix}_$corner.spef
}
estimate_parasitics -global_routing -spef_file $prefix.spef
foreach corner $::env(CORNERS) {
  if {![file exists ${prefix}_$corner.spef] || [file size ${prefix}_$corner.spef] == 0} {
    error "no parasitics written for corner $corner"
  }
}
set first ${prefix}_[lindex $::env(CORNERS) 0].spef
foreach corner $::env(CORNERS) {
  if {[exec sha256sum < $first] ne [exec sha256sum < ${prefix}_$corner.spef]} {
    error "the global-route SPEF of corner $corner differs from that of [lindex $::env(CORNERS) 0]"
  }
}
file copy -force $first $::env(RESULTS_DIR)/6_final.spef
