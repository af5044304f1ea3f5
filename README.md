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
| `make full ARRANGEMENT=a1` | the full-size chip from a clean checkout: partitions, both baselines, trunk and judge (also `ARRANGEMENT=a2`) |
| `make full-drop ARRANGEMENT=a2 DROP=entcoder` | a2, then the coder's netlist drop on a2's placed top: its baselines, the trunk re-planned with `-previous` and planned anew, and the judge |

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

Every trunk is judged against two baselines built on the same placed top: the stock flow as frozen (`baseline`) and
the same flow with the platform's own clock wire figures (`stockwires`). The skew bar holds against the lower of
the two skews at each mode and corner, and every other bar against the frozen baseline. Release 2.0 is not
declared: a2 misses three targets, and the one-piece release runs from a clean clone were not made.

### a2

Run in a working checkout on the commits named in `runs/baseline-a2.md` and `runs/trunk-a2.md`: 138,767 cells
and 32 memories as placed, core period 1420 ps, baseline worst slack -110.0 ps (7.7 %). 28 of 32 bars are met.

| bar (func slow / func fast / test slow / test fast) | lower baseline | trunk | status |
|---|---|---|---|
| cross-partition skew at most 70 % | 255.8 / 131.9 / 119.0 / 83.8 ps | 50.9 / 45.5 / 52.0 / 45.5 ps | met (20 to 54 %) |
| no clock transition violation (60 ps) | 17 / 10 / 15 / 8 | 1 / 1 / 1 / 1 (74.4 / 67.6 ps) | not met |
| no clock capacitance, pulse-width or cross-partition hold violation | 0 | 0 | met |
| cross-partition setup TNS no worse | 0 | 0 | met |
| insertion delay at most 105 % | 963.7 / 521.3 / 765.0 / 435.0 ps | 690.4 / 404.4 / 722.3 / 420.6 ps | met |
| clock-cell area at most 103 % | 675.0 / 671.7 um2 | 670.4 / 670.2 um2 | met |

signoff's placement, routing and grid pass on both tops, frozen on the trunk and drc on both, and over the whole
die the trunk adds no marker (M4.S.5 472 / 472, M5.S.5 and V5.M6.AUX.2 0 / 0). LVS passes 6 of 7 items (the
wells tool row, 0 untied wells by `signoff/wells.py`), and static IR drop on the trunk top is 38.5 %.
The one violation is the 103 um trunk net `kcts_43_net0`, which the router took under the power grid's via stacks,
down to M2 every 5.4 um (3,093 ohm on the chip against 1,919 ohm for its route at the wire figures). The latency
report has 16 unexplained rows, and the chip arrives 10 to 21 ps later than the plan at most entries (see the
known issues).

### a2 after the netlist drop

The coder's netlist drop (clock-gated input FIFOs, latency +15.8 ps at slow and +9.3 ps at fast) on a2's placed
top, run in a working checkout (`runs/drop-a2.md`). Its baseline at 1420 ps had -64.1 ps (4.5 %), so the drop
runs at 1360 ps (-100.1 ps, 7.4 %). a2's change list is refused against the drop's problem (KCTS-30), and timed
against the drop's tables it leaves every coder row 9 to 19 ps out of balance. The re-plan with `-previous` took
4.6 s and kept all 60 cells on their sites, since no pin pair left the a2 plan's worst skew. A fresh plan of the
same problem (82.3 s) kept 17 cells and changed 53 of 64 nets. Both meet 28 of 32 bars and miss the clock
transition bar at the same net as a2:

| bar (func slow / func fast / test slow / test fast) | lower baseline | re-plan | fresh plan |
|---|---|---|---|
| cross-partition skew at most 70 % | 274.4 / 142.7 / 151.9 / 97.4 ps | 45.0 / 43.7 / 45.0 / 43.7 ps | 46.4 / 41.5 / 49.1 / 41.5 ps |
| no clock transition violation | 17 / 10 / 15 / 8 | 1 each (74.4 / 67.6 ps) | 1 each (87.6 / 81.6 ps) |
| other bars | | met | met |

On the re-plan's top signoff's placement, routing, grid and frozen pass, drc passes on it and on the drop's
baseline top, and over the whole die the trunk adds no marker (M4.S.5 490 against 492).

