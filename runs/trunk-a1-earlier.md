# Trunk on a1 at 1250 ps

The trunk was built on the same placed a1 top as the baseline of `runs/baseline-a1-1250.md` (core period 1250 ps,
the same partitions), with the top flow's trunk stages run by hand in a work folder of their own: `kcts::export`,
`kcts::plan` and `kcts::replay` (flow/top/trunk_export.tcl and trunk_replay.tcl), then the same single-corner repair
rounds, routing and extraction as the baseline (flow/top/repair.sh, route.tcl, final.tcl). Tool and flow were at
commit 0a2b1ab, with the planner built from its working copy of that hour. The judge timed it with the committed
1250 ps SDCs, exactly as it timed the baseline.

The plan was made before the baseline had been judged, so its settings were set by hand: a skew target of 30 ps
at the slow corner and 20 ps at the fast one in both modes, and an insertion cap of 1500 and 900 ps. Those targets
are tighter than the 70 % targets that the baseline's figures give (147.4, 95.6, 108.1 and 80.5 ps), and the caps
looser than the 105 % ones (1062.8, 603.7, 961.3 and 559.5 ps), which the trunk meets anyway.

## Figures

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew, baseline | 210.5 ps | 136.6 ps | 154.4 ps | 115.0 ps |
| cross-partition skew, trunk | 74.9 ps | 38.9 ps | 37.5 ps | 26.4 ps |
| trunk against baseline (bar 70 %) | 35.6 % | 28.5 % | 24.3 % | 23.0 % |
| insertion delay, baseline / trunk | 1012.2 / 605.0 ps | 575.0 / 357.5 ps | 915.5 / 598.5 ps | 532.9 / 359.7 ps |
| clock-cell area, baseline / trunk | 562.4 / 557.6 um2 | 562.4 / 557.6 um2 | 559.3 / 557.4 um2 | 559.3 / 557.4 um2 |
| top-level clock-cell area, baseline / trunk | 14.7 / 9.8 um2 | 14.7 / 9.8 um2 | 11.6 / 9.6 um2 | 11.6 / 9.6 um2 |
| clock transition violations, top (partitions) | 0 (78) | 0 (22) | 0 (78) | 0 (22) |
| clock capacitance and pulse-width violations | 0 | 0 | 0 | 0 |
| cross-partition hold, baseline / trunk | -18.3 ps (7) / +98.1 ps | -27.5 ps (36) / +40.4 ps | -18.3 ps (7) / +119.9 ps | -27.5 ps (36) / +40.4 ps |
| cross-partition setup TNS, baseline / trunk | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| chip WNS, baseline / trunk | -44.7 / +5.6 ps | +233.3 / +278.6 ps | +705.3 / +755.6 ps | +983.3 / +1028.6 ps |

    judge: figures: skew 74.9 ps (g_merge.u_merge/_14211_/CLK -> g_coder0.u_coder0/ack_q$_SDFF_PN0_/CLK), insertion 605.0 ps, clock cells 3597 (557.58 um2)
    judge: figures: skew 26.4 ps (g_pipe1.u_pipe1/west_out_data[8]$_DFFE_PP_/CLK -> g_pipe0.u_pipe0/east_data_q[8]$_DFF_P_/CLK), insertion 359.7 ps, clock cells 3597 (557.36 um2)
    compare: 28 of 32 bars met

Of the 32 bars (eight figures, two modes, two corners), 28 are met. The four misses are the clock-transition bar,
and every one of its violations is inside a partition (for example `g_pipe0.u_pipe0/clkbuf_1_1__f_clk/Y` at
129.5 ps against 60 ps). The hardened partitions' own trees break the 60 ps limit because their flow's
`set_max_transition -clock_path` is ignored by OpenSTA, so no trunk can meet that bar with these partitions. The
trunk's own nets and every other top-level clock pin are within the limit. The baseline has 7 to 12 top-level
violations besides the partitions' (the divider's output net and the test mux input).

![a1 trunk placement](trunk-a1-1250-placement.png)

## Plan and replay

| step | time | result |
|---|---|---|
| `kcts::export` | 28 s | 9 partitions, 2 corners, 2 modes |
| `kcts-plan`, 3 threads | 190 s | 44 cells (9.4 um2), 1686 um of trunk wire, moves of u_div and u_bypass |
| `kcts::replay` | 432 s | 48 nets routed with no violation |
| repair rounds | under a minute | nothing to repair (slow func WNS +7.5 ps, hold clean) |
| routing | about 24 min | 0 violations |

