# Session setup for the top's own stages
#
# TOP_CORNERS names the corners to load, TOP_SDC the mode's constraints and
# TOP_IN the database; each corner's Liberty list is in CORNER_LIB_FILES.

define_corners {*}$::env(TOP_CORNERS)
foreach corner $::env(TOP_CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_IN)

source $::env(TOP_ROOT)/flow/top/rc.tcl

# The comparison baseline estimates with the platform's own clock wires,
# as the stock flow does.
if {[info exists ::env(TOP_CLOCK_WIRES)] && $::env(TOP_CLOCK_WIRES) eq "platform"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Port budgets count from the mean clock arrival once a tree exists.
if {[info exists ::env(TOP_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
