# Sign-off of one routed top: its GDS with the partitions, signoff's layout
# checks and DRC, and on the trunk the DRC markers against the baseline's,
# LVS and static IR drop
#
#   make top-signoff ARRANGEMENT=a1 FLOW=baseline
#   make top-signoff ARRANGEMENT=a1 FLOW=trunk
#
# Run the baseline first: the trunk's DRC markers are compared with its.
# SIGNOFF_PROJECT is the checkout whose build/ holds the routed tops and
# partitions. signoff runs there and writes only to SIGNOFF_OUT.

FLOW ?= trunk
SIGNOFF_PROJECT ?= $(ROOT)
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_CORES ?= 3
SIGNOFF_JOBS ?= 1
SIGNOFF_NAME = top-$(TOP_NAME)-$(FLOW)
SIGNOFF_TOP = $(SIGNOFF_PROJECT)/build/top/$(TOP_NAME)/$(FLOW)
SIGNOFF_PART = $(SIGNOFF_PROJECT)/build/part/$(TOP_PART_SET)
SIGNOFF_PART_GDS = $(SIGNOFF_PART)/$(1)/results/asap7/$(1)/base/6_final.gds

.PHONY: top-signoff top-gds signoff-layout signoff-drc signoff-compare signoff-lvs signoff-ir signoff-rules

# GDS
# The detailed router does not know the deck's parallel run rules, so the
# top's own M4 and M5 line ends that they mark are lengthened after the
# stream. Only metal is added, because signoff's LVS wants every shape of
# the database in the GDS. The same edits are then made in a copy of the
# routed database, which is the one that matches the GDS.
SIGNOFF_GDS_DIR = $(SIGNOFF_OUT)/gds/$(TOP_NAME)-$(FLOW)
SIGNOFF_GDS = $(SIGNOFF_GDS_DIR)/imgchip.gds
SIGNOFF_GDS_ODB = $(SIGNOFF_GDS_DIR)/final_line_ends.odb
SIGNOFF_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(foreach m,$(TOP_MASTERS),$(SIGNOFF_PART)/$(m)/views/$(m).lef)
SIGNOFF_KIT_GDS = $(TOP_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds

top-gds:
	@mkdir -p $(SIGNOFF_GDS_DIR)
	@rm -rf $(SIGNOFF_GDS) $(SIGNOFF_GDS_ODB) $(SIGNOFF_GDS_DIR)/line_ends
	@echo "signoff: stream $(SIGNOFF_GDS)"
	@GDS_IN=$(SIGNOFF_TOP)/final.odb GDS_DEF=$(SIGNOFF_GDS_DIR)/imgchip.def \
	  openroad -no_init -exit -threads 1 $(ROOT)/flow/top/gds.tcl > $(SIGNOFF_GDS_DIR)/def.log 2>&1 \
	  || { tail -5 $(SIGNOFF_GDS_DIR)/def.log; exit 1; }
	@klayout -zz -r $(ROOT)/flow/top/gds_stream.py -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	  -rd def_file=$(SIGNOFF_GDS_DIR)/imgchip.def -rd top=imgchip -rd lefs="$(SIGNOFF_LEFS)" \
	  -rd kit_gds="$(SIGNOFF_KIT_GDS)" -rd allow_empty=fakeram7_256x32 \
	  -rd partitions="$(foreach m,$(TOP_MASTERS),$(m)=$(call SIGNOFF_PART_GDS,$(m)))" \
	  -rd out=$(SIGNOFF_GDS) > $(SIGNOFF_GDS_DIR)/stream.log 2>&1 \
	  || { tail -5 $(SIGNOFF_GDS_DIR)/stream.log; exit 1; }
	@grep "^\[" $(SIGNOFF_GDS_DIR)/stream.log
	@$(PYTHON_EXE) $(ROOT)/flow/top/line_ends.py $(SIGNOFF_GDS) --top imgchip --deck $(SIGNOFF_DECK) \
	  --work $(SIGNOFF_GDS_DIR)/line_ends --threads $(SIGNOFF_CORES) > $(SIGNOFF_GDS_DIR)/line_ends.log 2>&1 \
	  || { tail -5 $(SIGNOFF_GDS_DIR)/line_ends.log; rm -f $(SIGNOFF_GDS); exit 1; }
	@grep "^\[" $(SIGNOFF_GDS_DIR)/line_ends.log
	@openroad -python -no_init -exit $(ROOT)/flow/top/line_ends_db.py $(SIGNOFF_TOP)/final.odb \
	  $(SIGNOFF_GDS_DIR)/line_ends/edits.json --out $(SIGNOFF_GDS_ODB) > $(SIGNOFF_GDS_DIR)/line_ends_db.log 2>&1 \
	  || { tail -5 $(SIGNOFF_GDS_DIR)/line_ends_db.log; exit 1; }
	@grep "^\[" $(SIGNOFF_GDS_DIR)/line_ends_db.log

# Design file of the top at its own period and SDCs, with the drop's RTL
SIGNOFF_DESIGN = $(SIGNOFF_OUT)/design/$(TOP_NAME).json
# Read when a recipe runs, since the arrangement's SDC copies are made by make
SIGNOFF_CORE_PERIOD = $$(sed -n 's/^set core_period *//p' $(TOP_SDC_FUNC))

.PHONY: signoff-design
signoff-design:
	@$(MAKE) -s --no-print-directory $(TOP_SDC_FUNC) $(TOP_SDC_TEST)
	@mkdir -p $(dir $(SIGNOFF_DESIGN))
	@python3 $(ROOT)/signoff/design_file.py $(ROOT)/signoff/imgchip-top.json $(SIGNOFF_DESIGN) \
	  --period-ps $(SIGNOFF_CORE_PERIOD) --sdc $(TOP_SDC_FUNC) $(TOP_SDC_TEST) --drop $(foreach m,$(DROP),testchip/rtl/drop/$(m).sv)

# signoff's checks, each with its own output folder
SIGNOFF_CONFIG = $(ROOT)/signoff/$(if $(filter trunk,$(FLOW)),imgchip-trunk,imgchip-top).toml
SIGNOFF_RUN = cd $(SIGNOFF_PROJECT) && signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) \
  -D arrangement=$(TOP_NAME) -D flow=$(FLOW) -D size=$(TOP_PART_SET) -D gds=$(SIGNOFF_GDS) \
  -D design=$(SIGNOFF_DESIGN)
