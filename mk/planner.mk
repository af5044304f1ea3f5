# kcts-plan, built with CMake into build/planner
PLANNER_BUILD := $(BUILD)/planner
PLANNER_JOBS := 3

.PHONY: planner planner-test
planner:
	cmake -S $(ROOT)/planner -B $(PLANNER_BUILD) -DCMAKE_BUILD_TYPE=Release
	cmake --build $(PLANNER_BUILD) -j $(PLANNER_JOBS)

planner-test: planner
	ctest --test-dir $(PLANNER_BUILD) --output-on-failure -j $(PLANNER_JOBS)