### a1

Release 1.0 on a1. All 32 bars are met on the full-size chip. In a working checkout at 3d73a35 the a1 baseline was
rebuilt as the same database (MD5 7e154a61), its comparison baseline was built (func skew 246.4 / 149.5 ps, test
159.3 / 105.8 ps, `runs/stockwires-a1/`), and the trunk was planned again with the planner of 3d73a35 against
the lower skew of the two: the same 61 cells, no unexplained row, 32 of 32 bars with the figures below. Two targets are not met and are listed below: the
entry slew window at three entries of the routed chip, after the trials of `runs/entry-slew-a1.md`, and the top's
share of the static IR-drop budget, which the test chip's grid misses with or without the trunk. `make full ARRANGEMENT=a1 TOP_THREADS=8` ran in one
piece from a clean clone at commit e6a7cf0 (`runs/trunk-a1.md`) in 59.7 minutes, beside a CI rehearsal for its
first 17, without `KCTS_ALLOW_UNEXPLAINED`. It rebuilt the frozen baseline (`runs/baseline-a1.md`) as the same
database: 120,514 cells, 26 memories, core period 1140 ps, worst slack -83.5 ps (7.3 %), with a 320 ps data
transition limit in both top SDCs. The figures below are from that run, judged by `flow/judge` in fresh `sta`
processes, and the layout checks ran on its two routed tops. The commits after e6a7cf0 add the comparison baseline, arrangement periods, the drop path, the re-plan and the
`route_resistance` reason; at 3d73a35 the a1 trunk stage gave the same change list and the judge the same figures.

| bar (func slow / func fast / test slow / test fast) | baseline | trunk | status |
|---|---|---|---|
| cross-partition skew at most 70 % of the baseline's | 329.0 / 194.3 / 158.8 / 105.5 ps | 40.9 / 28.2 / 40.9 / 28.2 ps | met (12 to 27 %) |
| no clock transition violation (60 ps) | 19 / 10 / 14 / 7 | 0 (worst 55.7 / 45.3 ps) | met |
| no clock capacitance or pulse-width violation | 0 | 0 | met |
| no cross-partition hold violation | 0 | 0 | met |
| cross-partition setup TNS no worse | 0 | 0 | met |
| insertion delay at most 105 % | 1099.0 / 610.8 / 827.4 / 467.7 ps | 675.5 / 388.2 / 709.3 / 406.5 ps | met |
| clock-cell area at most 103 % | 611.5 / 608.5 um2 | 607.1 / 606.9 um2 | met |

What is met and what is open:

| requirement | status |
|---|---|
| first release: full trunk in both modes on a1 | release 1.0: all 32 bars met at e6a7cf0; the entry slew window below is not met, after the trials of `runs/entry-slew-a1.md` |
| `make full ARRANGEMENT=a1` from a clean checkout | met at e6a7cf0 (59.7 minutes) |
| a reason for every entry left out of balance | met on a1 (no unexplained row of 152 at e6a7cf0, nor in the re-run at 3d73a35) and on r1 in CI; not met on a2 and its drop: 16 unexplained rows (a2), 16 (re-plan) and 18 (fresh plan), see the known issues |
| planned entry arrivals within 5 ps of replay and 10 ps of the chip | met on a1: 72 of 72 partition-entry rows each (`make top-accuracy`, `runs/trunk-a1.md`); not met on a2: replay 32 to 40 of 40 rows per mode and corner, chip 17 to 32 of 40 (`runs/trunk-a2.md`) |
| entry slew window (20 to 45 ps) at every entry | not met: the plan and replay hold it at 8 of 9 entries (`g_pipe3` 16.9 ps, `slew_floor`); on the chip `g_coder1` reads 51.0 ps, `g_pipe1` 19.3 ps and `g_pipe3` 16.7 ps at slow. Best figures and cause in the known issues |
| legal placement, logic kept | met: signoff's placement, routing and grid pass on both tops and frozen on the trunk; antenna N/A (the kit has no antenna rules) |
| no new DRC violation | met: signoff's drc passes both tops with stock-rule markers only, and over the whole die the trunk top has no marker that the baseline lacks (M4.S.5 470 / 470, all inside the partitions; M5.S.5 and V5.M6.AUX.2 on horizontal edges 0 / 0), after the GDS step lengthens the line ends that the router left short (72 and 78 edits) |
| LVS and static IR drop of the trunk top | run: LVS 6 of 7 items, signoff's wells item open as a tool limit (`signoff/wells.py` finds no untied well); IR drop 24.5 % against the top's 3.5 % share, not met, on the baseline top as on the trunk's (the test chip's grid, see known issues) |
| user guide | `doc/user_guide.rst`, figures from the release run |
| second release: a2 and the netlist drop | open: a2 built and judged (28 of 32 bars), the drop built and judged (see above); release 2.0 not declared, and the one-piece release runs from a clean clone were not made |
| CI of about twenty minutes | met: the last landing passed CI in 898 s; clean-clone rehearsals with an empty HOME passed at 6862792 in 1185 s (beside full-size runs) and at 5b7aa74 in 738 s |

