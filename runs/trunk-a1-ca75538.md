# a1 full run at ca75538 (superseded)

This run is superseded by `runs/trunk-a1-f21413f.md` and then by the release run in `runs/trunk-a1-e6a7cf0.md`. It met 27 of the 32 bars, so it did not release the tool.

`make full ARRANGEMENT=a1 TOP_THREADS=8` ran in one piece in a clean clone at commit ca75538, with an empty build
folder, in 110 minutes: the planner, the three masters side by side, the baseline, its judge, the trunk and its
judge. It was started with `KCTS_ALLOW_UNEXPLAINED=1` so that an unexplained row of the latency report would not stop
it before the judge; the report came out with none. The figures files and bars are in `runs/trunk-a1-ca75538/`, copied
unchanged from `build/judge/a1`.

The run rebuilt the partitions and the baseline from nothing. Each master's database and netlist came out byte for
byte as in the partition record, and the baseline's tree, repair, routes and final database as in
`runs/baseline-a1-58fb12a.md`, so its four figures files hold the same figures (only the input paths and the digests of
the SPEF files, which carry their date, differ).

The trunk has 38 cells (7.1 um2) and 1,596 um of planned wire.

## Bars

27 of 32 bars are met. Columns are func slow, func fast, test slow and test fast.

| bar | baseline | trunk | status |
|---|---|---|---|
| cross-partition skew at most 70 % of the baseline's | 335.0 / 195.7 / 155.7 / 103.0 ps | 66.9 / 30.7 / 66.9 / 30.7 ps | met (16 to 43 %) |
| no clock transition violation (60 ps) | 11 / 7 / 9 / 5 | 2 / 2 / 2 / 2 (67.8 / 66.8 ps) | missed at every mode and corner |
| no clock capacitance or pulse-width violation | 0 | 0 | met |
| no cross-partition hold violation | 0 (worst +50.3 / +24.9 ps) | 0 (worst +129.6 / +58.5 ps) | met |
| cross-partition setup TNS no worse | -54.4 / 0 / 0 / 0 ps | -66.4 / 0 / 0 / 0 ps | missed at func slow |
| insertion delay at most 105 % | 1045.2 / 574.7 / 819.5 / 455.9 ps | 630.2 / 371.2 / 662.4 / 388.0 ps | met |
| clock-cell area at most 103 % | 611.5 / 608.0 um2 | 604.7 / 604.5 um2 | met |

    judge: figures: skew 66.9 ps (g_merge.u_merge/credit[3]$_SDFF_PN0_/CLK -> g_pipe3.u_pipe3/credit_q$_SDFF_PN0_/CLK), insertion 630.2 ps, clock cells 3848 (604.68 um2)

Chip hold, which no bar covers, is +26.9 ps at slow and +4.9 ps at fast in the trunk against -185.8 and -116.3 ps
in the baseline. Chip setup at func slow is -62.1 ps (TNS -187.7 ps) against -74.3 ps (-324.2 ps).

### Clock transition

Both violations are the inputs of two entry launches, `kcts_9_launch/A` and `kcts_7_launch/A` (67.8 ps at slow,
66.8 ps at fast), at the far end of `kcts_19_net0`, a 113 um net that a BUFx12f drives down the channel beside
`u_merge`. Its extraction is 2.3 kohm and 12.0 fF, close to the planner's model of the same route, and the driver's
output slew is 20.5 ps. The slew hardly changes between corners, which points at the wire. The planner's own
timing of the final plan (`kcts-retime` with `KCTS_RETIME_ALL_PINS=1`) already gives 60.9 ps there, over the 60 ps
limit, and OpenSTA on the extracted network gives 6.9 ps more. The planner mends stages above the limit right after
buffering, and the later steps (fit, scheduling, legalisation) can push a stage over it again, which it then only
notes. A trial that held stages 15 % below the limit in that repair, where it costs no insertion beyond the cap,
gave 63.9 ps at the same pin in a new plan of the same problem, so it was not kept.

### Cross-partition setup TNS

