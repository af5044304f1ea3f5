# entcoder: entropy coder on the divided clock, two code tables
PART_VT = LVT
PART_CLOCK_RATIO = 2
PART_MARGIN = 1.08

ifeq ($(PART_SIZE),reduced)
export VERILOG_TOP_PARAMS = REDUCED 1
PART_WIDTH = 30.0
PART_HEIGHT = 30.0
else
PART_WIDTH = 66.0
PART_HEIGHT = 56.0
endif
