# ORFS configuration of one test chip partition on ASAP7
PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_SIZE ?= full
PART_MASTER_FILE ?= $(PART_ROOT)/flow/partition/$(MASTER).mk
include $(PART_MASTER_FILE)

export PLATFORM = asap7
export DESIGN_NAME = $(MASTER)
export DESIGN_NICKNAME = $(MASTER)

# Synthesis
PART_RTL ?= $(PART_ROOT)/testchip/rtl
export VERILOG_FILES ?= $(addprefix $(PART_RTL)/,chip_fifo.sv flop_ram.sv cfg_port.sv $(MASTER).sv) \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.sv
export SDC_FILE ?= $(PART_ROOT)/testchip/sdc/$(MASTER).sdc
export PART_SDC := $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
PART_CORE_PERIOD := $(shell sed -n 's/^set core_period *//p' $(SDC_FILE))
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo "$(PART_CORE_PERIOD) * $(or $(PART_CLOCK_RATIO),1)" | bc)

# Adders are left to ABC, whose area script maps for delay. With the kit's
# full and half adder cells imgpipe placed about 390 ps slower.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ASAP7_USE_VT = $(PART_VT)

# Line buffers have one typical view, used at both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export DIE_AREA = 0 0 $(PART_WIDTH) $(PART_HEIGHT)
export CORE_AREA = $(PART_MARGIN) $(PART_MARGIN) $(shell echo "$(PART_WIDTH) - $(PART_MARGIN)" | bc) $(shell echo "$(PART_HEIGHT) - $(PART_MARGIN)" | bc)
export MACRO_PLACEMENT_TCL = $(PART_ROOT)/flow/partition/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export IO_CONSTRAINTS = $(PART_ROOT)/flow/partition/pins.tcl

# Data pins keep to the south and north edges, because the line buffers
# take the west and east ones.
export PLACE_PINS_ARGS = -exclude left:* -exclude right:*
export PDN_TCL = $(PART_ROOT)/flow/partition/pdn.tcl

# Partitions route up to M5, so the top keeps M6 and above for its grid.
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export LAYER_PARASITICS_FILE = $(PART_ROOT)/flow/partition/rc.tcl

# Placement
export PLACE_DENSITY ?= 0.70

# Clock tree
PART_VT_TAG = $(patsubst %VT,%,$(firstword $(PART_VT)))
export CTS_BUF_LIST = BUFx4_ASAP7_75t_$(PART_VT_TAG) BUFx8_ASAP7_75t_$(PART_VT_TAG) BUFx12f_ASAP7_75t_$(PART_VT_TAG)
# Hold is repaired to 15 ps because routing took up to 6 ps of a 10 ps margin
# at the fast corner, and a partition timed flat in the chip reads a few ps
# worse than alone.
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PART_ROOT)/flow/partition/post_cts.tcl

# Reports
export SKIP_REPORT_METRICS = 1