The miss is two endpoints of `g_pipe2`. `east_data_q[2]` misses in both flows (-62.1 ps in the trunk, -54.4 ps in
the baseline), and `east_data_q[3]` misses by 4.3 ps in the trunk only, which we did not trace. The first one's path runs from `g_pipe3` over a 328 um top-level net into `g_pipe2`, and the
net ends at the partition pin with a slew of 1.39 ns, because the partitions' timing views carry no transition limit
at their input pins and the top's repair sees no violation there. Flat timing then carries that slew into the
partition. Through the views the same path has +157.0 ps of slack in the trunk and +168.2 ps in the baseline, so
neither the flows' repair nor the planner can see the miss. Timed through the views, the two flows give the pair
almost the same skew (capture 56.3 ps before launch in the trunk, 57.5 ps in the baseline), the data path is 5.9 ps
faster in the trunk, and the trunk gets 16.7 ps less clock reconvergence credit because the two branches part at
`kcts_40_launch` rather than at the stock tree's second level. The trunk's wires do not slow this net now (459.0 ps
on the wire against 464.9 ps).

## Latency report

Replay timed the trunk on the extraction of its detailed routes. No row is unexplained:

| mode, corner | rows | out of tolerance | unexplained | reasons |
|---|---|---|---|---|
| func slow | 38 | 34 | 0 | scheduled_offset 29, slew_window 4, slew_floor 1 |
| func fast | 38 | 32 | 0 | scheduled_offset 28, route_length 2, corner_conflict 2 |
| test slow | 38 | 34 | 0 | scheduled_offset 29, slew_window 4, slew_floor 1 |
| test fast | 38 | 32 | 0 | scheduled_offset 28, route_length 2, corner_conflict 2 |

The plan spent useful skew on most pins (`scheduled_offset`, worst balance error 73.5 ps at slow). Its own planned
setup TNS at func slow was -11.0 ps. The global router stopped once with GRT-0183 on `kcts_35_net0`, and the stage
replayed with that net left without the rule:

    trunk: replay stopped with GRT-0183 on kcts_35_net0, which is replayed without the non-default rule

Export took 18.3 s, the plan 46.2 s and replay 169.5 s (the tree stage 295 s with both replays).

## Planned, replayed and extracted arrivals

Entry arrivals of the plan against replay's and against the routed chip's, timed in `sta` on the final netlist and
extracted SPEF with the partitions' views (`planner/tools/entry_arrivals.tcl`), 18 rows (9 entries, 2 edges) per
mode and corner:

| mode, corner | replay less plan | within 5 ps | chip less plan | within 10 ps | chip less replay |
|---|---|---|---|---|---|
| func slow | -13.1 to +0.9 ps | 9 of 18 | -3.3 to +9.5 ps | 18 of 18 | +5.2 to +12.0 ps |
| func fast | -7.5 to -0.4 ps | 15 of 18 | -0.6 to +8.3 ps | 18 of 18 | +4.1 to +11.3 ps |
| test slow | -12.5 to +4.4 ps | 9 of 18 | -3.4 to +13.7 ps | 13 of 18 | +5.6 to +11.7 ps |
| test fast | -7.0 to +0.8 ps | 15 of 18 | -0.5 to +10.0 ps | 17 of 18 | +3.8 to +11.8 ps |

Before the wire model was fixed, the plan of the same flow (run in a development clone at 3c9a651) was 37 to 58 ps
slower than the routed chip at every entry. The targets of 5 ps against replay and 10 ps against the chip are met
at 48 and 66 of 72 rows. The routed chip is 4 to 12 ps slower than replay, since replay extracts its trunk before
any other net is routed and sees no coupling. At func slow, per entry (plan, replay, chip, then slews):

