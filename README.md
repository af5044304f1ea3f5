# karratha-cts

karratha-cts builds the top-level clock trunk of a hierarchical chip whose partitions arrive hardened with their own
clock trees. In the top-level OpenROAD session, `kcts::export` writes the placed chip, the partitions' latency
tables and the channels to a problem file. The planner `kcts-plan` (C++17) plans a buffered trunk through the
channels and returns a change list of cells, sites and connections. `kcts::replay` applies the change list to a
fresh database, legalizes, routes the clock nets and writes a latency report that gives a reason for every entry
left out of balance. `kcts::characterize` writes the latency table of a hardened partition, one corner per process.
The commands and file formats are in `doc/specification.rst`, the review of the plan in `doc/design_review.rst`.
The user guide in `doc/` shows how to run the commands on a new chip, with the a1 run as a worked example.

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
extracted. Only the trunk's nets are routed in detail and extracted there, by replay. The full-size flows route and
extract everything. The r1 trunk stage prints unexplained rows of its latency report and goes on. The r1 bars are
printed and kept in `build/judge/r1/bars.json` as a report, and a missed bar does not fail the
test, but a judge error or a missing figure does. The software checks and the reduced chip run side by side
(`runs/ci-reduced.md`).

Two more targets serve the full-size records. `make view-hold ARRANGEMENT=a1` times the worst partition input
pins through the timing views, as post-tree repair sees them, and flat by the judge. `make top-picture` and
`make top-counts` draw the placement and count cells and memories.

## Results

All 32 bars are met on the full-size chip. `make full ARRANGEMENT=a1 TOP_THREADS=8` ran in one piece from a clean
clone at commit f21413f in 57.7 minutes (`runs/trunk-a1.md`) and again at 9863a5b, the head's code, in 55.6
minutes (`runs/trunk-a1-9863a5b.md`). Both rebuilt the same baseline (`runs/baseline-a1.md`): 120,514 cells, 26
memories, core period 1140 ps, worst slack -83.5 ps (7.3 %), with a 320 ps data transition limit in both top SDCs.
The figures below are from the 9863a5b run, judged by `flow/judge` in fresh `sta` processes.

| bar (func slow / func fast / test slow / test fast) | baseline | trunk | status |
|---|---|---|---|
| cross-partition skew at most 70 % of the baseline's | 329.0 / 194.3 / 158.8 / 105.5 ps | 31.8 / 20.5 / 31.8 / 20.9 ps | met (10 to 20 %) |
| no clock transition violation (60 ps) | 19 / 10 / 14 / 7 | 0 (worst 55.9 ps) | met |
| no clock capacitance or pulse-width violation | 0 | 0 | met |
| no cross-partition hold violation | 0 | 0 | met |
| cross-partition setup TNS no worse | 0 | 0 | met |
| insertion delay at most 105 % | 1099.0 / 610.8 / 827.4 / 467.7 ps | 673.6 / 387.5 / 705.9 / 405.3 ps | met |
| clock-cell area at most 103 % | 611.5 / 608.5 um2 | 607.6 / 607.4 um2 | met |

What is met and what is open:

