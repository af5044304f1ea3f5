# strmerge: stream merge on the core clock, two queue buffers
# The clock tree and registers are RVT. The merge's CRC and queue pointers
# need the faster Vts for their logic to meet the core period.
PART_VT = RVT LVT SLVT
PART_CLOCK_RATIO = 1
PART_MARGIN = 1.08

ifeq ($(PART_SIZE),reduced)
export VERILOG_TOP_PARAMS = REDUCED 1
PART_WIDTH = 40.0
PART_HEIGHT = 40.0
else
PART_WIDTH = 62.0
PART_HEIGHT = 56.0
endif