| entry, edge | plan | replay | chip | replay less plan | chip less plan | slew plan / replay / chip |
|---|---|---|---|---|---|---|
| g_coder2 rise | 386.3 | 383.3 | 394.5 | -3.0 | +8.2 | 30.9 / 22.8 / 49.7 |
| g_merge rise | 323.6 | 313.5 | 320.4 | -10.1 | -3.2 | 43.8 / 40.4 / 42.2 |
| g_pipe0 rise | 285.0 | 271.9 | 283.1 | -13.1 | -1.9 | 25.1 / 19.4 / 28.9 |
| g_pipe2 rise | 281.8 | 271.8 | 279.0 | -10.0 | -2.8 | 30.4 / 22.9 / 24.4 |
| g_pipe3 fall | 320.2 | 314.7 | 321.0 | -5.6 | +0.7 | 19.5 / 18.5 / 18.6 |

`g_coder2`'s net (`kcts_8_net0`) is one of the two whose rule the global router dropped in replay (GRT-0273), and
in the routed chip its slew is 49.7 ps against 22.8 ps in replay, above the window's 45 ps.

## Layout checks

On the release run's tops, `make top-gds signoff-layout` (placement, routing, antenna, grid, and frozen on the
trunk) gave:

    baseline  PASS placement (17 s), routing (224 s), grid (295 s); N/A antenna, the kit has no antenna rules
    trunk     PASS placement (29 s), frozen (48 s), routing (164 s), grid (238 s); N/A antenna

`frozen` holds the trunk's logic against the placed start database.

`make signoff-lvs signoff-ir` on the release trunk:

    OPEN  lvs          6 of 7 items passed, 299 s
            fail wells: 400 n-wells reach no tap (fill every row) ... [open: tool: lvs takes as taps only the tap
            masters that the top database places (TAPCELL_ASAP7_75t_R) ...]
    wells: 392704 n-wells, taps TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_R
    wells: 0 hold no tap
    VDD worst drop 179.4 mV (25.63 % of 0.70 V, budget 3.50 %) at g_pipe1.u_pipe1 (139.7160, 258.9700) over 146408 rows

The kit has no LVS deck, so signoff traced the GDS's metal and vias to the cells' pins and extracted no device, and
the partitions were not checked inside. The 400 n-wells that signoff reads as untied belong to the four LVT coder
instances, whose own LVT tap it does not count, and `signoff/wells.py` finds every n-well tied. Static IR drop fails
the top's 3.5 % share by far, as on the 9a4133b top, because the top's grid is M6 straps fed from the die's edge.
The baseline top was not run for IR.

signoff's drc on both release tops (`make signoff-drc`, three cores each, 3082 s baseline and 3202 s trunk) passes
with stock-rule markers only, 47,305 and 47,376 of them, on 185 of the 924 windows. `signoff/markers.py` compared
the two on the 161 windows that both runs drew:

    rule                      baseline     trunk  new places
    M4.S.3                          24        21           0
    M4.S.5                         414       404          48
    M5.S.5                          34        24          22
    V5.M6.AUX.2                   3241      3291         714
    total                        41762     41685
    markers: the trunk has more markers than the baseline in V5.M6.AUX.2 +50

The trunk has fewer markers in all, but 50 more of V5.M6.AUX.2, a via rule between M5 and M6 that the router does
not know and stock blocks break too, so the bar of no new DRC marker is missed on that rule. Markers move wherever
nets are routed again ("new places"), which is why the comparison goes by rule. We did not trace which nets carry
the extra V5 markers.

## Run times

| stage | baseline | trunk |
|---|---|---|
| masters, side by side on four threads each | 37 to 38 min | |
| ORFS synthesis to placement | 452 s | |
| tree | 16 s | 295 s |
| repair after the tree | 38 s | 42 s |
| global routing, repair on the global routes | 23 s, 57 s | 27 s, 65 s |
| detailed routing and antenna repair | 1726 s | 824 s |

## Open

- The two clock transition violations and the setup TNS miss above.
- The plan's entry arrivals are within 5 ps of replay at 48 of 72 rows and within 10 ps of the chip at 66 of 72.
- 8 rows are outside the entry slew window (`slew_window`) and `g_pipe3`'s falling edge is planned 0.5 ps below it
  (`slew_floor`).
- Static IR drop of the trunk top is 25.6 % against 3.5 %, and signoff's lvs keeps its wells item open.
- The trunk adds 50 V5.M6.AUX.2 markers on the windows that both DRC runs checked (below).
