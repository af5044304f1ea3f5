# a1 release run at f21413f (superseded)

`make full ARRANGEMENT=a1 TOP_THREADS=8` ran in one piece in a clean clone at commit f21413f, with an empty build
folder, in 3463 s (57.7 minutes): the planner, the three masters side by side, the baseline, its judge, the trunk
and its judge. It was started with `KCTS_ALLOW_UNEXPLAINED=1` so that an unexplained row of the latency report
would not stop it before the judge, and the report has one. A CI rehearsal ran beside it for its first 15 minutes.
The figures files and bars are in `runs/trunk-a1-f21413f/`, copied unchanged from `build/judge/a1`. The baseline it built
is recorded in `runs/baseline-a1-f21413f.md`.

![a1 trunk placement](trunk-a1-f21413f-placement.png)

The picture (`make top-picture ARRANGEMENT=a1 PICTURE_FLOW=trunk`) shows the trunk's cells in orange and the other
top-level cells in green. The chip has 120,514 cells and 26 memories (`make top-counts`). The trunk has 55 cells
(10.0 um2) on 59 nets, 1,743.5 um of planned wire and 1,736.8 um routed.

## Bars

All 32 bars are met. Columns are func slow, func fast, test slow and test fast.

| bar | baseline | trunk | status |
|---|---|---|---|
| cross-partition skew at most 70 % of the baseline's | 329.0 / 194.3 / 158.8 / 105.5 ps | 87.6 / 44.8 / 87.6 / 44.8 ps | met (23 to 55 %) |
| no clock transition violation (60 ps) | 19 / 10 / 14 / 7 | 0 (worst 58.5 / 48.4 ps) | met |
| no clock capacitance or pulse-width violation | 0 | 0 | met |
| no cross-partition hold violation | 0 (worst +45.8 / +18.3 ps) | 0 (worst +71.8 / +44.7 ps) | met |
| cross-partition setup TNS no worse | 0 | 0 | met |
| insertion delay at most 105 % | 1099.0 / 610.8 / 827.4 / 467.7 ps | 655.6 / 377.9 / 690.3 / 395.3 ps | met (60 to 85 %) |
| clock-cell area at most 103 % | 611.5 / 608.5 um2 | 607.5 / 607.3 um2 | met |

    judge: figures: skew 87.6 ps (g_merge.u_merge/credit[3]$_SDFF_PN0_/CLK -> g_pipe3.u_pipe3/credit_q$_SDFF_PN0_/CLK), insertion 655.6 ps, clock cells 3865 (607.53 um2)

The narrowest bars are the test mode's skew at slow (55 % against 70 %) and the worst clock slew, 58.5 ps at
`kcts_35_launch/A` against 60 ps. The planner had that pin below 51 ps, 85 % of the limit. The trunk top needed 25
hold buffers where the baseline needed 911, and routed 123,895 um of wire against 127,304 um.

Chip figures that no bar covers: hold is +17.4 ps at slow and -4.7 ps at fast in the trunk, against -180.0 and
-113.6 ps in the baseline. Chip setup at func slow is -99.7 ps (TNS -328.0 ps) in the trunk against -83.5 ps
(-368.9 ps). Both worst setup paths run from `cfg_data[10]` to `g_pipe2`'s configuration register, a chip-port
path whose budget counts from the mean clock arrival of all registers. In the trunk it gets 7.9 ps of clock
reconvergence credit against 36.6 ps in the baseline, whose launch and capture share the stock tree's slow path up
to the test mux. We did not break the rest of the difference down. The planner does not see chip-port paths, so
it does not weigh them.

## Fixes since the ca75538 run

The ca75538 run (`runs/trunk-a1-ca75538.md`) met 27 of 32 bars. Its two misses are fixed as follows.

The two clock transition violations (67.8 ps at two entry launches at the end of a 113 um launch output net) came
from the planner's electrical repair, which only gave a launch to an edge without one. A net whose edges all had
their own launch was never repaired, and the plan kept it at 60.9 ps. Such a net now gets another repeater on the
edge that drives it, nets are brought to 85 % of the limit where the insertion cap allows, and the last master
swaps add no slew above that. The black-box test `planned_slew_limit` covers it (a 390 um branch went from 63.2 ps
at a launch input to 37.9 ps).

The setup TNS miss came from a pipeline edge net into `g_pipe2` at 1.39 ns of slew, which the partitions' views
hid from repair and from the planner. The top SDCs now set the kit's 320 ps cell limit on every pin, which made
the baseline's cross-partition setup clean and moved the period to 1140 ps (`runs/baseline-a1-f21413f.md`).

