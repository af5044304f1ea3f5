# karratha-cts

karratha-cts builds the top-level clock trunk of a hierarchical chip whose partitions arrive hardened with their own
clock trees. In the top-level OpenROAD session, `kcts::export` writes the placed chip, the partitions' latency
tables and the channels to a problem file. The planner `kcts-plan` (C++17) plans a buffered trunk through the
channels and returns a change list of cells, sites and connections. `kcts::replay` applies the change list to a
fresh database, legalizes, routes the clock nets and writes a latency report that gives a reason for every entry
left out of balance. `kcts::characterize` writes the latency table of a hardened partition, one corner per process.
The commands and file formats are in `doc/specification.rst`, the review of the plan in `doc/design_review.rst`.

The tool is judged on a test chip (`imgchip`, described in `doc/testchip.rst`) against the stock tree builder with
its repair on (the baseline): the worst skew between registers in different partition instances must drop at least
30 % below the baseline's, at both corners and in both modes, with no clock-rule violation, no cross-partition hold
violation, setup TNS no worse, insertion delay at most 5 % and clock-cell area at most 3 % above the baseline's.

## Build and test

The tools are those of the machine: OpenROAD and OpenSTA, Yosys with read_slang, Verilator and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`). The planner needs CMake, a
C++17 compiler, Boost headers and zlib, which `.ci/run` installs.

| command | what it does |
|---|---|
| `make planner` | builds `build/planner/kcts-plan` |
| `make test` | the test command (below) |
| `make full ARRANGEMENT=a1` | the full-size chip from a clean checkout: partitions, baseline, trunk and judge |

`make test` runs RTL lint and the self-checking testbench, the planner's unit tests, the black-box planner tests,
the judge tests, the reduced chip (`r1`: two pipelines, a coder and the merge, reduced masters) through the baseline
and the trunk flow with the judge, the mode constraint check, the Tcl command tests and the planted faults
(`faults/table.tsv`, each of which must be caught). CI runs it through `.ci/run` with an empty HOME. Every output
goes to `build/`.

The reduced chip is not routed in detail. Its masters (`PART_DEPTH=global`) and the r1 top in both flows
(`TOP_DEPTH=global`) stop after global routing, and their SPEF is estimated on the global routes instead of
extracted, so CI covers neither detailed routing nor extraction. The full-size flows route and extract as before.
The r1 bars are printed and kept in `build/judge/r1/bars.json` as a report, and a missed bar does not fail the
test, but a judge error or a missing figure does. The software checks and the reduced chip run side by side, and
a clean clone passed `make test` in 20.5 minutes on a shared machine (`runs/ci-reduced.md`).

## Results

The figures below come from the full-size a1 chip at a core period of 1250 ps, with the flow and tool at commit
0a2b1ab and the mode SDCs of a5e34e9 (`runs/baseline-a1-1250.md`, `runs/trunk-a1.md`). Both flows were judged by
`flow/judge` in fresh `sta` processes, one per mode and corner, on the routed and extracted chip with 5 % derates.

| bar (every mode and corner) | baseline | trunk | status |
|---|---|---|---|
| cross-partition skew at most 70 % of the baseline's | 210.5 / 136.6 / 154.4 / 115.0 ps | 74.9 / 38.9 / 37.5 / 26.4 ps | met (23 to 36 %) |
| no clock transition violation | 99 / 39 / 97 / 39 | 78 / 22 / 78 / 22 | open: every trunk violation is inside a partition |
| no clock capacitance or pulse-width violation | 0 | 0 | met |
| no cross-partition hold violation | 7 / 36 / 7 / 36 | 0 | met |
| cross-partition setup TNS no worse | 0 | 0 | met |
| insertion delay at most 105 % | 1012.2 / 575.0 / 915.5 / 532.9 ps | 605.0 / 357.5 / 598.5 / 359.7 ps | met |
| clock-cell area at most 103 % | 562.4 / 559.3 um2 | 557.6 / 557.4 um2 | met |

Columns are func slow, func fast, test slow and test fast. 28 of the 32 bars are met. The plan took 190 s, export
28 s and replay 432 s. The trunk top passes `signoff run --only placement,routing,frozen` (logic kept against the
placed start database), and the baseline top passes `--only placement,routing`.

What is met and what is open:

| requirement | status |
|---|---|
| trunk against the calibrated 1180 ps baseline | run once by the top flow: skew 74.0 / 43.1 / 29.6 / 19.4 ps against 216.2 / 138.9 / 155.1 / 116.0 ps, 28 of 32 bars met, the misses again clock transitions (`runs/trunk-a1.md`, second run; no layout checks yet) |
| first release: full trunk in both modes on a1 | run once; skew, hold, TNS, insertion and area bars met; transition bar open (partitions) |
| baseline's worst negative slack at 5 to 10 % of the period | met at 1180 ps (-89.0 ps, 7.5 %, `runs/baseline-a1.md`); the table above is at 1250 ps (3.6 %) |
| chip of about 118,000 cells | open: 108,130 cells (8 % under) |
| second release: a2 and the netlist drop | not started |
| CI of about twenty minutes | met: 1218 s in a rehearsal from a clean clone at dc0b8e5 |

## Known issues

| item | status and reason |
|---|---|
| clock transition bar | Missed in both flows by the partitions' own trees (up to 130 ps against 60 ps at the slow corner). The partition flow's `set_max_transition -clock_path` is ignored by OpenSTA, so their tree builder and repair never saw the limit. The fix is in the partition flow (a limit the tools apply, then a new hardening). |
| planner delay model | The judged a1 runs used an earlier planner, whose replayed entries arrived 23 to 62 ps later than planned (the coders worst). Export leaves the divider's output net out of `clock_nets`, so the divided branch was timed through the bypass leg; the planner (1a6ab8c) now rebuilds that net from the clock cells' pins and models load waveforms and repeaters beside halos. Replaying its a1 plan (not yet routed and judged) gives an entry-error spread of 2.7 ps (slow) and 4.1 ps (fast), but every entry still arrives 15 to 20 ps late, the root slew is taken as 10 ps where the SDC sets 20 ps, and the worst entry slew is 50 ps against a window top of 45 ps. Export should list the divider's output net and pass the port's input transition. |
| pair flag reason | A pair that had enough hold before the trunk but ends below the margin through the derate on the unshared trunk has no reason of its own; the planner gives `scheduled_offset` or `corner_conflict`. Hold flags are listed per pin pair, which makes the list long (about 470 on a development case). |
| settings of the a1 trunk run | The plan used hand-set targets (30 and 20 ps skew, 1500 and 900 ps cap) because the baseline was not judged yet; the top flow's settings file derives them from the baseline. |
| period calibration | The checked trunk figures (layout and logic checks) are at 1250 ps, where the baseline's worst slack is 3.6 % of the period. The trunk run against the 1180 ps baseline has figures only. |
| cell count | The chip has 108,130 cells against about 118,000; the partition RTL comes out 5 to 13 % under each master's target. |
| trunk supply pins in the a1 run | Replay left the 44 trunk cells' VDD and VSS unconnected (fixed after the run; the judged database was not rebuilt). |
| replay latency report | Achieved arrivals come from parasitics estimated on the global routes, not from extraction. Rows without a planner reason are marked unexplained (92 on a1), and the out-of-tolerance count is per edge while the entry count is per pin. |
| trunk routing rule | Only the spacing is doubled, because the kit's width tables allow no width between the minimum and five times it. The global router may drop the rule on a congested net, and signoff holds such nets to the LEF spacing only. |
| planner near the floor | With targets 1 to 5.5 ps above the floor, 16 development variants miss by at most 1.9 ps, and by 4.3 ps in one case 1 ps above the floor; pad steps below 15 to 25 ps do not exist in the library. A plan takes 45 to 80 s on one thread there and about 3 minutes on a1. |
| reduced chip in CI | The reduced partitions and the r1 top stop after global routing and take parasitics estimated on the global routes; full size routes and extracts. |
| CI time | A rehearsal of `.ci/run` from a clean clone took 1218 s, about the twenty-minute aim, with the software checks and the reduced chip in two lanes side by side. |
| one pair's hold from the views against flat timing (R11) | not run |
| repair arrivals against the judge's (D1) | not compared |
| DRC, LVS and IR drop | not run on the partitions or the top; the flow's `make lvs` fails as installed |
| partition hold | Fast-corner hold inside the partitions is 9.6 to 12.0 ps after repair to 15 ps. |
| memories | The fakeram view is typical only and is derated 10 % at both corners; memory clock pins get no pulse-width check. |
| chip port hold | Left to flat timing; the repair sessions skip it and no bar covers it. |
| utilisation | About 65 % counts the memories; standard cells beside them are at 52 to 55 %. |
| export timing pairs | Top-level wires come from placement estimates. KCTS-12 for a mode whose corner has no table cannot be reached through export's options. |
| test clock mux | Its enable flops have no reset, so both clocks must run at power-up. |