| requirement | status |
|---|---|
| first release: full trunk in both modes on a1 | bars met at f21413f and 9863a5b; release 1.0 is not declared, because the layout items below are open |
| `make full ARRANGEMENT=a1` from a clean checkout | met at f21413f and 9863a5b |
| a reason for every entry left out of balance | open: 1 unexplained row at f21413f, 21 at 9863a5b |
| planned entry arrivals within 5 ps of replay and 10 ps of the chip | open: 37 and 62 of 72 rows at f21413f (all 72 once the per-clock offset is taken out); not measured at 9863a5b |
| legal placement, no new DRC violation, logic kept | placement, routing, grid and frozen pass on both tops; drc passes with stock-rule markers only, but the trunk has 90 more V5.M6.AUX.2 and 10 more M4.S.5 markers on the common windows; lvs 6 of 7 (signoff's wells rule); IR drop 24.5 % against 3.5 % |
| user guide | `doc/user_guide.rst`, figures from the f21413f run |
| second release: a2 and the netlist drop | not started |
| CI of about twenty minutes | met: rehearsals from clean clones passed at f21413f in 876 s and at 9863a5b in 839 s |

## Known issues

| item | status and reason |
|---|---|
| plan against replay and chip | At f21413f the plan's entry arrivals are within 5 ps of replay's at 37 of 72 rows and within 10 ps of the routed chip's at 62 of 72 (`runs/trunk-a1.md`). Replay extracts its trunk before any other net is routed, so it reads 4 to 21 ps earlier than the chip, which has coupling, while the trunk's wire figures (`flow/top/trunk_rc.tcl`) were fitted on the routed chip. Not measured at 9863a5b. |
| trunk routes through the top's routing | The global router gives the clock layers only to clock nets that reach no register, so the routing stage puts replay's guides back after its own global routing, for dont-touch nets whose pins all still lie under a guide on their own layer (release run: 42 nets). A net whose pin has moved is routed as a signal net, possibly on M2 and M3. The global router does not reserve room for the guides it gets back, which the detailed router then resolves (0 violations on a1). In replay the global router drops the rule on congested nets (GRT-0273, two nets on a1, one of them to `g_coder2`, whose entry slew is 49.7 ps in the chip against 22.8 ps in replay), and it can stop with GRT-0183, after which the trunk stage replays with that net left without the rule (one net in the release run). |
| entry slew window | The planner chooses entry launches by both edges' slews at slow, but replay's slews come out about 2 ps below the plan and the chip's up to 27 ps above replay's, so 8 rows of the release report are outside the window (`slew_window`), and `g_pipe3`'s falling edge is planned 0.5 ps below it (`slew_floor`). No step mends a slew below the window after the launch choice. Delay-cell launches were used for the first time in the release run. |
| latency report reasons | `derate_hold` is defined but the planner never gives it. `legalisation_shift` could not be planted in the tiny case, since replay refuses every misplaced cell. A pin flagged in one mode can come out unexplained in the other. On r1 in CI, 2 rows stay unexplained (`g_pipe0` rising at slow, 3.5 ps against a 3 ps tolerance), and the reduced chip's trunk stage prints them and goes on; the stop itself is covered by the Tcl test `reasons_trunk_stop`. |
| timing views against flat timing (R11, D1) | On cross-partition input pins the views read up to 22.6 ps (fast) and 37.6 ps (slow) more hold slack than flat timing, and the flow repairs hold to a 45 ps margin at each corner, which covers both. At the worst pin most of it is the capture partition's 5 % derate, which a view's hold check arc cannot carry (12.0 ps at fast, 23.5 ps at slow), and the late clock-to-output arc that the view also gives for hold. On pins fed from chip ports the views read 0 to 40 ps (fast) and 17 to 90 ps (slow) less slack on the trunk, and 164 to 401 ps less on the baseline, because the signoff SDC helper picks the mean-arrival reference of the port budgets among the top's own registers in `openroad` and among all registers in `sta`. |
| partition clock slews | The partition flow buffers long clock wires and upsizes clock drivers after the tree to hold 48 ps, and the tree is not balanced again, so imgpipe's internal insertion spread grew from 26 to 68 ps. |
| trunk routing rule | Only the spacing is doubled, because the kit's width tables allow no width between the minimum and five times it. The global router may drop the rule on a congested net, and signoff holds such nets to the LEF spacing only. |
| planner near the floor | With targets 1 to 5.5 ps above the floor, 16 development variants miss by at most 1.9 ps, and by 4.3 ps in one case 1 ps above the floor; pad steps below 15 to 25 ps do not exist in the library. |
| CI time | Rehearsals of `.ci/run` from clean clones took 876 s at f21413f (beside the release run's partitions) and 839 s at 9863a5b, with the reduced chip as the long pole (823 to 857 s) and the Tcl tests at about 300 s in the other lane. |
| reduced chip in CI | The reduced partitions and the r1 top stop after global routing and take parasitics estimated on the global routes; only the trunk nets are routed in detail and extracted, by replay. Full size routes and extracts. |
| DRC, LVS and IR drop | Run on the f21413f tops (`runs/trunk-a1.md`) and the 9863a5b trunk (`runs/trunk-a1-9863a5b.md`). signoff's drc passes with stock-rule markers only, on 185 of 924 windows; on the windows both runs checked the 9863a5b trunk has 90 more V5.M6.AUX.2 and 10 more M4.S.5 markers than the baseline, mostly on signal nets moved up to M6 around the trunk's spaced wires, so the bar of no new DRC marker is missed. LVS passes all but signoff's wells rule, which counts only the top's own tap cell (`signoff/wells.py` counts the LVT tap too and finds no untied well). Static IR drop of the trunk top is 24.5 % against the top's 3.5 % share, since the top's grid is M6 straps fed from the die's edge. The partitions were not checked, and the flow's `make lvs` fails as installed. |
| clock wire figures | `flow/top/rc.tcl` (clock wires) and `flow/top/trunk_rc.tcl` (the trunk's layers) were fitted by `make top-rc-fit` on the a1 tops of 9a4133b and are not refitted per run. The baseline's func skew rose from 272.7 / 161.4 to 335.0 / 195.7 ps when its tree was built with the new clock figure, which was not traced. |
| re-planning after a netlist drop | `-previous` is covered by no test or full-size run; the guide's trial used hand-shifted tables. |
| partition hold | Fast-corner hold inside the partitions is 8.9 to 16.7 ps after repair to 15 ps. |
| memories | The fakeram view is typical only and is derated 10 % at both corners; memory clock pins get no pulse-width check. |
| chip port hold | Left to flat timing for the reason given in the specification; no bar covers it (baseline -185.8 to +2.4 ps, trunk +4.9 to +26.9 ps in the release run). |
| test bench coverage | The full runs now wrap every lane's frame number past 255, hold the adaptive Rice parameter at 10, 11 and its cap, and fail on a coder mode write inside a frame; Rice cap and frame counter faults planted by hand in copies of the RTL fail the default seed. Left open: no rule or check covers when the frame number enable (0x801) may be written, the monitor's frame starts when the first result enters the coder's input FIFO, the reduced masters have neither feature, and RTL faults are not rows of the planted-fault table. |
| reduced RTL copies | The reduced configuration keeps its original blocks inside generate blocks (about 25 to 45 lines a master), so that CI's reduced chip did not change when the full masters grew. |
| utilisation | About 65 % counts the memories; standard cells beside them were at 52 to 55 % in the second partition run and were not measured again. |
| export timing pairs | Top-level wires come from placement estimates. KCTS-12 for a mode whose corner has no table cannot be reached through export's options. |
| test clock mux | Its enable flops have no reset, so both clocks must run at power-up. |
| unexplained rows at 9863a5b | With the corrected pair slacks the plan is balanced, and 21 rows (coder entries up to 8.7 ps early at func slow, 4 rows at each fast corner) have no nameable cause. Not traced. |
| chip-port paths | The planner does not see chip-port paths; at f21413f chip setup was 16.2 ps worse than the baseline's on a configuration input (at 9863a5b it is -9.6 against -83.5 ps). |
| planned slew margin | The 85 % planned limit is not assured on the chip (worst 55.9 ps at 9863a5b, 58.5 ps at f21413f). |
