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
clone at commit d828bb7 (`runs/trunk-a1.md`) without `KCTS_ALLOW_UNEXPLAINED`; the head's code differs from it only by a
tidy (a1bab1c) after which replay of the a1 change list gave the same report and a CI rehearsal passed in 649 s. The run rebuilt
the frozen baseline (`runs/baseline-a1.md`): 120,514 cells, 26 memories, core period 1140 ps, worst slack -83.5 ps
(7.3 %), with a 320 ps data transition limit in both top SDCs. The figures below are from that run, judged by
`flow/judge` in fresh `sta` processes.

| bar (func slow / func fast / test slow / test fast) | baseline | trunk | status |
|---|---|---|---|
| cross-partition skew at most 70 % of the baseline's | 329.0 / 194.3 / 158.8 / 105.5 ps | 44.7 / 31.9 / 43.4 / 32.0 ps | met (14 to 30 %) |
| no clock transition violation (60 ps) | 19 / 10 / 14 / 7 | 0 (worst 54.5 / 43.0 ps) | met |
| no clock capacitance or pulse-width violation | 0 | 0 | met |
| no cross-partition hold violation | 0 | 0 | met |
| cross-partition setup TNS no worse | 0 | 0 | met |
| insertion delay at most 105 % | 1099.0 / 610.8 / 827.4 / 467.7 ps | 674.8 / 391.4 / 706.9 / 409.0 ps | met |
| clock-cell area at most 103 % | 611.5 / 608.5 um2 | 607.8 / 607.5 um2 | met |

What is met and what is open:

