# test: the README's test command, run by CI

.PHONY: test
test: planner
	$(MAKE) rtl-lint rtl-sim
	$(MAKE) planner-test unit-test judge-test
	$(MAKE) reduced-chip
	$(MAKE) sdc-check
	$(MAKE) tcl-test
	$(MAKE) faults-check
