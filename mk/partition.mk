# Partition hardening: one ORFS flow per master and configuration, then the
# timing views, abstract and latency tables at each corner

PART_MASTERS = imgpipe entcoder strmerge
PART_CORES ?= 4
PART_HARDEN = PART_CORES=$(PART_CORES) $(ROOT)/flow/partition/harden.sh
PART_FULL = $(addprefix part-full-,$(PART_MASTERS))
PART_REDUCED = $(addprefix part-reduced-,$(PART_MASTERS))

.PHONY: part-full part-reduced $(PART_FULL) $(PART_REDUCED)

# The three masters are hardened side by side, each on PART_CORES threads
part-full:
	$(MAKE) -j$(words $(PART_MASTERS)) $(PART_FULL)

part-reduced:
	$(MAKE) -j$(words $(PART_MASTERS)) $(PART_REDUCED)

$(PART_FULL): part-full-%:
	$(PART_HARDEN) $* full

# The reduced masters serve CI only and stop after global routing unless
# PART_REDUCED_DEPTH=detailed is given. PART_CORES_MASTER gives one master
# its own thread count.
PART_REDUCED_DEPTH ?= global
$(PART_REDUCED): part-reduced-%:
	PART_DEPTH=$(PART_REDUCED_DEPTH) PART_CORES=$(or $(PART_CORES_$*),$(PART_CORES)) \
	  $(ROOT)/flow/partition/harden.sh $* reduced

# Netlist drops: a full master built again from its RTL in testchip/rtl/drop,
# with the outline and every pin of its full build, into build/part/drop
PART_DROP_MASTERS = entcoder
PART_DROP = $(addprefix part-drop-,$(PART_DROP_MASTERS))

.PHONY: part-drop $(PART_DROP)
part-drop: $(PART_DROP)

$(PART_DROP): part-drop-%:
	$(PART_HARDEN) $* drop

# Stock tree at a tiny top against a partition view's insertion delay. The
# same top with the view's clock tree path arcs taken out must fail.
PART_CHECK_MASTER ?= imgpipe
PART_CHECK_SIZE ?= full
PART_CHECK = PART_MASTER=$(PART_CHECK_MASTER) PART_VIEWS=$(BUILD)/part/$(PART_CHECK_SIZE)/$(PART_CHECK_MASTER)/views

.PHONY: part-insertion-check
part-insertion-check:
	@mkdir -p $(BUILD)/part/insertion
	$(PART_CHECK) PART_WORK=$(BUILD)/part/insertion/kept openroad -exit -no_splash \
	  $(ROOT)/flow/partition/insertion_check.tcl > $(BUILD)/part/insertion/kept.log 2>&1
	@grep '^check:' $(BUILD)/part/insertion/kept.log
	@if $(PART_CHECK) PART_STRIP=1 PART_WORK=$(BUILD)/part/insertion/stripped openroad -exit -no_splash \
	  $(ROOT)/flow/partition/insertion_check.tcl > $(BUILD)/part/insertion/stripped.log 2>&1; then \
	  echo "part-insertion-check: the view without clock tree path arcs passed"; exit 1; fi
	@grep '^check:' $(BUILD)/part/insertion/stripped.log
	@grep -q '^check: FAIL' $(BUILD)/part/insertion/stripped.log

# Bad inputs to kcts::characterize on a hardened master
.PHONY: part-characterize-check
part-characterize-check:
	$(ROOT)/flow/partition/characterize_check.sh $(PART_CHECK_MASTER) $(PART_CHECK_SIZE)
