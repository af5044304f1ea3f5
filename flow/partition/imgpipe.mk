# imgpipe: image pipeline tile on the core clock, four line buffers
PART_VT = RVT
PART_CLOCK_RATIO = 1
PART_MARGIN = 1.08

ifeq ($(PART_SIZE),reduced)
export VERILOG_TOP_PARAMS = REDUCED 1
PART_WIDTH = 30.0
PART_HEIGHT = 30.0
else
PART_WIDTH = 58.0
PART_HEIGHT = 94.0
endif
