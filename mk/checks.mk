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
