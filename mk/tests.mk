# tests: planner black-box tests and Tcl command tests, through ctest

TESTS_CMAKE := $(BUILD)/tests/cmake

.PHONY: unit-test tcl-test tests-configure
tests-configure:
	cmake -S tests -B $(TESTS_CMAKE) -DKCTS_BUILD=$(BUILD) -DKCTS_PLAN=$(BUILD)/planner/kcts-plan

# Two tests at a time, and each planner run on one thread
unit-test: tests-configure
	ctest --test-dir $(TESTS_CMAKE) -L unit -j 2 --output-on-failure

tcl-test: tests-configure
	ctest --test-dir $(TESTS_CMAKE) -L tcl -j 2 --output-on-failure
