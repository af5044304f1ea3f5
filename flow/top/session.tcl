# A session on one database with the mode and corners of TOP_SDC and
# TOP_CORNERS, then the script TOP_SCRIPT

source $::env(TOP_ROOT)/flow/top/load.tcl
source $::env(TOP_SCRIPT)
