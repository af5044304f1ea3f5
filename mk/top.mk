# Top flow: arrangement, ORFS to placement, baseline and trunk trees, repair, routing, extraction
#
# Outputs of one arrangement and flow (baseline, stockwires or trunk) are
# under build/top/ARRANGEMENT/FLOW: final.odb, final.v, slow.spef and
# fast.spef.

TOP_ARRANGEMENT_FILE = $(ROOT)/testchip/arrangements/$(ARRANGEMENT).arr
TOP_PART_CONFIG = $(shell sed -n 's/^config *//p' $(TOP_ARRANGEMENT_FILE))
TOP_MASTERS = $(shell awk '$$1 == "place" { print $$3 }' $(TOP_ARRANGEMENT_FILE) | sort -u)

# Netlist drop: DROP names the masters taken from their drop build
# (build/part/drop). The top keeps the arrangement's placement and is built
# under its own name, with the partitions in a folder of links.
TOP_PART_SET = $(TOP_PART_CONFIG)$(if $(DROP),-drop)
TOP_PART_DIR ?= $(BUILD)/part/$(TOP_PART_SET)
TOP_DIR = $(BUILD)/top/$(TOP_NAME)
TOP_THREADS ?= 3
TOP_HOLD_MARGIN ?= 45
TOP_SCRIPTS = $(ROOT)/flow/top
TOP_STAGE = bash $(TOP_SCRIPTS)/stage.sh
TOP_OPENROAD = openroad -no_init -exit -threads $(TOP_THREADS)

# Partition views, as the partition flow writes them
PART_LEFS = $(foreach m,$(TOP_MASTERS),$(TOP_PART_DIR)/$(m)/views/$(m).lef)
PART_SLOW_LIBS = $(foreach m,$(TOP_MASTERS),$(TOP_PART_DIR)/$(m)/views/$(m)_slow.lib)
PART_FAST_LIBS = $(foreach m,$(TOP_MASTERS),$(TOP_PART_DIR)/$(m)/views/$(m)_fast.lib)
PART_LATENCY = $(foreach m,$(TOP_MASTERS),$(foreach c,slow fast,$(TOP_PART_DIR)/$(m)/views/$(m)_$(c).json))
PART_ODB = $(TOP_PART_DIR)/$(1)/results/asap7/$(1)/base/6_final.odb
PART_ODBS = $(foreach m,$(TOP_MASTERS),$(call PART_ODB,$(m)))

# Kit views at the two corners, RVT and LVT
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_KIT_LIBS = $(foreach vt,RVT LVT,$(foreach file,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(file)))
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
TOP_FILL = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# Constraints of the two modes. An arrangement with a period line of its own
# gets copies of the chip's SDCs with that core period, and its drop those
# with the drop_period line's.
TOP_PERIOD = $(shell sed -n 's/^$(if $(DROP),drop_)period *//p' $(TOP_ARRANGEMENT_FILE))
TOP_SDC_DIR = $(if $(TOP_PERIOD),$(TOP_DIR)/sdc,$(ROOT)/testchip/sdc)
TOP_SDC_FUNC = $(TOP_SDC_DIR)/imgchip_func.sdc
TOP_SDC_TEST = $(TOP_SDC_DIR)/imgchip_test.sdc
$(TOP_DIR)/sdc/imgchip_%.sdc: $(ROOT)/testchip/sdc/imgchip_%.sdc $(TOP_ARRANGEMENT_FILE)
	@mkdir -p $(@D)
	@test $$(grep -c '^set core_period [0-9]*$$' $<) -eq 1 || { echo "top: $< sets no single core_period"; exit 1; }
	@{ echo "# Written by mk/top.mk: testchip/sdc/$(@F) at the $(TOP_NAME) period of $(TOP_PERIOD) ps"; \
	  sed 's/^set core_period [0-9]*$$/set core_period $(TOP_PERIOD)/' $<; } > $@.partial && mv $@.partial $@
TOP_PARAMS = $(shell sed -n 's/^parameter *//p' $(TOP_ARRANGEMENT_FILE))

