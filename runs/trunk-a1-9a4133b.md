# Trunk on a1 at 1090 ps, against the 6930de4 baseline (superseded)

These runs were judged against the baseline of `runs/baseline-a1-6930de4.md`, which lacked the stock flow's repair
on the global routes. The trunk of the release is in `runs/trunk-a1-e6a7cf0.md` (the release run).

The trunk was first built by the same `make full ARRANGEMENT=a1 TOP_THREADS=8` run as the frozen baseline of
`runs/baseline-a1-f21413f.md`, in a clean clone at commit 6930de4: the top flow's trunk stages (`kcts::export`, `kcts-plan`
and `kcts::replay` in flow/top/cts_trunk.sh), then the same single-corner repair rounds, routing and extraction as
the baseline, and the judge. The settings file was derived by the flow from the baseline's judged figures, so the
plan aimed at 70 % of the baseline's skew and at most 105 % of its insertion delay. The second run, at commit
9a4133b in the same clone, keeps the trunk's global routes through the top's routing (below). The judge's figures
files and the bars of the second run are in `runs/trunk-a1-9a4133b/`, those of the first in `runs/trunk-a1-6930de4/`, each
copied unchanged from `build/judge/a1`. The earlier trunk runs, at 1250 and 1180 ps on the first masters, are in
`runs/trunk-a1-earlier.md`.

## Second run, with the trunk's routes kept

In the first run the top's routing stage routed the trunk again as signal nets and moved much of it to M2 and M3
(see "Trunk wires after top routing" below). From commit 9a4133b, replay makes its new cells FIRM, and the routing
stage puts the guides of replay's global routes back after its own global routing, for every dont-touch net whose
pins all still lie under a guide on their own layer. The run used the same clone and `make full` (with
`make top-trunk` started beside it). By their digests the partitions' layouts, the placement (3_place.odb, byte for
byte the same) and the baseline's tree and repair were kept. The trunk's tree, repair, routing and extraction ran
again, and so did the baseline's routing, because route.tcl had changed. The baseline's routed database came out
byte for byte the same as in the first run, and so did its four figures files. A last `make full` at dcf3122 in
the same clone ran no layout stage again (the views and tables are always rewritten, and came out the same), and
the judge wrote all eight figures files byte for byte as committed here (14 minutes).

    route: keeping the guides of 47 nets
    route: 0 violations left
    judge: figures: skew 89.9 ps (g_merge.u_merge/credit[3]$_SDFF_PN0_/CLK -> g_pipe3.u_pipe3/credit_q$_SDFF_PN0_/CLK), insertion 649.4 ps, clock cells 3853 (605.77 um2)
    compare: 32 of 32 bars met, wrote /var/cache/karratha/full-s5/build/judge/a1/bars.json

| figure (func slow / func fast / test slow / test fast) | baseline | first run | second run |
|---|---|---|---|
| cross-partition skew | 272.7 / 161.4 / 155.8 / 103.0 ps | 90.1 / 43.0 / 90.1 / 43.0 ps | 89.9 / 42.8 / 89.9 / 42.8 ps |
| against the baseline (bar 70 %) | | 33.1 / 26.7 / 57.9 / 41.7 % | 33.0 / 26.5 / 57.7 / 41.6 % |
| insertion delay (bar 105 %) | 1045.6 / 574.9 / 878.8 / 488.3 ps | 654.1 / 386.6 / 688.9 / 405.0 ps | 649.4 / 379.3 / 681.9 / 396.7 ps |
| worst clock transition (limit 60 ps) | 11 / 7 / 9 / 5 violations | 57.1 / 52.0 / 57.1 / 52.0 ps | 57.1 / 41.3 / 57.1 / 41.3 ps |
| cross-partition hold, worst | | +87.5 / +43.1 / +87.9 / +42.3 ps | +111.1 / +55.7 / +111.5 / +54.8 ps |
| cross-partition setup TNS (bar: no worse) | -50.0 / 0 / 0 / 0 ps | 0 / 0 / 0 / 0 | -46.3 / 0 / 0 / 0 ps |
| chip setup WNS | -87.3 / +191.5 / +566.7 / +845.5 ps | -39.6 / +189.7 / +592.2 / +843.7 ps | -48.3 / +189.6 / +592.2 / +843.6 ps |
| clock-cell area (bar 103 %) | 612.4 / 608.9 um2 | 605.8 / 605.6 um2 | 605.8 / 605.6 um2 |