The planner's floor was 17.5 ps at the slow corner and 9.0 ps at the fast one, and it predicted a skew of 21.0 and
13.1 ps. The judged skew is 3.6 times the prediction at the slow corner in the functional mode. The replay report,
which times each entry on parasitics estimated from the global routes, shows why:

| entry (func, slow, rise) | planned | achieved (replay) | error |
|---|---|---|---|
| g_merge.u_merge/clk | 343.3 ps | 366.2 ps | +22.8 ps |
| g_pipe0.u_pipe0/clk | 342.7 ps | 366.2 ps | +24.7 ps |
| g_coder0.u_coder0/clk | 401.9 ps | 462.0 ps | +61.5 ps |
| g_coder3.u_coder3/clk | 378.7 ps | 435.7 ps | +54.6 ps |

Every entry arrives later than planned, the core-clock entries by 23 to 29 ps and the coders by 55 to 62 ps, so the
divided branch is 30 to 35 ps late against the core branch, and the worst judged pair is the merge launching to a
coder. Five entries also arrive with 63 to 78 ps of slew where the planner predicted 42 to 67 ps. The planner's
delay model underestimates long trunk wires and the divider's leg, and its electrical repair does not hold the
entry slew window. The report marks 92 of its rows unexplained. Both are listed in the README's known issues.

## Failures and fixes

- Export refused every master (KCTS-13): each master was characterised with its own Liberty set. Export gained
  `-sources`, and the top flow passes each table's listed files.
- The first replay was refused with KCTS-30, because the placement had been redone under the change list. That
  is the fingerprint check working; export and plan were run again on the new placement.
- The first routing stopped with DRT-0206 on `clk_root`: post-tree repair had legalised cells under the replayed
  trunk wires. The top flow's routing now removes the wires that a tree step left and routes them again.
- All 44 trunk cells of this run have their VDD and VSS pins unconnected in the database, because replay marked
  them dont-touch before `global_connect`, which skips dont-touch cells. Timing does not depend on it. Replay now
  connects the supplies first (committed after this run); this database was not rebuilt.

## Layout and logic checks

`signoff run signoff/imgchip-trunk.toml --only placement,routing,frozen` on the routed trunk top, with the placed
start database as the frozen reference and the logic kept:

    PASS  placement    4 of 4 items passed, 25 s
    PASS  frozen       1 of 1 items passed, 32 s
    PASS  routing      6 of 6 items passed, 173 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The frozen check counts 44 cells added, none removed or resized, and 372 cells moved by the post-tree
legalisation. As the note says, signoff holds the trunk's doubled spacing only to the LEF's spacing.

## Not checked

DRC and LVS of the top were not run. The run used hand-set settings rather than the settings file that the top flow
derives from the judged baseline.

## Second run, against the 1180 ps baseline

The trunk stages of the top flow (`make top-trunk ARRANGEMENT=a1`) were then run against the frozen 1180 ps
baseline of `runs/baseline-a1-1180.md`, with the settings file that the flow derives from that baseline's judged
figures (skew targets 151.3, 97.2, 108.6 and 81.2 ps, insertion caps 1006.8, 569.9, 968.1 and 565.1 ps), and
judged with `make judge-trunk judge-bars`. The figures are read from `build/judge/a1/bars.json`; this run has no
layout checks and no latency-report analysis yet.

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew, baseline / trunk | 216.2 / 74.0 ps | 138.9 / 43.1 ps | 155.1 / 29.6 ps | 116.0 / 19.4 ps |
| trunk against baseline (bar 70 %) | 34.2 % | 31.1 % | 19.1 % | 16.8 % |
| insertion delay, baseline / trunk | 958.9 / 610.2 ps | 542.7 / 366.8 ps | 922.0 / 599.6 ps | 538.2 / 362.3 ps |
| clock-cell area, baseline / trunk | 562.4 / 557.3 um2 | 562.4 / 557.3 um2 | 559.3 / 557.1 um2 | 559.3 / 557.1 um2 |
| cross-partition hold violations, baseline / trunk | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| clock transition violations, baseline / trunk | 99 / 73 | 38 / 18 | 97 / 73 | 38 / 18 |