The fixes were first run together on the baseline rebuilt at 1090 ps (b969e39, not frozen), where the trunk also
met 32 of 32 bars with a worst clock slew of 55.8 ps. That run is not recorded further.

## Latency report

Replay timed the trunk on the extraction of its detailed routes.

| mode, corner | rows | out of tolerance | unexplained | reasons |
|---|---|---|---|---|
| func slow | 38 | 28 | 0 | scheduled_offset 22, slew_window 6 |
| func fast | 38 | 26 | 0 | scheduled_offset 26 |
| test slow | 38 | 29 | 1 | scheduled_offset 22, slew_window 6, unexplained 1 |
| test fast | 38 | 26 | 0 | scheduled_offset 26 |

    trunk: 1 rows of /var/cache/karratha/release/build/top/a1/trunk/latency.json are unexplained:
      g_coder2.u_coder2/clk test slow fall -3.065

The unexplained row misses the 3 ps tolerance by 0.07 ps. `g_coder2`'s last net, `kcts_8_net1`, is one of the two
whose rule the global router dropped in replay (GRT-0273, with `kcts_6_net0`), but its routed length matches the
plan (81.2 against 81.7 um), and replay reads it without neighbours, so the dropped rule does not explain the
row. The slew window rows are `g_pipe1`, `g_pipe2` and `g_pipe3` at slow, below the window's 20 ps bottom, and
the plan flags `g_pipe3` as `slew_floor` (planned 7.7 ps).

The plan predicted skew of 107.9 ps at slow and 50.8 ps at fast, against a floor of 23.7 and 12.8 ps, and spent
the rest on the cross-partition setup slack it saw through the views at placement: a balanced TNS of -397.1 ps at
func slow, which it scheduled to -111.5 ps. The judge finds no cross-partition setup miss in either flow. We did
not trace which pairs carry the planner's figure. The lowest slacks at ideal arrivals in the problem file are the
reset paths from the top's reset synchroniser `core_sync[1]` into the pipelines (123 to 306 ps), against 480 ps
and more between partitions, and the trunk clocks those top registers well after the partition entries.

Export took 13.0 s, the plan 35.7 s and replay 85.3 s (the tree stage 154 s). Replay needed no retry for GRT-0183.

## Planned, replayed and extracted arrivals

Entry arrivals of the plan against replay's and against the routed chip's, timed in `sta` on the final netlist and
extracted SPEF with the partitions' views (`planner/tools/entry_arrivals.tcl`), 18 rows (9 entries, 2 edges) per
mode and corner:

| mode, corner | replay less plan | within 5 ps | chip less plan | within 10 ps | chip less replay |
|---|---|---|---|---|---|
| func slow | -14.0 to +0.3 ps | 7 of 18 | -4.9 to +16.1 ps | 16 of 18 | +5.8 to +18.8 ps |
| func fast | -7.4 to -0.6 ps | 9 of 18 | -1.5 to +12.4 ps | 16 of 18 | +4.1 to +15.7 ps |
| test slow | -12.4 to +1.0 ps | 6 of 18 | -2.5 to +18.6 ps | 14 of 18 | +7.2 to +20.7 ps |
| test fast | -6.5 to -0.7 ps | 15 of 18 | -0.4 to +13.8 ps | 16 of 18 | +4.3 to +17.1 ps |

So the targets of 5 ps against replay and 10 ps against the chip are met at 37 and 62 of 72 rows, against 48 and
66 in the ca75538 run. Most of the difference is common to a clock. With the common offset that the latency report
takes per mode, corner, edge and clock removed from both, every row is within 3.4 ps of replay and 9.9 ps of the
chip. The trunk's wire figures were fitted on the routed chip, where its wires have neighbours, while replay
extracts them before any other net is routed, so replay reads 4 to 21 ps earlier than the chip and the plan lies
between the two. At func slow, rising edge:

| entry | plan | replay | chip | replay less plan | chip less plan | slew plan / replay / chip |
|---|---|---|---|---|---|---|
| g_coder0 | 409.5 | 407.4 | 413.3 | -2.0 | +3.8 | 23.8 / 21.6 / 24.2 |
| g_coder1 | 392.6 | 389.5 | 399.9 | -3.2 | +7.2 | 42.9 / 35.6 / 52.5 |
| g_coder2 | 391.4 | 386.4 | 404.7 | -5.0 | +13.3 | 28.2 / 21.5 / 44.0 |
| g_coder3 | 373.9 | 368.3 | 379.4 | -5.6 | +5.5 | 38.2 / 32.0 / 49.2 |
| g_merge | 341.2 | 329.1 | 337.5 | -12.1 | -3.7 | 43.9 / 40.4 / 42.5 |
| g_pipe0 | 276.0 | 265.0 | 272.8 | -11.0 | -3.2 | 40.7 / 31.6 / 37.3 |
| g_pipe1 | 339.4 | 328.5 | 335.0 | -10.9 | -4.4 | 15.3 / 13.8 / 14.2 |
| g_pipe2 | 337.0 | 323.1 | 332.2 | -14.0 | -4.9 | 21.8 / 17.5 / 21.2 |
| g_pipe3 | 341.8 | 330.9 | 338.4 | -10.9 | -3.4 | 7.7 / 7.6 / 7.6 |

