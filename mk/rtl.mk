# Test chip RTL: lint, simulation against the reference model, cell counts

RTL_DIR = $(ROOT)/testchip/rtl
RTL_TB_DIR = $(ROOT)/testchip/tb
RTL_BUILD = $(BUILD)/rtl
RTL_COMMON = $(RTL_DIR)/chip_fifo.sv $(RTL_DIR)/flop_ram.sv $(RTL_DIR)/cfg_port.sv
RTL_MASTERS = imgpipe entcoder strmerge
RTL_SOURCES = $(RTL_COMMON) $(foreach m,$(RTL_MASTERS),$(RTL_DIR)/$(m).sv) $(RTL_DIR)/imgchip.sv
RTL_MODELS = $(RTL_TB_DIR)/fakeram7_256x32.sv $(RTL_TB_DIR)/kit_cells.sv
RTL_PLATFORM = $(FLOW_HOME)/platforms/asap7
RTL_LINT = verilator --lint-only -Wall $(RTL_DIR)/lint.vlt $(RTL_SOURCES) $(RTL_MODELS)
RTL_SLANG = yosys -q -p

# A netlist drop replaces a master's source with the one in testchip/rtl/drop
RTL_DROP_DIR = $(RTL_DIR)/drop
RTL_DROP_MASTERS = $(basename $(notdir $(wildcard $(RTL_DROP_DIR)/*.sv)))
rtl_drop = $(foreach f,$(1),$(or $(wildcard $(RTL_DROP_DIR)/$(notdir $(f))),$(f)))
RTL_DROP_SOURCES = $(call rtl_drop,$(RTL_SOURCES))

.PHONY: rtl-lint rtl-sim rtl-count

# Lint every master in both configurations and the top in every arrangement,
# then read each through read_slang as the synthesis flows do, and the same
# for every dropped master
rtl-lint:
	@set -e; \
	for m in $(RTL_MASTERS); do for r in 0 1; do \
	  echo "lint $$m REDUCED=$$r"; $(RTL_LINT) --top-module $$m -GREDUCED=$$r; done; done; \
	for p in "-GNPIPE=4 -GNCODER=4" "-GNPIPE=6 -GNCODER=3" "-GNPIPE=2 -GNCODER=1 -GREDUCED=1"; do \
	  echo "lint imgchip $$p"; $(RTL_LINT) --top-module imgchip $$p; done; \
	for m in $(RTL_MASTERS); do for r in 0 1; do \
	  echo "read_slang $$m REDUCED=$$r"; \
	  $(RTL_SLANG) "read_slang -D SYNTHESIS --keep-hierarchy --top $$m -G REDUCED=$$r \
	    --blackboxed-module fakeram7_256x32 $(RTL_COMMON) $(RTL_DIR)/$$m.sv \
	    $(RTL_PLATFORM)/verilog/fakeram7_256x32.sv; hierarchy -check -top $$m"; done; done; \
	echo "read_slang imgchip, masters as black boxes"; \
	$(RTL_SLANG) "read_slang -D SYNTHESIS --keep-hierarchy --top imgchip -G NPIPE=6 -G NCODER=3 \
	  --blackboxed-module imgpipe --blackboxed-module entcoder --blackboxed-module strmerge \
	  --blackboxed-module fakeram7_256x32 $(RTL_SOURCES) $(RTL_TB_DIR)/kit_cells.sv \
	  $(RTL_PLATFORM)/verilog/fakeram7_256x32.sv; hierarchy -check -top imgchip"; \
	for m in $(RTL_DROP_MASTERS); do \
	  echo "lint $$m drop"; verilator --lint-only -Wall $(RTL_DIR)/lint.vlt $(RTL_DROP_SOURCES) $(RTL_MODELS) --top-module $$m; \
	  echo "read_slang $$m drop"; \
	  $(RTL_SLANG) "read_slang -D SYNTHESIS --keep-hierarchy --top $$m \
	    --blackboxed-module fakeram7_256x32 $(RTL_COMMON) $(RTL_DROP_DIR)/$$m.sv $(RTL_TB_DIR)/kit_cells.sv \
	    $(RTL_PLATFORM)/verilog/fakeram7_256x32.sv; hierarchy -check -top $$m"; done

# Cell counts after the ORFS synthesis step, one work area per master and
# configuration. The coder is counted with LVT cells as it is hardened.
RTL_COUNT = $(RTL_BUILD)/count
RTL_COUNT_RUNS = $(foreach m,$(RTL_MASTERS),$(m)-full $(m)-reduced)
rtl_vt = $(if $(filter entcoder,$(1)),LVT,RVT)

$(RTL_COUNT)/clock.sdc:
	@mkdir -p $(@D)
	echo 'create_clock -name clk -period 400 [get_ports clk]' > $@

$(RTL_COUNT)/%/config.mk: $(RTL_SOURCES) $(RTL_COUNT)/clock.sdc
	@mkdir -p $(@D)
	@m=$(firstword $(subst -, ,$*)); size=$(lastword $(subst -, ,$*)); \
	{ echo "export DESIGN_NAME = $$m"; \
	  echo "export DESIGN_NICKNAME = $$m"; \
	  echo "export PLATFORM = asap7"; \
	  echo "export VERILOG_FILES = $(RTL_COMMON) $(RTL_DIR)/$$m.sv"; \
	  echo "export SDC_FILE = $(RTL_COUNT)/clock.sdc"; \
	  echo "export SYNTH_HDL_FRONTEND = slang"; \
	  echo "export ADDITIONAL_LEFS = $(RTL_PLATFORM)/lef/fakeram7_256x32.lef"; \
	  echo "export ADDITIONAL_LIBS = $(RTL_PLATFORM)/lib/NLDM/fakeram7_256x32.lib"; \
	  echo "export ASAP7_USE_VT = $(call rtl_vt,$(firstword $(subst -, ,$*)))"; \
	  echo "export CORNER = WC"; \
	  echo "export SYNTH_HIERARCHICAL = 0"; \
	  echo "export ABC_AREA = 1"; \
	  echo "export ADDER_MAP_FILE ="; \
	  echo "export VERILOG_TOP_PARAMS = REDUCED $$([ $$size = reduced ] && echo 1 || echo 0)"; \
	} > $@

$(RTL_COUNT)/%/count.txt: $(RTL_COUNT)/%/config.mk
	cd $(@D) && rm -rf results reports logs objects && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(@D)/config.mk synth > synth.log 2>&1
	@cells=$$(awk '/cells$$/ { n = $$1 } END { print n }' $(@D)/reports/asap7/$(firstword $(subst -, ,$*))/base/synth_stat.txt); \
	test -n "$$cells" || { echo "no cell count in $(@D)/reports"; exit 1; }; \
	echo "$* $$cells" > $@; cat $@

.SECONDARY: $(foreach r,$(RTL_COUNT_RUNS),$(RTL_COUNT)/$(r)/config.mk)

rtl-count: $(foreach r,$(RTL_COUNT_RUNS),$(RTL_COUNT)/$(r)/count.txt)
	@cat $^ | column -t

# Simulation: the testbench is built once per arrangement (NPIPE NCODER REDUCED)
# and must pass, and a2-drop is a2 with the dropped masters. Three runs with a
# planted bad input must then fail: r1 with one bad reference value, a1 with
# one coder mode written inside a frame, and a2 with every single reset taken
# on an idle stream.
RTL_SIM = $(RTL_BUILD)/sim
RTL_SIM_RUNS = a1 a2 a2-drop r1
RTL_SIM_a1 = 4 4 0
RTL_SIM_a2 = 6 3 0
RTL_SIM_a2-drop = 6 3 0
RTL_SIM_r1 = 2 1 1
RTL_SIM_SOURCES = $(RTL_SOURCES) $(RTL_MODELS) $(RTL_TB_DIR)/tb_imgchip.sv
rtl_sim_sources = $(if $(filter %-drop,$(1)),$(call rtl_drop,$(RTL_SIM_SOURCES)),$(RTL_SIM_SOURCES))
RTL_SIM_CPP = $(RTL_TB_DIR)/tb_main.cpp $(RTL_TB_DIR)/imgchip_model.cpp
RTL_SIM_SEED ?= 1

$(RTL_SIM)/%/Vtb_imgchip: $(RTL_SIM_SOURCES) $(RTL_DROP_SOURCES) $(RTL_SIM_CPP) $(RTL_TB_DIR)/imgchip_model.h
	@mkdir -p $(@D)
	@set -- $(RTL_SIM_$*); \
	verilator --cc --exe --build -j 3 -O2 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(@D)/obj --top-module tb_imgchip -GNPIPE=$$1 -GNCODER=$$2 -GREDUCED=$$3 \
	  -CFLAGS "-O1 -std=c++17 -DTB_NPIPE=$$1 -DTB_NCODER=$$2 -DTB_REDUCED=$$3 -I$(RTL_TB_DIR)" \
	  $(call rtl_sim_sources,$*) $(RTL_SIM_CPP) -o $@ > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The reference model against a case worked by hand, and against a copy with
# one expected word changed, which must fail
RTL_MODEL_CASE = $(ROOT)/tests/cases/testchip/halo_frame.txt

$(RTL_SIM)/model_check: $(RTL_TB_DIR)/model_check.cpp $(RTL_TB_DIR)/imgchip_model.cpp $(RTL_TB_DIR)/imgchip_model.h
	@mkdir -p $(@D)
	g++ -std=c++17 -O1 -Wall -I$(RTL_TB_DIR) $(RTL_TB_DIR)/model_check.cpp $(RTL_TB_DIR)/imgchip_model.cpp -o $@

rtl-sim: $(RTL_SIM)/model_check $(foreach r,$(RTL_SIM_RUNS),$(RTL_SIM)/$(r)/Vtb_imgchip)
	@$(RTL_SIM)/model_check $(RTL_MODEL_CASE)
	@sed '0,/^expect 0 0x8e2a0000/s//expect 0 0x8e2a0001/' $(RTL_MODEL_CASE) > $(RTL_SIM)/halo_frame_bad.txt; \
	if $(RTL_SIM)/model_check $(RTL_SIM)/halo_frame_bad.txt > $(RTL_SIM)/model_bad.log; then \
	  echo "the changed expected word was not caught"; exit 1; fi; \
	grep -m1 'ERROR lane .*, expected' $(RTL_SIM)/model_bad.log || { \
	  echo "the changed expected word failed without a mismatch"; exit 1; }; echo "changed expected word caught"
	@set -e -o pipefail; for r in $(RTL_SIM_RUNS); do \
	  echo "sim $$r"; $(RTL_SIM)/$$r/Vtb_imgchip +seed=$(RTL_SIM_SEED) | tee $(RTL_SIM)/$$r/sim.log | tail -3; done
	@echo "sim r1 with a planted bad reference value, must fail"; \
	if $(RTL_SIM)/r1/Vtb_imgchip +seed=$(RTL_SIM_SEED) +plant > $(RTL_SIM)/r1/plant.log; then \
	  echo "the planted mismatch was not caught"; exit 1; fi; \
	grep -m1 'ERROR.*: got .*, expected' $(RTL_SIM)/r1/plant.log || { \
	  echo "r1 +plant failed without a word mismatch"; exit 1; }; echo "planted mismatch caught"
	@echo "sim a1 with one coder mode written inside a frame, must fail"; \
	if $(RTL_SIM)/a1/Vtb_imgchip +seed=$(RTL_SIM_SEED) +mode_in_frame > $(RTL_SIM)/a1/mode.log; then \
	  echo "the mode write inside a frame was not caught"; exit 1; fi; \
	grep -m1 'ERROR.*mode write reached .* inside a frame' $(RTL_SIM)/a1/mode.log || { \
	  echo "a1 +mode_in_frame failed without flagging the mode write"; exit 1; }; echo "mode write inside a frame caught"
	@echo "sim a2 with every single reset on an idle stream, must fail"; \
	if $(RTL_SIM)/a2/Vtb_imgchip +seed=$(RTL_SIM_SEED) +idle_resets > $(RTL_SIM)/a2/idle.log; then \
	  echo "the idle resets were not caught"; exit 1; fi; \
	grep -m1 'ERROR.*missed words or a reset in flight' $(RTL_SIM)/a2/idle.log || { \
	  echo "a2 +idle_resets failed without flagging a coder input"; exit 1; }; echo "idle resets caught"