Clock capacitance and pulse-width violations are 0 in both runs. All 32 bars are met again. The trunk nets now end
on M4 and M5 as replay routed them (`kcts_42_net2` 55.0 um on M4 and 22.1 um on M5, where the first run had 55.3 um
on M2), the worst fast-corner clock slew fell from 52.0 to 41.3 ps (now at a memory clock pin inside
`g_pipe0`), and insertion fell by 5 to 8 ps. The slow corner's worst slew is still the input of the pad chain
`kcts_36`, 57.1 ps, which the planner chose.

The cross-partition setup TNS is -46.3 ps against the baseline's -50.0 ps, so that bar is met by 3.7 ps only. It is
one endpoint, `g_pipe2.u_pipe2/east_data_q[2]`, fed from `g_pipe3` through one repair buffer (`place1846`) and 328 um
of mostly M3 wire of 9.6 kohm. That net's route is the same in both runs to 0.01 um, but its coupling capacitance
rose from 44.3 to 58.7 fF with the trunk's M4 wires now beside it, and its wire delay from 362 to 459 ps (timing
views, slow corner). The skew between `g_pipe3` and `g_pipe2` barely moved (31.5 and 29.5 ps). Repair buffers this
net at placement estimates, before any route exists, in both flows.

`signoff run signoff/imgchip-trunk.toml --only placement,routing,frozen -D flow=trunk --out build/signoff/trunk-a1`
on the second run:

    PASS  placement    4 of 4 items passed, 35 s
    PASS  frozen       1 of 1 items passed, 47 s
    PASS  routing      6 of 6 items passed, 142 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The replayed database and its placement are those of the first run, with the new cells FIRM, so the picture below
still stands.

## First run (commit 6930de4)

### Figures

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew, baseline / trunk | 272.7 / 90.1 ps | 161.4 / 43.0 ps | 155.8 / 90.1 ps | 103.0 / 43.0 ps |
| trunk against baseline (bar 70 %) | 33.1 % | 26.7 % | 57.9 % | 41.7 % |
| insertion delay, baseline / trunk (bar 105 %) | 1045.6 / 654.1 ps | 574.9 / 386.6 ps | 878.8 / 688.9 ps | 488.3 / 405.0 ps |
| clock-cell area, baseline / trunk (bar 103 %) | 612.4 / 605.8 um2 | 612.4 / 605.8 um2 | 608.9 / 605.6 um2 | 608.9 / 605.6 um2 |
| top-level clock cells, baseline / trunk | 40 (15.5 um2) / 47 (8.9 um2) | same | 32 (12.0 um2) / 47 (8.6 um2) | same |
| clock transition violations, baseline / trunk | 11 / 0 | 7 / 0 | 9 / 0 | 5 / 0 |
| worst clock transition, trunk (limit 60 ps) | 57.1 ps | 52.0 ps | 57.1 ps | 52.0 ps |
| clock capacitance and pulse-width violations | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| cross-partition hold, worst trunk (violations) | +87.5 ps (0) | +43.1 ps (0) | +87.9 ps (0) | +42.3 ps (0) |
| cross-partition setup TNS, baseline / trunk | -50.0 / 0 ps | 0 / 0 | 0 / 0 | 0 / 0 |
| chip setup WNS, baseline / trunk | -87.3 / -39.6 ps | +191.5 / +189.7 ps | +566.7 / +592.2 ps | +845.5 / +843.7 ps |

    judge: figures: skew 90.1 ps (g_merge.u_merge/credit[3]$_SDFF_PN0_/CLK -> g_pipe3.u_pipe3/credit_q$_SDFF_PN0_/CLK), insertion 654.1 ps, clock cells 3853 (605.77 um2)
    compare: 32 of 32 bars met, wrote /var/cache/karratha/full-s5/build/judge/a1/bars.json

All 32 bars are met (eight figures, two modes, two corners). The partitions' trees, which broke the transition limit
in every earlier run, are now inside it, and the worst clock pin of the trunk is the input of one of its own
buffers (`kcts_36_launch/A`, 57.1 ps).

The worst pair is the merge's credit return into `g_pipe3.u_pipe3`, and that skew is planned. Balanced, the plan
left the functional mode at the slow corner with a cross-partition TNS of -17.0 ps, so the planner moved entry
targets by slack inside the skew target (`pipe1` about 40 ps early, for example) and brought it to -7.4 ps on its own
model; the judge reads 0 after repair and routing, where the baseline had -50.0 ps. The price is a skew of 90.1
ps in both modes, which is 57.9 % of the baseline in the test mode at the slow corner, where the bar is narrowest.
The plan predicted 93.5 ps at the slow corner and 43.4 ps at the fast one.