# Environment of the own stages
TOP_ENV = TOP_ROOT=$(ROOT) PLATFORM_DIR=$(TOP_PLATFORM) \
  SLOW_LIB_FILES="$(call TOP_KIT_LIBS,SS) $(PART_SLOW_LIBS)" \
  FAST_LIB_FILES="$(call TOP_KIT_LIBS,FF) $(PART_FAST_LIBS)" \
  TOP_KIT_SLOW_LIBS="$(call TOP_KIT_LIBS,SS)" TOP_KIT_FAST_LIBS="$(call TOP_KIT_LIBS,FF)" \
  DONT_USE_CELLS="$(TOP_DONT_USE)" FILL_CELLS="$(TOP_FILL)" \
  TOP_SDC_FUNC=$(TOP_SDC_FUNC) TOP_SDC_TEST=$(TOP_SDC_TEST) \
  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_THREADS=$(TOP_THREADS) RCX_RULES=$(TOP_PLATFORM)/rcx_patterns.rules
TOP_COMMON_SCRIPTS = $(TOP_SCRIPTS)/load.tcl $(TOP_SCRIPTS)/rc.tcl $(TOP_SCRIPTS)/stage.sh

.PHONY: top-layout top-place top-baseline top-stockwires top-trunk top-fresh full-drop top-session top-picture top-counts reduced-chip full FORCE

# Partitions of a drop: a link to each master's build
TOP_PART_LINKS = $(if $(DROP),$(TOP_PART_DIR)/masters.txt)
$(BUILD)/part/$(TOP_PART_CONFIG)-drop/masters.txt: FORCE
	@mkdir -p $(@D)
	@for m in $(DROP); do case " $(TOP_MASTERS) " in *" $$m "*) ;; \
	  *) echo "top: $$m is no master of $(ARRANGEMENT)"; exit 1 ;; esac; done
	@for m in $(TOP_MASTERS); do from=$(TOP_PART_CONFIG); \
	  case " $(DROP) " in *" $$m "*) from=drop ;; esac; \
	  test -d $(BUILD)/part/$$from/$$m/views || { echo "top: no $$from build of $$m" >&2; exit 1; }; \
	  ln -sfn ../$$from/$$m $(@D)/$$m; echo "$$m $$from"; done > $@.partial && mv $@.partial $@

# Arrangement: partition outlines and memories, then origins and keep-outs
TOP_LAYOUT = $(TOP_DIR)/layout
$(TOP_LAYOUT)/layout.stamp: $(TOP_SDC_FUNC) $(TOP_SDC_TEST) $(TOP_PART_LINKS) FORCE
	@$(TOP_STAGE) $@ $(TOP_LAYOUT)/layout.log "$(TOP_MASTERS)" \
	  $(TOP_ARRANGEMENT_FILE) $(TOP_SCRIPTS)/arrange.tcl $(TOP_SCRIPTS)/geometry.tcl $(PART_ODBS) $(PART_LEFS) -- \
	  bash -c 'set -e; for m in $(TOP_MASTERS); do \
	    PART_ODB=$(call PART_ODB,$$m) GEOMETRY_OUT=$(TOP_LAYOUT)/$$m.geom CLOCK_PIN=clk \
	    openroad -no_init -exit $(TOP_SCRIPTS)/geometry.tcl; done; \
	    tclsh $(TOP_SCRIPTS)/arrange.tcl $(TOP_ARRANGEMENT_FILE) $(TOP_LAYOUT) $(TOP_LAYOUT) $(PART_LEFS); \
	    cat $(TOP_LAYOUT)/arrangement.rpt'
top-layout: $(TOP_LAYOUT)/layout.stamp

# Synthesis to placement in ORFS, always from a clean work area
TOP_ORFS = $(TOP_DIR)/orfs
TOP_ORFS_RESULTS = $(TOP_ORFS)/results/asap7/imgchip/base
TOP_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_SCRIPTS)/config.mk \
  WORK_HOME=$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) TOP_ROOT=$(ROOT) TOP_LAYOUT=$(TOP_LAYOUT) TOP_SDC_FUNC=$(TOP_SDC_FUNC) \
  TOP_PARAMS="$(TOP_PARAMS)" PART_LEFS="$(PART_LEFS)" PART_SLOW_LIBS="$(PART_SLOW_LIBS)" \
  PART_FAST_LIBS="$(PART_FAST_LIBS)"