## Known issues

| item | status and reason |
|---|---|
| plan against replay and chip | Met on a1 at 4398d92 (152 of 152 rows within 5 ps of replay and 10 ps of the chip, `runs/trunk-a1.md`). On a2 every partition-entry row is within both, and of all 160 rows 158 are within 10 ps of the chip: the rising edge of `core_sync[0]` and `[1]` at func slow arrives 10.7 ps before the plan (`runs/trunk-a2.md`), so `make top-accuracy` fails there. On the earlier masters a2 missed by up to 21.7 ps (`runs/trunk-a2-0f24f58.md`), for two causes that are unchanged and were not seen on the new trunks: the detailed router steps trunk nets on M4 down to M2 under the power grid's via stacks, 0.25 um every 5.4 um along a track, which neither the planner nor replay sees (the top grid joins its M2 rails to the M5 straps at every crossing), and the planner's 0.03 fF a pin for the shapes at each pin is above what pad nets extract (+0.0145 fF on a1, -0.001 fF on a2 then), so replay ran 0.3 to 1.4 ps a pad ahead of the plan behind weak delay cells; 0.01 fF, tried once, planned a worse trunk and was not kept. On its own parasitics OpenSTA puts every trunk pin within 0.3 ps of the planner's model. |
| trunk routes through the top's routing | The global router gives the clock layers only to clock nets that reach no register, so the routing stage puts replay's guides back after its own global routing, for dont-touch nets whose pins all still lie under a guide on their own layer (release run: 62 of 64 nets). A net whose pin has moved is routed as a signal net, possibly on M2 and M3. The global router does not reserve room for the guides it gets back, which the detailed router then resolves (0 violations on a1). In replay the global router drops the rule on congested nets (GRT-0273, `kcts_6_net0` and `kcts_8_net1` on a1, both into coder entries beside their line buffers; a zero layer adjustment for replay's global routing did not keep it), and it can stop with GRT-0183, after which the trunk stage replays with that net left without the rule. |
| entry slew window | Not met, after the trials of `runs/entry-slew-a1.md` (five routed or planned changes on the earlier masters, and one more plan-only trial at e6a7cf0). At 4398d92, slow corner: on the a1 chip `g_coder1` reads 53.3 ps (plan 42.1, replay 43.7 ps) and `g_coder2` 45.1 ps (plan 28.6, replay 28.7 ps); on the a2 chip `g_pipe5` reads 16.9 ps, below the window, as planned and flagged (`slew_floor`). Cause: the two coder entries read 9.6 and 16.4 ps more on the chip than in replay, from coupling of their last nets to the top-level `code_data` bus, which replay's average-neighbour figures do not see, and the plan keeps no margin inside the window for it. Lowering the planned top to 85 % split `g_coder1`'s edge on e6a7cf0 but moved two other entries below the bottom; four times the spacing on M4 held every entry under 45 ps but broke the accuracy targets against replay. |
| latency report reasons | `legalisation_shift` could not be planted in the tiny case, since replay refuses every misplaced cell. A pin flagged in one mode can come out unexplained in the other. The planner flags entries planned more than the tolerance less 1.5 ps from their targets; a row that replay moves further than that against its clock's offset and that has no flag or walk cause is still `unexplained` (r1 had two at d828bb7, none at 1228b4a). The flags of rows planned inside the tolerance take the planner's `mode_conflict` or `corner_conflict` rule, which looks at the other mode's error only. |
| timing views against flat timing (R11, D1) | Measured on the earlier masters (`make view-hold`) and not again at 4398d92. On cross-partition input pins the views read up to 22.6 ps (fast) and 37.6 ps (slow) more hold slack than flat timing, and the flow repairs hold to a 45 ps margin at each corner, which covers both. At the worst pin most of it is the capture partition's 5 % derate, which a view's hold check arc cannot carry (12.0 ps at fast, 23.5 ps at slow), and the late clock-to-output arc that the view also gives for hold. On pins fed from chip ports the views read 0 to 40 ps (fast) and 17 to 90 ps (slow) less slack on the trunk, and 164 to 401 ps less on the baseline, because the signoff SDC helper picks the mean-arrival reference of the port budgets among the top's own registers in `openroad` and among all registers in `sta`. |
| partition clock slews | The partition flow buffers long clock wires and upsizes clock drivers after the tree to hold 48 ps, and the tree is not balanced again, so imgpipe's internal insertion spread grew from 26 to 68 ps. |
| trunk routing rule | Only the spacing is doubled, because the kit's width tables allow no width between the minimum and five times it. The global router may drop the rule on a congested net, and signoff holds such nets to the LEF spacing only. In trials on the a1 chip (`runs/entry-slew-a1.md`), four times the spacing on every trunk layer left 4 detailed-routing spacing violations on M5 beside `code_data` pins, and four times on M4 alone changed the trunk's detailed routes (one net from 1,514 to 1,764 ohm), so replay's arrivals no longer matched the plan's wire figures. |
| planner near the floor | With targets 1 to 5.5 ps above the floor, 16 development variants miss by at most 1.9 ps, and by 4.3 ps in one case 1 ps above the floor; pad steps below 15 to 25 ps do not exist in the library. |
| CI time | The last landing passed CI in 898 s. Rehearsals of `.ci/run` from clean clones with an empty HOME passed at 6862792 in 1185 s, beside full-size runs, and at 5b7aa74 in 738 s; the reduced chip is the long pole (725 s). |
| reduced chip in CI | The reduced partitions and the r1 top stop after global routing and take parasitics estimated on the global routes; only the trunk nets are routed in detail and extracted, by replay. Full size routes and extracts. |
| DRC, LVS and IR drop | Run on the two routed tops of the release run at e6a7cf0 (`runs/trunk-a1.md`). signoff's drc passes both with stock-rule markers only, on 185 of 924 windows drawn from each top's wiring. The detailed router does not know the deck's parallel run rules, so the GDS step lengthens each M4 and M5 line end of the top's own wiring that M4.S.5 or M5.S.5 marks, checked in its window with the deck (72 edits on the baseline, 78 on the trunk, none left). The edits, up to 43 nm of metal each, are also made in a copy of the routed database (`final_line_ends.odb` beside the GDS), which streams to exactly the edited GDS on both a1 release tops (XOR 0 on M4 and M5). That copy does not pass signoff's routing check: the LEF's end-of-line keep-out and corner spacing rules on M4 and M5, which the deck lacks, mark 12 places at 6 of the 78 trunk edits and 1 place on the baseline, so signoff's layout checks still read the routed database, and signoff's lvs was run on the edited GDS. The flow's deck tests V5.M6.AUX.2 for flush vertical edges under the horizontal M6, so it flags every V5, power grid included; on the 166 windows both drc runs drew the trunk has 86 more of them and no more of any other rule. `make signoff-rules` counts M4.S.5, M5.S.5 and V5.M6.AUX.2 (on horizontal edges) over the whole die: 470 / 470, 0 / 0 and 0 / 0, so the trunk adds no marker. LVS passes all but signoff's wells item, which counts only the top's own tap masters (tried again with signoff 1.6d at e6a7cf0, same result; `signoff/wells.py` counts the partitions' LVT taps too and finds no untied well among 393,902). Static IR drop is 24.5 % on the trunk top and on the baseline top alike, against the top's 3.5 % share, since the top's grid is M6 straps fed from the die's edge; the tool does not change the grid, and the test chip's grid was not rebuilt. The partitions were not checked, and the flow's `make lvs` fails as installed. On a2 (`runs/trunk-a2.md`) drc passes both tops, the GDS step leaves one M4.S.5 pair on each (102 and 108 edits), the whole-die counts are 472 / 472, 0 / 0 and 0 / 0, LVS is 6 of 7 with the same wells row, and IR drop on the trunk top is 38.5 %. `signoff/markers.py --windows` stops on a drc run that drew two windows on one square, as the a2 trunk's did, so the sampled comparison was not made there. |
| clock wire figures | `flow/top/rc.tcl` (clock wires) and `flow/top/trunk_rc.tcl` (the trunk's layers) were fitted by `make top-rc-fit` on the a1 tops of 9a4133b and are not refitted per run. The stock tree with the fitted figure gives a higher func skew than with the platform's (a1 329.0 / 194.3 against 246.4 / 149.5 ps, a2 282.0 / 147.9 against 255.8 / 131.9), because the builder's latency balancing then adds one more delay buffer to the divided clock and one at the test mux output (`runs/baseline-a2.md`). The comparison baseline (`stockwires`) covers it: the skew bar takes the lower of the two. |
| re-planning after a netlist drop | Reviewed from the requirements and the specification alone (`doc/design_review.rst`, N1 to N15) and rebuilt; unit cases `replan_kept_trunk` and the black-box `replan_black_box` cover it. Open from that review: only the largest excess of a mode and corner is costed (N4), a re-padded edge keeps its launch (N6), the targets hold no hold rows (N7), a kept edge is never freed to mend a sibling's move (N8), a net above a limit whose edges are all kept is only noted (N10), and padding itself costs nothing (N14). Targets come from the earlier plan's worst skew, so a drop that leaves every pair within it re-pads nothing even where a partition's balance moved (a2's coder drop: +15.8 ps at slow, nothing re-padded). `FreeSpace::reserve` looks only in the first row at a given height and refuses free sites where a row is split around a macro; kept cells use a search over every row, and fresh plans keep the old behaviour, because fixing it changes the a1 plan (62 cells, 31.1 ps). A sink is balanced on its active edge only, so a miss on the other edge is never flagged on its own (pulse width is checked separately). |
| partition hold | Fast-corner hold inside the partitions is 11.5 to 13.8 ps after repair to 15 ps (masters of 4398d92, `runs/partition-full.md`). |
| memories | The fakeram view is typical only and is derated 10 % at both corners; memory clock pins get no pulse-width check. |
| chip port hold | Left to flat timing for the reason given in the specification; no bar covers it. At 4398d92 chip hold on the trunk tops is +34.3 / +11.5 ps (a1, slow / fast) and +34.2 / +9.0 ps (a2), and on the baselines -187.5 / -108.2 ps (a1) and -199.0 / -114.0 ps (a2). At 1228b4a it was -2.9 ps at fast on the trunk, on the path from the chip port `pix_data[125]` into `g_pipe3`: the port's input delay counts from the registers' mean clock arrival, while the capture clock arrives later, and the top's hold buffers stopped short of the derated requirement. |
| test bench coverage | The full runs now wrap every lane's frame number past 255, hold the adaptive Rice parameter at 10, 11 and its cap, and fail on a coder mode write inside a frame; Rice cap and frame counter faults planted by hand in copies of the RTL fail the default seed. Left open: no rule or check covers when the frame number enable (0x801) may be written, the monitor's frame starts when the first result enters the coder's input FIFO, the reduced masters have neither feature, and RTL faults are not rows of the planted-fault table. The resets inside an acknowledge cycle are asserted only where the chip's `cfg_ack` rises on a divided-clock edge in the functional mode, and on r1 a lost write after a coder-domain reset would not change the output, so that case is caught by the handshake checks alone. |
| reduced RTL copies | The reduced configuration keeps its original blocks inside generate blocks (about 25 to 45 lines a master), so that CI's reduced chip did not change when the full masters grew. |
| utilisation | About 65 % counts the memories; standard cells beside them were at 52 to 55 % in the second partition run and were not measured again. |
| export timing pairs | Top-level wires come from placement estimates. KCTS-12 for a mode whose corner has no table cannot be reached through export's options. |
| test clock mux | Its enable flops have no reset, so both clocks must run at power-up. |
| chip-port paths | The planner does not see chip-port paths. At 4398d92 chip setup at func slow is -6.5 ps (TNS -6.5 ps) on the a1 trunk, against the baseline's -76.0 ps, on `cfg_addr[2]` into `g_pipe2`, and +39.9 ps on a2 (baseline -101.9 ps). No bar covers it. |
| planned slew margin | The 85 % planned limit (51 ps) is not assured on the chip. At e6a7cf0 the worst clock slew was 55.7 ps at the trunk repeater `kcts_8_repeater0/A`, behind 81.6 um of wire from a BUFx4f launch. At 4398d92 the worst clock slew of both trunk tops is 54.9 ps, inside a coder (`clkbuf_1_1__f_clk/Y`); the trunk's own nets were not listed apart. |
| bypass mux selects | Replay buffers the inputs of moved cells that carry no clock (on a1 the bypass mux's two selects, 3 buffers each). The buffers stand on an L-shaped way from the cell to the driver, slid out of partitions, and are legalised with the trunk; the detailed placer may move them further in a full channel. The rule looks only at the driver's position, not at the net's other loads, and the nets are routed later by the top flow as signal nets. The planner does not count the buffers in its plan. |
| replay's neighbour allowance | Replay raises each trunk net's extracted capacitance to the wire figures for its route. No test plants a case for it; it runs on r1 in CI and on a1. A net whose extraction is above the figure keeps its own, as most pad nets under 1 um do. |
| stock tree's worst clock slew | The stock builder moves clock gating cells to the centre of the nets they drive (OpenROAD pull request 8881), here the test mux and the bypass mux, and skips their one-sink input nets, which nothing buffers later. That is where most of the baselines' worst top-level clock slews sit (at 4398d92: a1 266.3 ps at `u_tmux/A`; a2 194.3 ps at `u_bypass/B1`, while a2's worst of all, 226.8 ps, is at the merge's own first clock buffer `g_merge.u_merge/wire1520/A`). The flow runs the builder as the platform's CTS step does, so the baseline is the stock flow's. |
| arrangement periods | a2 runs at 1480 ps and its drop at 1410 ps (`period` and `drop_period` in `testchip/arrangements/a2.arr`, test chip specification Period; `runs/baseline-a2.md`). The top flow writes copies of the two mode SDCs at that period, and the sign-off steps give signoff a design file of the top at hand, written by `signoff/design_file.py` with its period, its SDCs and the drop's RTL. The global and detailed routing stages list no SDC among their inputs, since neither is timing-driven, so a period change whose repaired database is unchanged keeps the routes. The drop's period was taken from the earlier drop's path delay plus the 35.8 ps that a2's grew with the new masters, and its baseline came out at 8.2 %; it was not derived from a drop baseline at a2's period. |
| netlist drop flow | The drop path copies the arrangement's placed database and stops unless a dropped master's abstract is byte for byte the placed one, so a drop that changes an obstruction needs the top placed again. The partition flow does not check data transitions against the kit's 320 ps cell limit; at 4398d92 no pin of the full or the dropped coder is above it (283.8 and 228.1 ps at slow). |
| concurrent full-size runs | `make full` and `make full-drop` each run the masters' step, which keeps a layout whose inputs are unchanged but always writes its views and tables anew, so two such runs started together in one checkout write the same views at once (seen at 4398d92; the views came out the same). Four a2 detailed routes beside a1's do not fit in 48 GB: the kernel stopped one route, which was run again. |
| channel blocked for cells | A probe with cells blocked over 180 um of a 200 um channel (`entry_repeater_master`'s problem) piled 130 repeaters on the two sides of the stretch and put the entries 1.6 to 2.3 ns late against a 1 ns cap, flagged only `corner_conflict` and `legalisation_shift`. Since f89b91a a repeater that does not shorten its edge's longest wire is not kept, and the plan names the wire in its notes and flags `channel_capacity`: the probe now plans 3 repeaters with entries at 244 ps, and the crossing net stays at 124 ps of slew, above the limit, since no legal plan can split it. Left open: the merge point of such a channel moves to the free node beside the far partition, so the trunk crosses twice; `channel_capacity` goes to every out-of-tolerance entry of the chip, not only those below the blocked edge; and no flag names an insertion above the cap, which only the summary shows. |