The placement picture of this run (`make top-picture PICTURE_FLOW=trunk ARRANGEMENT=a1`) was overwritten by later
runs' pictures and is not kept.

### Plan and replay

| step | time | result |
|---|---|---|
| `kcts::export` | 17 s | 9 partitions, 2 corners, 2 modes |
| `kcts-plan`, 3 threads | 190 s | 43 cells (8.2 um2), 1617.7 um of trunk wire, floor 23.7 ps slow and 12.8 ps fast |
| `kcts::replay` | 307 s | 47 nets, 1601.5 um routed |
| repair rounds | 40 s | slow func WNS +1.6 ps, hold at least 45.9 ps |
| routing | 936 s | 0 violations, 123,219 um of wire |

The replay report (functional mode, rising edge) shows every entry 10 to 21 ps after its target at the slow corner
and 14 to 23 ps at the fast one. The spread of those errors, 11 and 8 ps, is what the replay adds to the planned
skew. The entry slews are 11 to 54 ps, and one (`g_coder2.u_coder2/clk`, 53.7 ps at slow) is above the 45 ps top of
the window. The report (format 1) marks 134 of its 152 rows unexplained, because of the common offset, and the 8 rows of
`g_pipe3.u_pipe3/clk` `corner_conflict`.

### Layout and logic checks