ifeq ($(DROP),)
$(TOP_DIR)/place/place.stamp: $(TOP_LAYOUT)/layout.stamp FORCE
	@$(TOP_STAGE) $@ $(TOP_DIR)/place/place.log "$(TOP_PARAMS)" \
	  $(ROOT)/testchip/rtl/imgchip.sv $(TOP_SDC_FUNC) $(TOP_SCRIPTS)/config.mk \
	  $(TOP_SCRIPTS)/macros.tcl $(TOP_SCRIPTS)/pdn.tcl $(TOP_SCRIPTS)/rc.tcl $(TOP_LAYOUT)/floorplan.mk $(TOP_LAYOUT)/placement.tcl \
	  $(PART_LEFS) $(PART_SLOW_LIBS) $(PART_FAST_LIBS) -- \
	  bash -c 'set -e; rm -rf $(TOP_ORFS); $(TOP_ORFS_MAKE) place; \
	    cp $(TOP_ORFS_RESULTS)/3_place.odb $(TOP_DIR)/place/3_place.odb; \
	    cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_DIR)/place/1_synth.v'
else
# A drop starts from the arrangement's placed top. That database holds the
# partitions' abstracts, so a dropped master must keep its abstract exactly.
TOP_START = $(BUILD)/top/$(ARRANGEMENT)/place
$(TOP_DIR)/place/place.stamp: $(TOP_LAYOUT)/layout.stamp FORCE
	@$(MAKE) --no-print-directory ARRANGEMENT=$(ARRANGEMENT) DROP= top-place
	@$(TOP_STAGE) $@ $(TOP_DIR)/place/place.log "$(DROP)" $(TOP_START)/3_place.odb $(TOP_START)/1_synth.v \
	  $(foreach m,$(DROP),$(BUILD)/part/$(TOP_PART_CONFIG)/$(m)/views/$(m).lef $(BUILD)/part/drop/$(m)/views/$(m).lef) -- \
	  bash -c 'set -e; for m in $(DROP); do \
	    cmp $(BUILD)/part/$(TOP_PART_CONFIG)/$$m/views/$$m.lef $(BUILD)/part/drop/$$m/views/$$m.lef \
	      || { echo "the abstract of the $$m drop differs from the placed one"; exit 1; }; done; \
	    cp $(TOP_START)/3_place.odb $(TOP_DIR)/place/3_place.odb; cp $(TOP_START)/1_synth.v $(TOP_DIR)/place/1_synth.v'
endif
top-place: $(TOP_DIR)/place/place.stamp

# Baseline tree, built on the placed top in the functional mode. The
# comparison baseline (stockwires) is the same flow with the platform's own
# clock wire figures in every stage before routing.
TOP_FLOW_ENV_stockwires = TOP_CLOCK_WIRES=platform
define TOP_BASELINE_TREE
$(TOP_DIR)/$(1)/cts.stamp: $(TOP_DIR)/place/place.stamp FORCE
	@$$(TOP_STAGE) $$@ $(TOP_DIR)/$(1)/cts.log "$(TOP_FLOW_ENV_$(1))" \
	  $(TOP_DIR)/place/3_place.odb $(TOP_SDC_FUNC) $(TOP_SCRIPTS)/cts_baseline.tcl $(TOP_COMMON_SCRIPTS) -- \
	  env $(TOP_ENV) $(TOP_FLOW_ENV_$(1)) TOP_IN=$(TOP_DIR)/place/3_place.odb TOP_OUT=$(TOP_DIR)/$(1)/4_cts.odb \
	  TOP_CORNERS="slow fast" TOP_SDC=$(TOP_SDC_FUNC) $(TOP_OPENROAD) $(TOP_SCRIPTS)/cts_baseline.tcl
endef
$(eval $(call TOP_BASELINE_TREE,baseline))
$(eval $(call TOP_BASELINE_TREE,stockwires))

# Trunk tree: export, plan and replay with the kcts commands. After a
# netlist drop the trunk flow plans again from the arrangement's own change
# list (kcts::plan -previous), and the fresh flow plans the same problem anew.
TOP_TRUNK_SETTINGS = $(TOP_DIR)/trunk/settings.json
TOP_PREVIOUS_trunk = $(if $(DROP),$(BUILD)/top/$(ARRANGEMENT)/trunk/changes.json)
define TOP_TRUNK_TREE
$(TOP_DIR)/$(1)/cts.stamp: $(TOP_DIR)/place/place.stamp $(TOP_TRUNK_SETTINGS) FORCE
	@$$(TOP_STAGE) $$@ $(TOP_DIR)/$(1)/cts.log "" \
	  $(TOP_DIR)/place/3_place.odb $(TOP_SDC_FUNC) $(TOP_SDC_TEST) $(TOP_TRUNK_SETTINGS) $(TOP_PREVIOUS_$(1)) \
	  $(TOP_SCRIPTS)/cts_trunk.sh $(TOP_SCRIPTS)/trunk_export.tcl $(TOP_SCRIPTS)/trunk_rc.tcl $(TOP_SCRIPTS)/trunk_replay.tcl $(PART_LATENCY) \
	  $(PART_LATENCY:.json=.liberty) $(PART_SLOW_LIBS) $(PART_FAST_LIBS) \
	  $(TOP_COMMON_SCRIPTS) $(wildcard $(ROOT)/tcl/kcts/*.tcl) $(BUILD)/planner/kcts-plan -- \
	  env $(TOP_ENV) TOP_IN=$(TOP_DIR)/place/3_place.odb TOP_OUT=$(TOP_DIR)/$(1)/4_cts.odb \
	  TOP_WORK=$(TOP_DIR)/$(1) TOP_SETTINGS=$(TOP_TRUNK_SETTINGS) TOP_LATENCY="$(PART_LATENCY)" \
	  TOP_PREVIOUS=$(TOP_PREVIOUS_$(1)) TOP_SLOW_VIEWS="$(PART_SLOW_LIBS)" TOP_FAST_VIEWS="$(PART_FAST_LIBS)" \
	  bash $(TOP_SCRIPTS)/cts_trunk.sh
endef
$(eval $(call TOP_TRUNK_TREE,trunk))
$(eval $(call TOP_TRUNK_TREE,fresh))

# Routing depth. At global depth (the reduced chip of CI) routing stops
# after global routing and the SPEF is estimated on the global routes.
TOP_DEPTH ?= detailed
TOP_ROUTE_SCRIPT = $(TOP_SCRIPTS)/route.tcl
TOP_DETAIL_SCRIPT = $(TOP_SCRIPTS)/detail.tcl
TOP_FINAL_SCRIPT = $(TOP_SCRIPTS)/final.tcl

# Stages shared by every flow
define TOP_FLOW_STAGES
$(TOP_DIR)/$(1)/repair.stamp: $(TOP_DIR)/$(1)/cts.stamp FORCE
	@$$(TOP_STAGE) $$@ $(TOP_DIR)/$(1)/repair.log "$(strip $(TOP_HOLD_MARGIN) $(TOP_FLOW_ENV_$(1)))" \
	  $(TOP_DIR)/$(1)/4_cts.odb $(TOP_SDC_FUNC) $(TOP_SDC_TEST) $(TOP_SCRIPTS)/repair.sh $(TOP_SCRIPTS)/repair.tcl \
	  $(TOP_COMMON_SCRIPTS) -- \
	  env $(TOP_ENV) $(TOP_FLOW_ENV_$(1)) bash $(TOP_SCRIPTS)/repair.sh $(TOP_DIR)/$(1)/4_cts.odb $(TOP_DIR)/$(1)/5_repair.odb \
	  $(TOP_DIR)/$(1)/repair

$(TOP_DIR)/$(1)/grt.stamp: $(TOP_DIR)/$(1)/repair.stamp FORCE
	@$$(TOP_STAGE) $$@ $(TOP_DIR)/$(1)/grt.log "$(TOP_FLOW_ENV_$(1))" \
	  $(TOP_DIR)/$(1)/5_repair.odb $(TOP_ROUTE_SCRIPT) $(TOP_COMMON_SCRIPTS) -- \
	  env $(TOP_ENV) $(TOP_FLOW_ENV_$(1)) TOP_IN=$(TOP_DIR)/$(1)/5_repair.odb TOP_OUT=$(TOP_DIR)/$(1)/6_grt.odb TOP_REPORTS=$(TOP_DIR)/$(1) \
	  TOP_CORNERS=slow TOP_SDC=$(TOP_SDC_FUNC) $(TOP_OPENROAD) $(TOP_ROUTE_SCRIPT)

# Repair on the global routes, in the same single-corner sessions as after the tree
$(TOP_DIR)/$(1)/grt_repair.stamp: $(TOP_DIR)/$(1)/grt.stamp FORCE
	@$$(TOP_STAGE) $$@ $(TOP_DIR)/$(1)/grt_repair.log "$(strip $(TOP_HOLD_MARGIN) $(TOP_FLOW_ENV_$(1)))" \
	  $(TOP_DIR)/$(1)/6_grt.odb $(TOP_SDC_FUNC) $(TOP_SDC_TEST) $(TOP_SCRIPTS)/repair.sh $(TOP_SCRIPTS)/repair.tcl \
	  $(TOP_COMMON_SCRIPTS) -- \
	  env $(TOP_ENV) $(TOP_FLOW_ENV_$(1)) TOP_PARASITICS=global bash $(TOP_SCRIPTS)/repair.sh $(TOP_DIR)/$(1)/6_grt.odb \
	  $(TOP_DIR)/$(1)/6_grt_repair.odb $(TOP_DIR)/$(1)/grt_repair

$(TOP_DIR)/$(1)/route.stamp: $(TOP_DIR)/$(1)/grt_repair.stamp FORCE
	@$$(TOP_STAGE) $$@ $(TOP_DIR)/$(1)/route.log "$(strip $(TOP_DEPTH) $(TOP_FLOW_ENV_$(1)))" \
	  $(TOP_DIR)/$(1)/6_grt_repair.odb $(TOP_DETAIL_SCRIPT) $(TOP_COMMON_SCRIPTS) -- \
	  env $(TOP_ENV) $(TOP_FLOW_ENV_$(1)) TOP_DEPTH=$(TOP_DEPTH) TOP_IN=$(TOP_DIR)/$(1)/6_grt_repair.odb TOP_OUT=$(TOP_DIR)/$(1)/final.odb \
	  TOP_REPORTS=$(TOP_DIR)/$(1) TOP_CORNERS=slow TOP_SDC=$(TOP_SDC_FUNC) $(TOP_OPENROAD) $(TOP_DETAIL_SCRIPT)

$(TOP_DIR)/$(1)/final.stamp: $(TOP_DIR)/$(1)/route.stamp FORCE
	@$$(TOP_STAGE) $$@ $(TOP_DIR)/$(1)/final.log "$(strip $(TOP_DEPTH) $(TOP_FLOW_ENV_$(1)))" \
	  $(TOP_DIR)/$(1)/final.odb $(TOP_FINAL_SCRIPT) $(TOP_COMMON_SCRIPTS) -- \
	  env $(TOP_ENV) $(TOP_FLOW_ENV_$(1)) TOP_DEPTH=$(TOP_DEPTH) TOP_IN=$(TOP_DIR)/$(1)/final.odb TOP_NETLIST=$(TOP_DIR)/$(1)/final.v \
	  TOP_SPEF_PREFIX=$(TOP_DIR)/$(1)/ TOP_SPEF_CORNERS="slow fast" \
	  TOP_CORNERS=slow TOP_SDC=$(TOP_SDC_FUNC) $(TOP_OPENROAD) $(TOP_FINAL_SCRIPT)

top-$(1): $(TOP_DIR)/$(1)/final.stamp
endef
$(eval $(call TOP_FLOW_STAGES,baseline))
$(eval $(call TOP_FLOW_STAGES,trunk))
$(eval $(call TOP_FLOW_STAGES,stockwires))
$(eval $(call TOP_FLOW_STAGES,fresh))

FORCE:

# A session on any stage's database, for reports:
#   make top-session IN=build/top/a1/baseline/4_cts.odb SCRIPT=x.tcl [CORNERS=fast] [MODE=test]
top-session:
	@env $(TOP_ENV) TOP_IN=$(abspath $(IN)) TOP_CORNERS="$(or $(CORNERS),slow)" TOP_TREE_BUILT=1 \
	  TOP_SDC=$(if $(filter test,$(MODE)),$(TOP_SDC_TEST),$(TOP_SDC_FUNC)) TOP_SCRIPT=$(abspath $(SCRIPT)) \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/session.tcl

# Trunk settings from the judged figures of the baseline and of the
# comparison baseline, whose skew counts where it is lower
TOP_COMPARISON ?= stockwires
TOP_SETTINGS_FIGURES = $(call judge_figures,baseline) $(foreach flow,$(TOP_COMPARISON),$(call judge_figures,$(flow)))
$(TOP_TRUNK_SETTINGS): FORCE
	@$(TOP_STAGE) $(TOP_DIR)/trunk/settings.stamp $(TOP_DIR)/trunk/settings.log "" \
	  $(TOP_SCRIPTS)/settings.tcl $(TOP_SETTINGS_FIGURES) -- \
	  tclsh $(TOP_SCRIPTS)/settings.tcl $@ $(TOP_SETTINGS_FIGURES)

# Reduced chip for CI: reduced partitions, the baseline and the trunk on r1
# at global depth and the judge, without the comparison baseline. Unexplained
# rows of the r1 latency report are printed and do not stop the trunk stage,
# as a missed r1 bar does not fail the test; the stop itself is covered by
# the Tcl test reasons_trunk_stop.
reduced-chip:
	$(MAKE) --no-print-directory part-reduced
	$(MAKE) --no-print-directory ARRANGEMENT=r1 TOP_DEPTH=global top-baseline
	$(MAKE) --no-print-directory ARRANGEMENT=r1 judge-baseline
	KCTS_ALLOW_UNEXPLAINED=1 $(MAKE) --no-print-directory ARRANGEMENT=r1 TOP_DEPTH=global TOP_COMPARISON= top-trunk
	$(MAKE) --no-print-directory ARRANGEMENT=r1 TOP_COMPARISON= judge-trunk judge-bars

# Full-size chip from a clean checkout: partitions, the three flows and the judge
full:
	$(MAKE) --no-print-directory planner
	$(MAKE) --no-print-directory part-full
	$(MAKE) --no-print-directory top-baseline
	$(MAKE) --no-print-directory judge-baseline
	$(MAKE) --no-print-directory top-stockwires
	$(MAKE) --no-print-directory judge-stockwires
	$(MAKE) --no-print-directory top-trunk
	$(MAKE) --no-print-directory judge-trunk judge-bars

# Netlist drop in one piece: the arrangement's own chip, whose placement and
# change list the drop starts from, the dropped masters, then the drop's two
# baselines, its re-planned and fresh trunks and the judge
full-drop:
	test -n "$(DROP)" || { echo "full-drop needs DROP=MASTERS"; exit 1; }
	$(MAKE) --no-print-directory DROP= full
	$(MAKE) --no-print-directory part-drop
	$(MAKE) --no-print-directory top-baseline top-stockwires
	$(MAKE) --no-print-directory judge-baseline judge-stockwires
	$(MAKE) --no-print-directory top-trunk top-fresh
	$(MAKE) --no-print-directory judge-trunk judge-fresh judge-bars judge-bars-fresh

# Placement picture of a flow's top after its tree step, for the run record
# (PICTURE_FLOW=trunk for the trunk)
PICTURE_FLOW ?= baseline
TOP_PICTURE = $(ROOT)/runs/$(if $(filter baseline,$(PICTURE_FLOW)),top,trunk)-$(ARRANGEMENT)-placement.png
top-picture: $(TOP_DIR)/$(PICTURE_FLOW)/cts.stamp
	env TOP_IN=$(TOP_DIR)/$(PICTURE_FLOW)/4_cts.odb TOP_SHAPES=$(TOP_DIR)/$(PICTURE_FLOW)/picture.txt \
	  openroad -no_init -exit $(TOP_SCRIPTS)/picture.tcl > $(TOP_DIR)/$(PICTURE_FLOW)/picture.log 2>&1
	$(PYTHON_EXE) $(TOP_SCRIPTS)/picture.py $(TOP_DIR)/$(PICTURE_FLOW)/picture.txt $(TOP_PICTURE)

# Cells and memories of the chip as placed: the top's own cells plus every
# partition instance's master
top-counts: $(TOP_DIR)/baseline/route.stamp
	@for m in $(TOP_MASTERS); do COUNT_ODB=$(call PART_ODB,$$m) openroad -no_init -exit $(TOP_SCRIPTS)/counts.tcl \
	  | sed -n "s/^count /$$m /p"; done > $(TOP_DIR)/counts.txt
	@COUNT_ODB=$(TOP_DIR)/baseline/final.odb openroad -no_init -exit $(TOP_SCRIPTS)/counts.tcl \
	  | sed -n 's/^count /top /p' >> $(TOP_DIR)/counts.txt
	@awk '$$1 == "top" && $$2 == "cells" { top = $$3 } \
	  $$1 == "top" && $$2 == "area" { top_area = $$3 } \
	  $$1 == "top" && $$2 == "core" { core = $$3 } \
	  $$1 == "top" && $$2 == "block" { instances[$$3] = $$4 } \
	  $$1 != "top" && $$2 == "cells" { cells[$$1] = $$3 } \
	  $$1 != "top" && $$2 == "area" { area[$$1] = $$3 } \
	  $$1 != "top" && $$2 == "core" { cores[$$1] = $$3 } \
	  $$1 != "top" && $$2 == "block" { memories[$$1] += $$4 } \
	  END { total = top; sram = 0; used = top_area; \
	    for (m in instances) { total += instances[m] * cells[m]; sram += instances[m] * memories[m]; \
	      used += instances[m] * area[m]; \
	      printf "%-9s %d instances, %d cells and %d memories each, utilisation %.1f %%\n", \
	        m, instances[m], cells[m], memories[m], 100 * area[m] / cores[m] } \
	    printf "top       %d cells\nchip      %d cells, %d memories, utilisation %.1f %% of the top core\n", \
	      top, total, sram, 100 * used / core }' \
	  $(TOP_DIR)/counts.txt | tee $(TOP_DIR)/counts.rpt

# Clock wire figures for rc.tcl, fitted to the extraction of both routed tops
.PHONY: top-rc-fit
top-rc-fit: $(TOP_DIR)/baseline/final.stamp $(TOP_DIR)/trunk/final.stamp
	@mkdir -p $(TOP_DIR)/rcfit
	@for flow in baseline trunk; do \
	  echo "read_db $(TOP_DIR)/$$flow/final.odb; write_def $(TOP_DIR)/rcfit/$$flow.def" > $(TOP_DIR)/rcfit/$$flow.tcl; \
	  openroad -no_init -no_splash -exit $(TOP_DIR)/rcfit/$$flow.tcl > $(TOP_DIR)/rcfit/$$flow.log 2>&1 || exit 1; \
	done
	$(PYTHON_EXE) $(TOP_SCRIPTS)/rc_fit.py $(TOP_DIR)/rcfit/baseline.def:$(TOP_DIR)/baseline/slow.spef \
	  $(TOP_DIR)/rcfit/trunk.def:$(TOP_DIR)/trunk/slow.spef

# Planned entry arrivals against replay's and the routed chip's, each mode and
# corner timed in its own sta process on the trunk's final netlist and SPEF.
# Fails where a row misses 5 ps against replay or 10 ps against the chip.
TOP_ACCURACY = $(TOP_DIR)/trunk/accuracy
.PHONY: top-accuracy
top-accuracy: $(TOP_DIR)/trunk/final.stamp
	@mkdir -p $(TOP_ACCURACY)
	@$(PYTHON_EXE) -c 'import json, sys; print("\n".join(sorted({row["pin"] for row in json.load(open(sys.argv[1]))["predicted"]})))' \
	  $(TOP_DIR)/trunk/changes.json > $(TOP_ACCURACY)/pins.txt
	@for mode in func test; do for corner in slow fast; do \
	  env RUN=$(TOP_DIR)/trunk PART=$(TOP_PART_DIR) SDCDIR=$(TOP_SDC_DIR) MODE=$$mode CORNER=$$corner \
	    SPEF=$(TOP_DIR)/trunk/$$corner.spef OUT=$(TOP_ACCURACY)/$${mode}_$$corner.txt PINS=$(TOP_ACCURACY)/pins.txt \
	    sta -no_init -no_splash -exit $(ROOT)/planner/tools/entry_arrivals.tcl > $(TOP_ACCURACY)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@$(PYTHON_EXE) $(ROOT)/planner/tools/accuracy.py $(TOP_DIR)/trunk/problem.json $(TOP_DIR)/trunk/changes.json $(TOP_DIR)/trunk/latency.json \
	  $(TOP_ACCURACY) | tee $(TOP_ACCURACY)/accuracy.txt; exit $${PIPESTATUS[0]}