SIGNOFF_LAYOUT_CHECKS = placement,routing,antenna,grid$(if $(filter trunk,$(FLOW)),$(comma)frozen)
comma := ,

signoff-layout: signoff-design
	@$(SIGNOFF_RUN) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-layout

signoff-drc: top-gds signoff-design
	@$(SIGNOFF_RUN) --only drc --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-drc

# signoff's lvs counts only the top's own tap masters, so the wells check is
# run again with every tap master of the kit, partitions' LVT taps included.
signoff-lvs: top-gds signoff-design
	@$(SIGNOFF_RUN) --only lvs --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-lvs; status=$$?; \
	  $(PYTHON_EXE) $(ROOT)/signoff/wells.py $(SIGNOFF_GDS) imgchip \
	  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  || status=1; exit $$status

# DRC markers of the trunk against the baseline's
# Both come from signoff's drc, which checks a fifth of the die in windows
# drawn from each top's own wiring, so only the windows that both runs
# checked are compared, rule by rule.
SIGNOFF_DRC_DIR = $(SIGNOFF_OUT)/top-$(TOP_NAME)-$(1)-drc/drc

signoff-compare: signoff-drc
	@test -f $(call SIGNOFF_DRC_DIR,baseline)/violations.txt \
	  || { echo "signoff: no drc run on the baseline in $(call SIGNOFF_DRC_DIR,baseline)"; exit 1; }
	@$(PYTHON_EXE) $(ROOT)/signoff/markers.py --windows $(SIGNOFF_GDS) \
	  $(call SIGNOFF_DRC_DIR,baseline) $(call SIGNOFF_DRC_DIR,trunk) \
	  | tee $(SIGNOFF_OUT)/top-$(TOP_NAME)-drc-compare.txt; exit $${PIPESTATUS[0]}

# Static IR drop at the typical corner
# The top's share of the drop is 3.5 % of the supply, from the test chip
# specification's IR-drop budget.
SIGNOFF_IR = $(SIGNOFF_OUT)/ir/$(TOP_NAME)-$(FLOW)
SIGNOFF_IR_BUDGET_PCT = 3.5
SIGNOFF_IR_VOLTS = 0.7
SIGNOFF_TT_LIBS = $(call TOP_KIT_LIBS,TT)
signoff_ratio = $(or $(shell sed -n 's/^PART_CLOCK_RATIO *= *//p' $(ROOT)/flow/partition/$(1).mk),1)

define SIGNOFF_BLOCK_POWER
	@IR_LIBS="$(SIGNOFF_TT_LIBS) $(TOP_PLATFORM)/lib/NLDM/fakeram7_256x32.lib" \
	  IR_BLOCK_ODB=$(SIGNOFF_PART)/$(1)/results/asap7/$(1)/base/6_final.odb \
	  IR_BLOCK_SDC=$(SIGNOFF_PART)/$(1)/results/asap7/$(1)/base/6_final.sdc \
	  IR_BLOCK_SPEF=$(SIGNOFF_PART)/$(1)/results/asap7/$(1)/base/6_final.spef \
	  IR_BLOCK_PERIOD=$$(( $(SIGNOFF_CORE_PERIOD) * $(call signoff_ratio,$(1)) )) IR_BLOCK_OUT=$(SIGNOFF_IR)/$(1).power \
	  openroad -no_init -exit -threads 1 $(ROOT)/signoff/block_power.tcl > $(SIGNOFF_IR)/$(1).power.log 2>&1 \
	  || { tail -3 $(SIGNOFF_IR)/$(1).power.log; exit 1; }
	@cat $(SIGNOFF_IR)/$(1).power