Again 28 of 32 bars are met, and the four misses are the clock-transition bar. How many of this run's violations
sit at the top level was not counted.

## Third run, the current planner against the 1180 ps baseline

The planner of commit 1a6ab8c (divider output net rebuilt from the clock cells' pins, load waveforms, repeaters
beside halos, entry slew window) was run through the same top-flow stages, `make top-trunk ARRANGEMENT=a1` and
`make judge-trunk judge-bars`, with flow and tool at commit bf58bce on the partitions and placement of the first
two runs. The settings file is the one derived from the frozen 1180 ps baseline.

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew, baseline / trunk | 216.2 / 29.8 ps | 138.9 / 18.6 ps | 155.1 / 28.8 ps | 116.0 / 19.1 ps |
| trunk against baseline (bar 70 %) | 13.8 % | 13.4 % | 18.6 % | 16.4 % |
| insertion delay, baseline / trunk | 958.9 / 602.0 ps | 542.7 / 362.5 ps | 922.0 / 636.9 ps | 538.2 / 381.0 ps |
| clock-cell area, baseline / trunk | 562.4 / 557.4 um2 | 562.4 / 557.4 um2 | 559.3 / 557.1 um2 | 559.3 / 557.1 um2 |
| cross-partition hold, worst trunk (violations) | +138.3 ps (0) | +60.2 ps (0) | +139.4 ps (0) | +59.7 ps (0) |
| clock transition violations, top (partitions) | 0 (71) | 0 (16) | 0 (71) | 0 (16) |
| chip WNS / TNS, baseline / trunk | -89.0 / -20.5 ps | +179.6 / +198.1 ps | +619.0 / +686.7 ps | +887.6 / +906.8 ps |

    judge: figures: skew 29.8 ps (g_coder2.u_coder2/code_data[30]$_DFFE_PP_/CLK -> g_merge.u_merge/data_q[2][30]$_DFF_P_/CLK), insertion 602.0 ps, clock cells 3597 (557.36 um2)
    compare: 28 of 32 bars met, wrote /work/main/build/judge/a1/bars.json

The skew dropped from 74.0 to 29.8 ps at the slow corner in the functional mode, and the worst pair is now the
coder-to-merge path in every mode and corner. The replay report shows why: every entry arrives 13 to 20 ps after
its target, but the spread of those errors is 6 ps at the slow corner and 5 ps at the fast one, where the earlier
planner left 23 to 62 ps. The common offset does not change skew. The worst entry slew after replay is 50.1 ps
(`g_coder0.u_coder0/clk`, slow), inside the 60 ps limit. The misses are again the clock-transition bar, all
inside the partitions, which this run did not rebuild. The tree stage (export, plan and replay) took 407 s and
routing 1449 s, with no violation left.

Hold through the timing views against flat timing was compared on this run with `make view-hold ARRANGEMENT=a1`.
A top session of one corner, as post-tree repair sees the chip but on the routed top's parasitics, lists the 20
cross-partition input pins with the least hold slack, and the judge times the same pins flat:

| corner | pins | views | flat | views minus flat |
|---|---|---|---|---|
| fast | 20 | +73.2 to +90.0 ps | +60.2 to +87.8 ps | +1 to +24 ps, 11 of 20 under 6 ps |
| slow | 20 | +158.8 to +174.0 ps | +138.3 to +178.2 ps | -5 to +25 ps |

    fast g_coder2.u_coder2/in0_data[1] views     73.2 flat     60.2 ps
    view-hold: fast, 20 pins, largest difference 24.4 ps

The views read up to 25 ps more slack than flat timing, the most at the coders' pipeline inputs, so repair
working on the views needs a hold margin above that (the flow's is 45 ps). On the baseline of the same chip the
largest difference was 24.5 ps at fast and 52.0 ps at slow. The same comparison on pins fed from chip ports is
left out, because there the views read 160 to 320 ps less slack than flat on the coders' configuration inputs,
probably because the mode SDCs count chip-port budgets from the registers' mean clock arrival. With views
loaded that mean covers only the top's registers and the partition pins, and flat it covers every register
inside the partitions, a partition's internal latency later. We have not traced it further, and no bar covers
chip-port hold.