`signoff run signoff/imgchip-trunk.toml --only placement,routing,frozen --out build/signoff/trunk-a1` on the
routed trunk top, with the placed start database as the frozen reference and the logic kept:

    PASS  placement    4 of 4 items passed, 32 s
    PASS  frozen       1 of 1 items passed, 34 s
    PASS  routing      6 of 6 items passed, 118 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The frozen check finds the logic unchanged, with 69 cells added (the 43 trunk cells and the repair's buffers), 20
resized and 335 moved by the legalisation after replay and repair. Signoff holds the trunk's doubled spacing only
to the LEF's spacing, as its note says.

### Timing views against flat timing

`make view-hold ARRANGEMENT=a1` on this trunk (functional mode, the 20 cross-partition input pins with the least
hold slack through the views, each timed flat by the judge):

| corner | views | flat | views minus flat |
|---|---|---|---|
| fast | +52.0 to +110.1 ps | +43.1 to +109.7 ps | -1.7 to +22.6 ps |
| slow | +103.7 to +219.1 ps | +87.5 to +220.5 ps | -6.0 to +37.6 ps |

    fast g_pipe1.u_pipe1/credit views     82.6 flat     60.0 ps
    view-hold: fast, 20 pins, largest difference 22.6 ps
    view-hold: slow, 20 pins, largest difference 37.6 ps

The views are optimistic by up to 22.6 ps at the fast corner, where hold binds, which the 45 ps repair margin
covers. The largest differences are at the coders' handshake and the pipelines' credit and reset inputs.

We traced the differences afterwards in single-corner sessions on the same databases. At
`g_pipe1.u_pipe1/credit` (fast) the views read 15.6 ps more at capture and 6.8 ps more at launch. The capture
term is mostly the derate: a view's hold is a check arc, and the top's 5 % derates act on cell and net delays
only, so the capture partition's internal clock and data lose theirs (12.0 ps at fast, 23.5 ps at slow). The rest
is entry slew, since the view's arcs were written at a 20 ps clock slew and the pin sees 38 ps. At launch, the view
has one clock-to-output arc, the late one, which the top also uses for hold (188.8 ps against 182.9 ps early,
timed alone).

On inputs fed from chip ports the views read less slack than flat, 0 to 40 ps at fast and 17 to 90 ps at slow on
this trunk. The port budgets count from `at_mean_arrival clk_root`, and the reference register differs. In an
`openroad` session the signoff SDC helper skips the partitions (block masters), so the mean covers the top's five
clock sinks and picks `core_sync[0]`, while in `sta` every partition register and memory counts (the shift is
22.1 ps at fast and 53.4 ps at slow). The 160 to 320 ps given here first was the baseline's difference, 164 to 206
ps at fast, because the stock tree clocks the top's registers about 190 ps before the partitions' mean.

### Replay report, format 2

The latency report now judges balance after the common offset of the trunk-driven pins is taken off (see the
specification's latency report). The same change list was replayed again at commit b53680e on the same placed
database, into a scratch folder. The achieved arrivals were identical to the flow's replay to the last digit.

| mode, corner | offset rise / fall | out of tolerance, format 1 / 2 | worst balance error |
|---|---|---|---|
| func slow | 13.0 / 18.1 ps | 34 / 8 | 11.9 ps (`g_pipe3.u_pipe3/clk`, `corner_conflict`) |
| func fast | 17.4 / 21.1 ps | 34 / 4 | 7.8 ps (the same) |
| test slow | 15.5 / 22.6 ps | 38 / 14 | 6.5 ps |
| test fast | 18.4 / 23.3 ps | 36 / 8 | 4.8 ps |

Of the 34 rows now out of tolerance, 8 are `corner_conflict` (`g_pipe3`, planned), 2 `route_length` and 24
`unexplained`, with balance errors of 3.0 to 5.7 ps against a tolerance of 3 ps. The largest is
`g_pipe1.u_pipe1/clk` in the test mode at slow (-5.7 ps). Six of the 24 are the test clock's enable registers,
which no trunk cell drives.

### Trunk wires after top routing

The top flow's routing stage removes every wire and routes the whole top again, trunk included. The global router
gives the clock layer range (M4 and up) only to clock nets that reach no register, so every trunk net that ends at
an entry or a top register is routed as a signal net. Replay had routed them on M4 and M5, and the final chip has
several on M2 and M3 (report_wire_length on `4_cts.odb` and `final.odb`):

| net | replay | final |
|---|---|---|
| `kcts_42_net2` (to the divider and `kcts_41_launch`) | 77.7 um, M4 55.0, M5 21.8 | 78.6 um, M2 55.3, M3 23.3 |
| `kcts_36_net4` (to the synchronisers) | 46.3 um, M4 34.0, M5 10.9 | 46.7 um, M2 34.7, M3 12.0 |
| `kcts_24_net1` (to `g_pipe1`) | 72.2 um, M4 33.7, M5 38.4 | 71.9 um, M3 38.5, M4 31.2 |
| `kcts_41_net1` (between trunk buffers) | 57.7 um, M4 5.6, M5 51.9 | 57.5 um, M4 5.3, M5 51.9 |

The clock arrival at a few pins in one `openroad` session each (functional mode, slow corner), on the replayed
database with parasitics extracted from its trunk wires and on the final chip with the flow's SPEF:

| pin | planned | replay report (estimate) | replay, extracted | final, first run | final, second run |
|---|---|---|---|---|---|
| `g_pipe0.u_pipe0/clk` | 350.1 | 363.1 | 297.7 | 322.5 | 310.1 |
| `g_pipe1.u_pipe1/clk` | 314.3 | 324.1 | 255.3 | 286.3 | 272.5 |
| `g_coder0.u_coder0/clk` | 457.8 | 470.6 | 395.6 | 425.3 | 419.9 |
| `g_merge.u_merge/clk` | 370.4 | 383.8 | 307.3 | 335.7 | 325.1 |
| `core_sync[0]` clock pin | 593.1 | 608.4 | 538.6 | 564.2 | 550.7 |
| slew at `kcts_41_launch/A` | | | 28.0 | 53.4 | 38.0 |

The planner's wire model (the platform's layer RC) is slower than extraction of the same wires by 52 to 63 ps at
these pins, and the final chip sits between the two. The rerouting on M2 and M3 and the neighbours' coupling add
about 30 ps and raise some slews (53.4 ps at `kcts_41_launch/A`). With the routes kept (second run) the final
arrivals are 5 to 14 ps earlier than in the first run and the slew there is 38.0 ps; the rest of the gap to the
extracted replay is the neighbours' coupling. The offsets are nearly common, so the judged
skew stayed close to the plan (90.1 against 93.5 ps predicted).

Three ways to keep the trunk on its layers were tried on the first run's `5_repair.odb`, and the third is the one
the second run uses: putting replay's guides back after global routing routed the trunk on M4 and M5 with no
violation. Two others were left out. Keeping the replay's wires on
dont-touch nets through global and detailed routing stopped the detailed router with DRT-0206 (a broken
connection on `clk_root`). Routing the trunk nets first with the clock range and the rest afterwards, or again
incrementally, gave the trunk nets the same low-layer routes, because each call of the global router routed every
net again.

## Not checked

DRC, LVS and IR drop of the top were not run. The chip's own hold at the fast corner is -1.3 ps on a path from a chip
port, which the top flow does not repair and no bar covers.