| requirement | status |
|---|---|
| first release: full trunk in both modes on a1 | all 32 bars met at d828bb7; release 1.0 is not declared, because the items marked open below are |
| `make full ARRANGEMENT=a1` from a clean checkout | met at d828bb7 (48.9 minutes) |
| a reason for every entry left out of balance | met on a1: no unexplained row of 152 (9 at cb29f3c, 21 at 9863a5b); open on r1 in CI (2 rows at func slow) |
| planned entry arrivals within 5 ps of replay and 10 ps of the chip | open: 47 and 63 of the 72 partition-entry rows (107 and 143 of all 152 rows), `make top-accuracy` |
| entry slew window at every entry | open: held in the plan and in replay's report at 8 of 9 entries (`g_pipe3` 16.9 ps, `slew_floor`); on the chip `g_coder2` reads 48.0 ps, `g_pipe1` 19.4 ps and `g_pipe3` 17.4 ps at slow |
| legal placement, logic kept | met: signoff's placement, routing and grid pass on both tops and frozen on the trunk; antenna N/A (the kit has no antenna rules) |
| no new DRC violation | open: signoff's drc passes both tops with stock-rule markers only; over the whole die the trunk top has 12 more M5.S.5 marker edges than the baseline (32 against 20, all between two signal nets), and no more M4.S.5 or V5.M6.AUX.2 |
| LVS and static IR drop of the trunk top | LVS 6 of 7 items (signoff's wells rule, see known issues); IR drop 24.5 % against the top's 3.5 % share, open |
| user guide | `doc/user_guide.rst`, figures from the release run |
| second release: a2 and the netlist drop | not started |
| CI of about twenty minutes | met: the last landing passed CI in 705 s; a rehearsal from a clean clone at d828bb7 passed in 782 s |

## Known issues

| item | status and reason |
|---|---|
| plan against replay and chip | At d828bb7 the planned arrivals of the partition entries are within 5 ps of replay's at 47 of 72 rows and within 10 ps of the routed chip's at 63 of 72 (`make top-accuracy`, `runs/trunk-a1.md`). Two causes were measured. The divided-clock sinks arrive 5 to 8 ps later against their plan than the core clock's in replay, because the moved bypass mux takes the slew of its select nets (see bypass mux selects). Replay's trunk nets carry the neighbours' capacitance that the wire figures average over routed chips, while the actual neighbours add between none and 86 % to a net's extracted capacitance (`kcts_8_net1` to `g_coder2`: 10.3 fF in the chip, 5.5 fF alone), so the chip reads -7.1 to +9.3 ps against replay. |
| trunk routes through the top's routing | The global router gives the clock layers only to clock nets that reach no register, so the routing stage puts replay's guides back after its own global routing, for dont-touch nets whose pins all still lie under a guide on their own layer (release run: 62 of 64 nets). A net whose pin has moved is routed as a signal net, possibly on M2 and M3. The global router does not reserve room for the guides it gets back, which the detailed router then resolves (0 violations on a1). In replay the global router drops the rule on congested nets (GRT-0273, `kcts_6_net0` and `kcts_8_net1` on a1, both into coder entries beside their line buffers; a zero layer adjustment for replay's global routing did not keep it), and it can stop with GRT-0183, after which the trunk stage replays with that net left without the rule. |
| entry slew window | The plan holds the window at 8 of 9 entries at slow; `g_pipe3` is planned at 17.2 ps behind a BUFx4 repeater 5 um away, where no buffer of the library reaches 20 ps (`slew_floor`). Replay's report has the same one entry outside (`slew_window`). On the chip the neighbours move entry slews by -3 to +20 ps against replay, so `g_coder2` reads 48.0 ps (replay 27.9 ps), `g_pipe1` 19.4 ps and `g_pipe3` 17.4 ps. No step leaves margin inside the window for that. |
| latency report reasons | `derate_hold` is defined but the planner never gives it. `legalisation_shift` could not be planted in the tiny case, since replay refuses every misplaced cell. A pin flagged in one mode can come out unexplained in the other. On r1 in the CI rehearsal at d828bb7, 2 rows at func slow are unexplained (none at 517bca9); the reduced chip's trunk stage prints them and goes on, and the stop itself is covered by the Tcl test `reasons_trunk_stop`. |
| timing views against flat timing (R11, D1) | On cross-partition input pins the views read up to 22.6 ps (fast) and 37.6 ps (slow) more hold slack than flat timing, and the flow repairs hold to a 45 ps margin at each corner, which covers both. At the worst pin most of it is the capture partition's 5 % derate, which a view's hold check arc cannot carry (12.0 ps at fast, 23.5 ps at slow), and the late clock-to-output arc that the view also gives for hold. On pins fed from chip ports the views read 0 to 40 ps (fast) and 17 to 90 ps (slow) less slack on the trunk, and 164 to 401 ps less on the baseline, because the signoff SDC helper picks the mean-arrival reference of the port budgets among the top's own registers in `openroad` and among all registers in `sta`. |
| partition clock slews | The partition flow buffers long clock wires and upsizes clock drivers after the tree to hold 48 ps, and the tree is not balanced again, so imgpipe's internal insertion spread grew from 26 to 68 ps. |
| trunk routing rule | Only the spacing is doubled, because the kit's width tables allow no width between the minimum and five times it. The global router may drop the rule on a congested net, and signoff holds such nets to the LEF spacing only. |
| planner near the floor | With targets 1 to 5.5 ps above the floor, 16 development variants miss by at most 1.9 ps, and by 4.3 ps in one case 1 ps above the floor; pad steps below 15 to 25 ps do not exist in the library. |
| CI time | The last landing passed CI in 705 s. Rehearsals of `.ci/run` from clean clones with an empty HOME passed at 517bca9 in 971 s and at d828bb7 in 782 s, both beside a release run, with the reduced chip as the long pole (958 and 770 s) and the Tcl tests at 403 and 277 s in the other lane. |
| reduced chip in CI | The reduced partitions and the r1 top stop after global routing and take parasitics estimated on the global routes; only the trunk nets are routed in detail and extracted, by replay. Full size routes and extracts. |
| DRC, LVS and IR drop | Run on the release tops of d828bb7 (`runs/trunk-a1.md`). signoff's drc passes both with stock-rule markers only, on 185 of 924 windows drawn from each top's wiring. The flow's deck tests V5.M6.AUX.2 for flush vertical edges under the horizontal M6, so it flags every V5, power grid included, and signoff counts those markers as stock ones. On the 165 windows both runs drew, the trunk then has 109 more of them (1,177 V5 cuts on signal nets against 1,019 on signal and clock nets in the baseline, none on trunk nets), 4 more M4.S.5 and 4 more M5.S.5. `make signoff-rules` counts the three rules over the whole die with V5.M6.AUX.2 on horizontal edges: M4.S.5 594 baseline, 592 trunk; M5.S.5 20, 32; V5.M6.AUX.2 0, 0. So the trunk top has 12 more M5.S.5 marker edges (6 places, all between two signal nets, one within 1 um of a trunk wire), and the bar of no new DRC marker is missed there; the trunks of cb29f3c and of 03fc4bc's plan had 30 and 20. They come from the detailed router's line-end patches and staggered via pads on adjacent tracks. Extending or trimming those line ends removed all of them on both tops in a trial on the GDS alone, which would have to be built as a database step after routing. LVS passes all but signoff's wells rule, which counts only the top's own tap cell (tried again at cb29f3c and d828bb7, same result; `signoff/wells.py` counts the LVT tap too and finds no untied well). Static IR drop of the trunk top is 24.5 % against the top's 3.5 % share, since the top's grid is M6 straps fed from the die's edge; the tool does not change the grid. The partitions were not checked, and the flow's `make lvs` fails as installed. |
| clock wire figures | `flow/top/rc.tcl` (clock wires) and `flow/top/trunk_rc.tcl` (the trunk's layers) were fitted by `make top-rc-fit` on the a1 tops of 9a4133b and are not refitted per run. The baseline's func skew rose from 272.7 / 161.4 to 335.0 / 195.7 ps when its tree was built with the new clock figure, which was not traced. |
| re-planning after a netlist drop | `-previous` is covered by no test or full-size run; the guide's trial used hand-shifted tables. |
| partition hold | Fast-corner hold inside the partitions is 8.9 to 16.7 ps after repair to 15 ps. |
| memories | The fakeram view is typical only and is derated 10 % at both corners; memory clock pins get no pulse-width check. |
| chip port hold | Left to flat timing for the reason given in the specification; no bar covers it (baseline -185.8 to +2.4 ps, trunk +4.9 to +26.9 ps in the f21413f release run). At d828bb7 chip hold is +16.4 ps at slow and -2.2 ps at fast (baseline -180.0 and -113.6 ps); the path at fast was not traced. |
| test bench coverage | The full runs now wrap every lane's frame number past 255, hold the adaptive Rice parameter at 10, 11 and its cap, and fail on a coder mode write inside a frame; Rice cap and frame counter faults planted by hand in copies of the RTL fail the default seed. Left open: no rule or check covers when the frame number enable (0x801) may be written, the monitor's frame starts when the first result enters the coder's input FIFO, the reduced masters have neither feature, and RTL faults are not rows of the planted-fault table. |
| reduced RTL copies | The reduced configuration keeps its original blocks inside generate blocks (about 25 to 45 lines a master), so that CI's reduced chip did not change when the full masters grew. |
| utilisation | About 65 % counts the memories; standard cells beside them were at 52 to 55 % in the second partition run and were not measured again. |
| export timing pairs | Top-level wires come from placement estimates. KCTS-12 for a mode whose corner has no table cannot be reached through export's options. |
| test clock mux | Its enable flops have no reset, so both clocks must run at power-up. |
| unexplained rows | None at d828bb7 on a1 (worst balance error 2.3 ps). The run at cb29f3c had 9, top-level registers behind four HB4xp67 delay-cell pads, whose short nets extracted up to 0.1 fF above the planner's per-um figure; the planner now counts 0.03 fF a pin (the mean of those nets, 0.019 to 0.048 fF a pin), so a pad net that extracts well above the mean can still leave a row near the tolerance. |
| chip-port paths | The planner does not see chip-port paths; at f21413f chip setup was 16.2 ps worse than the baseline's on a configuration input (at d828bb7 it is +3.7 against -83.5 ps). |
| planned slew margin | The 85 % planned limit is not assured on the chip (worst clock slew 54.5 ps at d828bb7, inside `g_coder0`; 56.2 ps at `kcts_8_repeater0/A` at cb29f3c). |
| bypass mux selects | The planner moves the bypass mux to the top of the divided clock's tree, 170 um from the test-mode logic on a1, so its select nets run about 230 um on M2 with slews of 250 and 466 ps at d828bb7 (396 and 642 ps at cb29f3c; the data limit is 320 ps, and constant nets are not repaired by either flow). The timer gives the mux output the worst slew over all its inputs (33.5 ps on the chip against 18.0 ps planned from the clock input), and replay's divided-clock offset is 5 to 8 ps above the core clock's at slow. Leaving the mux in place gave a plan with 431 ps of skew; buffering the selects beside the mux would need replay to edit nets that carry no clock, which it refuses. |
| replay's neighbour allowance | Replay raises each trunk net's extracted capacitance to the wire figures for its route. No test plants a case for it; it runs on r1 in CI and on a1. A net whose extraction is above the figure keeps its own, as most pad nets under 1 um do. |
| channel blocked for cells | A probe with cells blocked over most of a 200 um channel (`entry_repeater_master`'s problem, not committed) gave 193 BUFx16f repeaters piled at both ends and an entry arrival above the insertion cap, flagged only `corner_conflict` and `legalisation_shift`; in the same problem `kcts-retime` reads 82 ps at the root buffer's input. Neither was traced. |
