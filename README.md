# karratha-cts

karratha-cts builds the top-level clock trunk of a hierarchical chip whose partitions arrive hardened with their own
clock trees. In the top-level OpenROAD session, `kcts::export` writes the placed chip, the partitions' latency
tables and the channels to a problem file. The planner `kcts-plan` (C++17) plans a buffered trunk through the
channels and returns a change list of cells, sites and connections. `kcts::replay` applies the change list to a
fresh database, legalizes, routes the clock nets and writes a latency report that gives a reason for every entry
left out of balance. The commands and file formats are in `doc/specification.rst`.

The tool is judged on a test chip (`imgchip`, described in `doc/testchip.rst`) against the stock tree builder: the
worst skew between registers in different partition instances must drop at least 30 % below the baseline's, at both
corners and in both modes, with no clock-rule violation.

## Build and test

The tools are those of the machine: OpenROAD, OpenSTA, Yosys, Verilator and OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`, default `/opt/orfs/flow`). The planner needs CMake, a C++17 compiler, Boost headers and
zlib.

| command | what it does |
|---|---|
| `make planner` | builds `build/planner/kcts-plan` |
| `make test` | the test command: RTL lint and simulation, planner and judge tests, the reduced chip through baseline and trunk with the judge, Tcl tests and the planted faults |
| `make full ARRANGEMENT=a1` | the full-size chip: partitions, baseline, trunk and judge, from a clean checkout |

`build/` holds every output. CI runs `.ci/run`, which installs the packages above and calls `make test`.

## Status

Nothing has been run at full size yet. What is met and what is open is listed below, with the run that gave each
figure.

## Known issues

| item | status and reason |
|---|---|
| full-size a1 baseline and trunk | not run yet |
