# Judge: figures of the routed chip per flow, mode and corner, then the bars
#
# Each run is a fresh sta process with one corner loaded. The routed files
# are where the top and partition flows leave them; every JUDGE_ variable
# can be set on the command line for files kept elsewhere.

JUDGE_SCRIPTS = $(ROOT)/flow/judge
JUDGE_STA = sta -no_init -no_splash -exit -threads 1
JUDGE_JOBS ?= 2
JUDGE_TIMEOUT ?= 1800
JUDGE_FLOWS = baseline stockwires trunk fresh
JUDGE_MODES = func test
JUDGE_CORNERS = slow fast

JUDGE_DESIGN ?= imgchip
JUDGE_DIR ?= $(BUILD)/judge/$(TOP_NAME)
JUDGE_TOP_DIR ?= $(BUILD)/top/$(TOP_NAME)
JUDGE_PART_DIR ?= $(TOP_PART_DIR)
JUDGE_PART_MASTERS ?= $(TOP_MASTERS)
JUDGE_SDC_func ?= $(TOP_SDC_FUNC)
JUDGE_SDC_test ?= $(TOP_SDC_TEST)

# File of a flow ($(1)) at a corner ($(2)), or of a master ($(1))
JUDGE_TOP_NETLIST ?= $(JUDGE_TOP_DIR)/$(1)/final.v
JUDGE_TOP_SPEF ?= $(JUDGE_TOP_DIR)/$(1)/$(2).spef
JUDGE_MASTER_NETLIST ?= $(JUDGE_PART_DIR)/$(1)/results/asap7/$(1)/base/6_final.v
JUDGE_MASTER_SPEF ?= $(JUDGE_PART_DIR)/$(1)/results/asap7/$(1)/base/6_final.spef
judge_masters = $(foreach master,$(JUDGE_PART_MASTERS),\
  $(master) $(call JUDGE_MASTER_NETLIST,$(master)) $(call JUDGE_MASTER_SPEF,$(master)))

.PHONY: judge judge-baseline judge-stockwires judge-trunk judge-fresh judge-bars judge-bars-fresh judge-test FORCE

# One figures file; its log and per-pin detail sit beside it. A run that
# stops, crashes or passes the time limit leaves no figures file.
define JUDGE_RUN
$(JUDGE_DIR)/$(1)/$(2)_$(3).json: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "judge: $(1) $(2) $(3)"
	@env JUDGE_DESIGN=$$(JUDGE_DESIGN) JUDGE_FLOW=$(1) JUDGE_MODE=$(2) JUDGE_CORNER=$(3) \
	  JUDGE_SDC=$$(JUDGE_SDC_$(2)) JUDGE_TOP_NETLIST=$$(call JUDGE_TOP_NETLIST,$(1)) \
	  JUDGE_TOP_SPEF=$$(call JUDGE_TOP_SPEF,$(1),$(3)) JUDGE_MASTERS="$$(judge_masters)" \
	  JUDGE_OUT=$$@ JUDGE_DETAIL=$$(basename $$@).detail \
	  timeout $$(JUDGE_TIMEOUT) $$(JUDGE_STA) $$(JUDGE_SCRIPTS)/judge.tcl > $$(basename $$@).log 2>&1 \
	  || { status=$$$$?; rm -f $$@; grep '^judge: error' $$(basename $$@).log; \
	       echo "judge: sta exited with $$$$status, log $$(basename $$@).log"; exit 1; }
	@grep '^judge: figures' $$(basename $$@).log
endef
$(foreach flow,$(JUDGE_FLOWS),$(foreach mode,$(JUDGE_MODES),$(foreach corner,$(JUDGE_CORNERS),\
  $(eval $(call JUDGE_RUN,$(flow),$(mode),$(corner))))))

judge_figures = $(foreach mode,$(JUDGE_MODES),$(foreach corner,$(JUDGE_CORNERS),$(JUDGE_DIR)/$(1)/$(mode)_$(corner).json))

judge-baseline:
	@$(MAKE) --no-print-directory -j $(JUDGE_JOBS) $(call judge_figures,baseline)

judge-stockwires:
	@$(MAKE) --no-print-directory -j $(JUDGE_JOBS) $(call judge_figures,stockwires)

judge-trunk:
	@$(MAKE) --no-print-directory -j $(JUDGE_JOBS) $(call judge_figures,trunk)

judge-fresh:
	@$(MAKE) --no-print-directory -j $(JUDGE_JOBS) $(call judge_figures,fresh)

# Bars from figures already written
judge-bars:
	@tclsh $(JUDGE_SCRIPTS)/compare.tcl -out $(JUDGE_DIR)/bars.json -modes "$(JUDGE_MODES)" \
	  -corners "$(JUDGE_CORNERS)" $(foreach flow,$(TOP_COMPARISON),-comparison $(JUDGE_DIR)/$(flow)) \
	  $(JUDGE_DIR)/baseline $(JUDGE_DIR)/trunk

# Bars of the trunk planned anew after a drop
judge-bars-fresh:
	@tclsh $(JUDGE_SCRIPTS)/compare.tcl -out $(JUDGE_DIR)/bars-fresh.json -modes "$(JUDGE_MODES)" \
	  -corners "$(JUDGE_CORNERS)" $(foreach flow,$(TOP_COMPARISON),-comparison $(JUDGE_DIR)/$(flow)) \
	  $(JUDGE_DIR)/baseline $(JUDGE_DIR)/fresh

judge:
	@$(MAKE) --no-print-directory -j $(JUDGE_JOBS) $(foreach flow,baseline $(TOP_COMPARISON) trunk,$(call judge_figures,$(flow)))
	@$(MAKE) --no-print-directory judge-bars

# Judge tests on the small hand-written case, two at a time
JUDGE_TESTS = r4_clock_cells r9_divided_latency skew_pairs clock_limit bad_inputs compare_bars
judge-test:
	@$(MAKE) --no-print-directory -j 2 $(addprefix judge-test-,$(JUDGE_TESTS))

judge-test-%: FORCE
	@mkdir -p $(BUILD)/judge/test
	@tclsh $(ROOT)/tests/judge/$*.tcl > $(BUILD)/judge/test/$*.log 2>&1 \
	  && tail -1 $(BUILD)/judge/test/$*.log || { cat $(BUILD)/judge/test/$*.log; exit 1; }

FORCE:
