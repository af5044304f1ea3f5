# Mode constraints against the test chip specification, on the reduced chip's synthesized top

SDC_CHECK_DIR = $(BUILD)/checks/sdc
SDC_CHECK_NETLIST ?= $(BUILD)/top/r1/place/1_synth.v
SDC_CHECK_PART ?= $(BUILD)/part/reduced
SDC_CHECK_LIBS = $(call TOP_KIT_LIBS,SS) $(foreach m,imgpipe entcoder strmerge,$(SDC_CHECK_PART)/$(m)/views/$(m)_slow.lib)

.PHONY: sdc-check
sdc-check:
	@test -f $(SDC_CHECK_NETLIST) || { echo "sdc-check: no synthesized top at $(SDC_CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(SDC_CHECK_DIR)
	@set -e; for mode in func test; do \
	  cd $(SDC_CHECK_DIR) && SDC_CHECK_MODE=$$mode SDC_CHECK_SDC=$(ROOT)/testchip/sdc/imgchip_$$mode.sdc \
	    SDC_CHECK_NETLIST=$(SDC_CHECK_NETLIST) SDC_CHECK_LIBS="$(SDC_CHECK_LIBS)" \
	    sta -no_init -no_splash -exit $(ROOT)/flow/checks/sdc_check.tcl > $$mode.log 2>&1 \
	    || { grep "SDC-CHECK\|Error" $$mode.log; exit 1; }; \
	  grep "SDC-CHECK" $$mode.log; done

# Hold at the worst partition input pins through the timing views, as the
# post-tree repair sessions see it, against flat timing of the same pins by
# the judge (functional mode, each corner, top parasitics routed in both)
VIEW_HOLD_FLOW ?= trunk
VIEW_HOLD_COUNT ?= 20
VIEW_HOLD_DIR = $(BUILD)/checks/view-hold/$(TOP_NAME)

.PHONY: view-hold
view-hold:
	@mkdir -p $(VIEW_HOLD_DIR)
	@set -e; for corner in fast slow; do \
	  VIEW_SPEF=$(TOP_DIR)/$(VIEW_HOLD_FLOW)/$$corner.spef VIEW_OUT=$(VIEW_HOLD_DIR)/$$corner.pins \
	  VIEW_COUNT=$(VIEW_HOLD_COUNT) $(MAKE) --no-print-directory top-session \
	    IN=$(TOP_DIR)/$(VIEW_HOLD_FLOW)/final.odb SCRIPT=$(ROOT)/flow/checks/view_hold.tcl CORNERS=$$corner \
	    > $(VIEW_HOLD_DIR)/$$corner-views.log 2>&1 || { tail -5 $(VIEW_HOLD_DIR)/$$corner-views.log; exit 1; }; \
	  JUDGE_PINS=$(VIEW_HOLD_DIR)/$$corner.pins $(MAKE) --no-print-directory JUDGE_DIR=$(VIEW_HOLD_DIR) \
	    $(VIEW_HOLD_DIR)/$(VIEW_HOLD_FLOW)/func_$$corner.json; \
	  awk -v corner=$$corner '$$1 == "pin_hold" { n++; d = $$3 - $$4; if (d < 0) d = -d; if (d > worst) worst = d; \
	    printf "%s %s views %8.1f flat %8.1f ps\n", corner, $$2, $$3, $$4 } \
	    END { if (n == 0) { print "view-hold: no pin compared"; exit 1 } \
	    printf "view-hold: %s, %d pins, largest difference %.1f ps\n", corner, n, worst }' \
	    $(VIEW_HOLD_DIR)/$(VIEW_HOLD_FLOW)/func_$$corner.detail; done