The coders' entries are the ones the chip reads late. Their slews rise from 21 to 36 ps in replay to 44 to 53 ps in
the chip, above the window's 45 ps top at three of them, so the routed neighbours load those nets more than the
fitted figures allow. A trial of replay's global routing with `-infinite_cap`, meant to keep the rule on
`kcts_8_net1`, left 17 violations in the trunk's detailed routing after 40 iterations and was dropped.

## Layout checks

On the release tops, `make top-gds signoff-layout` (four cores) gave:

    baseline  PASS placement (11 s), routing, grid; N/A antenna, the kit has no antenna rules
    trunk     PASS placement (26 s), frozen (28 s), routing (87 s), grid (103 s); N/A antenna

`frozen` holds the trunk's logic against the placed start database.

`make signoff-lvs signoff-ir` on the trunk:

    OPEN  lvs          6 of 7 items passed, 167 s
            fail wells: 372 n-wells reach no tap (fill every row) ... [open: tool: lvs takes as taps only the tap
            masters that the top database places (TAPCELL_ASAP7_75t_R) ...]
    wells: 393881 n-wells, taps TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_R
    wells: 0 hold no tap
    VDD worst drop 171.6 mV (24.51 % of 0.70 V, budget 3.50 %) at g_pipe1.u_pipe1 (139.7160, 258.9700) over 147585 rows

The kit has no LVS deck, so signoff traced the GDS's metal and vias to the cells' pins and extracted no device,
and the partitions were not checked inside. The n-wells that signoff reads as untied lie in the four LVT coder
instances, whose own LVT tap it does not count, and `signoff/wells.py` finds every n-well tied. Static IR drop
fails the top's 3.5 % share by far, as before, because the top's grid is M6 straps fed from the die's edge. The
baseline top was not run for IR.

signoff's drc on both tops (four cores each, 1225 s baseline and 1232 s trunk) passes with stock-rule markers
only, 46,556 and 46,371 of them, on 185 of the 924 windows. `signoff/markers.py --windows` compared the two on the
164 windows that both runs drew:

    rule                      baseline     trunk  new places
    M4.S.5                         388       392          44
    M5.S.5                          16        20          18
    V5.M6.AUX.2                   3152      3253         553
    total                        41105     41146
    markers: the trunk has more markers than the baseline in M4.S.5 +4, M5.S.5 +4, V5.M6.AUX.2 +101

So the bar of no new marker is missed on three stock rules that signoff does not judge. The V5.M6.AUX.2 rule
wants a V5 exactly as wide as the M6 above it. The trunk top has 1,181 M5 to M6 vias against the baseline's 1,019,
and only 4 of them are on trunk nets (read from both tops' DEF), so the extra markers come from signal nets that
the router moved up to M6 around the trunk's spaced wires in the channels.

## Run times

| stage | baseline | trunk |
|---|---|---|
| masters, side by side on four threads each | 18 min | |
| ORFS synthesis to placement | 239 s | |
| tree | 13 s | 154 s |
| repair after the tree | 34 s | 20 s |
| global routing, repair on the global routes | 15 s, 42 s | 11 s, 33 s |
| detailed routing and antenna repair | 1006 s | 369 s |

## Open

- One unexplained row (`g_coder2` test slow fall, -3.07 ps).
- The plan's entry arrivals are within 5 ps of replay at 37 of 72 rows and within 10 ps of the chip at 62 of 72.
- Three coder entries end above the entry slew window in the chip (44 to 53 ps), and three pipeline entries below
  it in replay.
- Chip setup at func slow is 16.2 ps worse than the baseline's on a chip-port path, which no bar covers.
- Static IR drop of the trunk top is 24.5 % against 3.5 %, and signoff's lvs keeps its wells item open.
- The trunk adds 101 V5.M6.AUX.2, 4 M4.S.5 and 4 M5.S.5 markers on the windows that both DRC runs checked.