endef

signoff-ir:
	@mkdir -p $(SIGNOFF_IR)
	@rm -f $(SIGNOFF_IR)/*.power $(SIGNOFF_IR)/summary.txt
	$(foreach m,$(TOP_MASTERS),$(call SIGNOFF_BLOCK_POWER,$(m)))
	@IR_LIBS="$(SIGNOFF_TT_LIBS) $(foreach m,$(TOP_MASTERS),$(SIGNOFF_PART)/$(m)/views/$(m)_slow.lib)" \
	  IR_IN=$(SIGNOFF_TOP)/final.odb IR_SDC=$(TOP_SDC_FUNC) IR_SPEF=$(SIGNOFF_TOP)/slow.spef \
	  IR_BLOCK_POWER="$(foreach m,$(TOP_MASTERS),$(SIGNOFF_IR)/$(m).power)" IR_VOLTS=$(SIGNOFF_IR_VOLTS) \
	  IR_BUDGET_PCT=$(SIGNOFF_IR_BUDGET_PCT) IR_OUT=$(SIGNOFF_IR) \
	  openroad -no_init -exit -threads 1 $(ROOT)/signoff/ir.tcl > $(SIGNOFF_IR)/ir.log 2>&1; \
	  status=$$?; grep "worst drop\|Error\|ERROR" $(SIGNOFF_IR)/ir.log; exit $$status

# Every check of one flow; make -k runs the rest after a failure
SIGNOFF_STEPS = signoff-layout signoff-drc $(if $(filter trunk,$(FLOW)),signoff-compare signoff-lvs signoff-ir)

top-signoff:
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_STEPS)

# Stock-rule markers over the whole die, for the rules whose sampled counts
# differed between the two tops. The flow's deck tests V5.M6.AUX.2 for flush
# vertical edges, as V4.M5.AUX.2 does under the vertical M5, so it flags every
# V5 under the horizontal M6. That rule runs with horizontal edges instead.
# The rules are taken from the installed deck at run time.
SIGNOFF_RULES = $(SIGNOFF_OUT)/rules
SIGNOFF_RULE_NAMES = M4.S.5 M5.S.5 V5.M6.AUX.2
SIGNOFF_DECK = $(TOP_PLATFORM)/drc/asap7.lydrc

signoff-rules:
	@mkdir -p $(SIGNOFF_RULES)
	@{ echo 'source($$in_gds, "imgchip")'; echo 'report("stock rules", $$report_file)'; echo 'deep'; \
	  echo 'threads($$threads.to_i)'; grep -E '^(m4|m5|v5|m6) = input' $(SIGNOFF_DECK); \
	  for rule in $(SIGNOFF_RULE_NAMES); do grep -F ".output(\"$$rule\"" $(SIGNOFF_DECK); done \
	  | sed '/"V5.M6.AUX.2"/s/with_angle(90)/with_angle(0)/'; } > $(SIGNOFF_RULES)/rules.drc
	@test $$(grep -c '\.output(' $(SIGNOFF_RULES)/rules.drc) -eq $(words $(SIGNOFF_RULE_NAMES)) \
	  || { echo "signoff: the deck lacks one of $(SIGNOFF_RULE_NAMES)"; exit 1; }
	@for flow in baseline trunk; do \
	  test -f $(SIGNOFF_OUT)/gds/$(TOP_NAME)-$$flow/imgchip.gds || { echo "signoff: no GDS of the $$flow top"; exit 1; }; \
	  klayout -b -r $(SIGNOFF_RULES)/rules.drc -rd in_gds=$(SIGNOFF_OUT)/gds/$(TOP_NAME)-$$flow/imgchip.gds \
	    -rd report_file=$(SIGNOFF_RULES)/$(TOP_NAME)-$$flow.lyrdb -rd threads=$(SIGNOFF_CORES) \
	    > $(SIGNOFF_RULES)/$(TOP_NAME)-$$flow.log 2>&1 || { tail -5 $(SIGNOFF_RULES)/$(TOP_NAME)-$$flow.log; exit 1; }; \
	done
	@$(PYTHON_EXE) $(ROOT)/signoff/markers.py $(SIGNOFF_RULES)/$(TOP_NAME)-baseline.lyrdb \
	  $(SIGNOFF_RULES)/$(TOP_NAME)-trunk.lyrdb $(SIGNOFF_RULE_NAMES) | tee $(SIGNOFF_RULES)/$(TOP_NAME)-compare.txt; exit $${PIPESTATUS[0]}
