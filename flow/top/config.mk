# ORFS configuration of the imgchip top, synthesis to placement
#
# mk/top.mk passes TOP_ROOT, TOP_LAYOUT (the arrangement's generated files), TOP_SDC_FUNC,
# TOP_PARAMS, PART_LEFS, PART_SLOW_LIBS and PART_FAST_LIBS.

export PLATFORM = asap7
export DESIGN_NAME = imgchip
export DESIGN_NICKNAME = imgchip

# Synthesis. The masters are black boxes from their timing views, so only
# the top's own source is read.
export VERILOG_FILES = $(TOP_ROOT)/testchip/rtl/imgchip.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = $(TOP_PARAMS)
export SDC_FILE = $(TOP_SDC_FUNC)
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Partitions are black boxes, their abstracts and timing views come from
# the partition flow.
export ADDITIONAL_LEFS = $(PART_LEFS)
export ADDITIONAL_LIBS = $(PART_SLOW_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIBS)

# Floorplan
include $(TOP_LAYOUT)/floorplan.mk
export ARRANGEMENT_PLACEMENT = $(TOP_LAYOUT)/placement.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/top/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_ROOT)/flow/top/pdn.tcl

# Partitions route up to M5 and take their supply from M6 straps, so the
# top routes signals up to M7.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement. Wires are estimated as in the top's own stages.
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/top/rc.tcl
export PLACE_DENSITY = 0.50
export HOLD_SLACK_MARGIN = 10

# Reports
export SKIP_REPORT_METRICS = 1
