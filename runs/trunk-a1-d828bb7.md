# a1 release run at d828bb7 (superseded by the run at 1228b4a in runs/trunk-a1-e6a7cf0.md)

`make full ARRANGEMENT=a1 TOP_THREADS=8` ran in one piece in a clean clone at commit d828bb7, with an empty build
folder, in 2932 s (48.9 minutes): the planner, the three masters side by side, the baseline, its judge, the trunk
and its judge. It ran without `KCTS_ALLOW_UNEXPLAINED`, and the trunk stage went through because no row of the
latency report is unexplained. A CI rehearsal at d828bb7 ran beside its first 13 minutes and passed in 782 s. The
baseline came out as the same database, with the figures of `runs/baseline-a1-f21413f.md`, and the routed trunk database
is the same file as the one that the layout checks below ran on (MD5 5922d691 for both). The figures files and
bars are in `runs/trunk-a1-d828bb7/`, copied unchanged from the clone's `build/judge/a1`.

![a1 trunk placement](trunk-a1-d828bb7-placement.png)

The picture (`make top-picture ARRANGEMENT=a1 PICTURE_FLOW=trunk`) shows the trunk's cells in orange and the other
top-level cells in green. The trunk has 60 cells (10.2 um2) on 64 nets, 1,749.9 um of planned wire and 1,741.7 um
routed.

Against the run at cb29f3c (`runs/trunk-a1-cb29f3c.md`) the planner counts 0.03 fF a pin for the shapes that
reach it (design review D17). That run's report had 9 unexplained rows, top-level registers behind four delay-cell
pads each, whose short nets extracted up to 0.1 fF above the planner's figure. The new plan differs in its pads and
has a higher skew (planned 40.0 / 25.3 ps against 32.0 / 19.0 ps), still far inside the targets of 111.2 and 73.9
ps.

## Bars

All 32 bars are met. Columns are func slow, func fast, test slow and test fast.

| bar | baseline | trunk | status |
|---|---|---|---|
| cross-partition skew at most 70 % of the baseline's | 329.0 / 194.3 / 158.8 / 105.5 ps | 44.7 / 31.9 / 43.4 / 32.0 ps | met (14 to 30 %) |
| no clock transition violation (60 ps) | 19 / 10 / 14 / 7 | 0 (worst 54.5 / 43.0 ps) | met |
| no clock capacitance or pulse-width violation | 0 | 0 | met |
| no cross-partition hold violation | 0 (worst +45.8 / +18.3 ps) | 0 (worst +140.8 / +64.2 ps) | met |
| cross-partition setup TNS no worse | 0 | 0 | met |
| insertion delay at most 105 % | 1099.0 / 610.8 / 827.4 / 467.7 ps | 674.8 / 391.4 / 706.9 / 409.0 ps | met (61 to 87 %) |
| clock-cell area at most 103 % | 611.5 / 608.5 um2 | 607.8 / 607.5 um2 | met |

    judge: figures: skew 44.7 ps (g_pipe0.u_pipe0/res_data[11]$_DFFE_PP_/CLK -> g_coder0.u_coder0/in_data_q[0][11]$_DFF_P_/CLK), insertion 674.8 ps, clock cells 3870 (607.77 um2)
    compare: 32 of 32 bars met

The narrowest bar is the test mode's skew at the fast corner, 30 % of the baseline against 70 %. The worst clock
slew is 54.5 ps inside `g_coder0` (`clkbuf_1_1__f_clk/Y`), and 43.0 ps at fast. Chip setup at func slow is +3.7 ps
against the baseline's -83.5 ps. Chip hold is +16.4 ps at slow and -2.2 ps at fast (baseline -180.0 and -113.6
ps); no bar covers chip hold, and the cross-partition pairs hold with at least +64.0 ps.

## Latency report

Replay timed the trunk on the extraction of its detailed routes, with each net raised to the wire figures. Export
took 11.1 s, the plan 59.1 s and replay 68.3 s (the tree stage 153 s).

| mode, corner | rows | out of tolerance | unexplained | other reasons | offset core / divided clock (rise) |
|---|---|---|---|---|---|
| func slow | 38 | 2 | 0 | slew_window 2 | -0.1 / +8.1 ps |
| func fast | 38 | 0 | 0 | | +1.2 / +3.8 ps |
| test slow | 38 | 2 | 0 | slew_window 2 | +1.1 / +6.2 ps |
| test fast | 38 | 0 | 0 | | +1.9 / +3.4 ps |

The worst balance error is 2.3 ps. The two `slew_window` rows in each slow mode are `g_pipe3` (16.9 and 17.5 ps),
which the plan flags `slew_floor`: the repeater 5 um before it is a BUFx4, and no buffer of the library brings it to
20 ps.

## Planned, replayed and extracted arrivals

`make top-accuracy`, for all 38 rows of a mode and corner and for the 18 rows of the partition entries:

    mode corner  rows   replay-plan ps  <=5     chip-plan ps  <=10   chip-replay ps entries  <=5  <=10
    func fast      38    -0.2     +6.9   31    -2.8    +14.8    36    -4.2     +8.8      18   13    16
    func slow      38    -2.4    +11.1   22    -7.2    +17.2    36    -7.1     +7.1      18   10    16
    test fast      38    -0.1     +7.0   32    -2.0    +15.4    36    -4.0     +9.3      18   14    16
    test slow      38    -1.2    +11.1   22    -5.5    +18.3    35    -6.6     +8.1      18   10    15

So 47 and 63 of the 72 entry rows meet the targets (107 and 143 of all 152 rows), against 36 and 55 at cb29f3c.
The divided clock's rows carry most of the misses against replay. The planner moved the bypass mux to the top of
the divided clock's tree, 170 um from the test-mode logic, so its select nets are slow, and the timer gives the mux
output the worst slew of its inputs (design review D16). The chip reads -7.1 to +9.3 ps against replay, because the
actual neighbours add between none and 86 % to a trunk net's extracted capacitance, where replay adds the fitted
average. On the chip at slow `g_coder2` reads 48.0 ps (replay 27.9 ps), `g_pipe1` 19.4 ps and `g_pipe3` 17.4 ps,
outside the entry slew window.

## Layout checks

On the routed tops (`make signoff-layout`, `signoff-compare`, `signoff-rules`, `signoff-lvs`, `signoff-ir`):

    baseline  PASS placement, routing, grid; N/A antenna, the kit has no antenna rules
    trunk     PASS placement, frozen, routing, grid; N/A antenna
    drc       both tops pass with stock-rule markers only, on 185 of 924 windows
    lvs       OPEN 6 of 7 items (wells, as before); signoff/wells.py: 0 of 393894 n-wells hold no tap
    IR drop   VDD worst drop 171.6 mV (24.51 % of 0.70 V, budget 3.50 %) at g_pipe1.u_pipe1

signoff's sampled comparison (windows that both drc runs drew):

    windows checked in both runs: 165
    rule                      baseline     trunk  new places
    M4.S.5                         388       392          54
    M5.S.5                          16        20          20
    V5.M6.AUX.2                   3176      3285         578
    total                        41285     41334
    markers: the trunk has more markers than the baseline in M4.S.5 +4, M5.S.5 +4, V5.M6.AUX.2 +109

The flow's deck tests V5.M6.AUX.2 for flush vertical edges, as V4.M5.AUX.2 does under the vertical M5, so under
the horizontal M6 it flags every V5 cut (15,584 in the power grid on both tops, and 1,177 on the trunk's signal
nets against 1,019 on the baseline's signal and clock nets). `make signoff-rules` therefore counts the three rules
over the whole die, with V5.M6.AUX.2 on horizontal edges:

    rule                      baseline     trunk  new places
    M4.S.5                         594       592          76
    M5.S.5                          20        32          30
    V5.M6.AUX.2                      0         0           0
    markers: the trunk has more markers than the baseline in M5.S.5 +12

The 12 extra M5.S.5 marker edges are 6 places more than the baseline's 10, each between two signal nets, one place
within 1 um of a trunk wire. They come from the detailed router's line-end patches and staggered via pads on
adjacent tracks; the runs at cb29f3c and of 03fc4bc's plan had 30 and 20. In a trial on the GDS alone, extending or
trimming those line ends removed every top-level M4.S.5 and M5.S.5 marker on both tops with no new marker in a full
deck run around each place. That edit would have to be made in the database after detailed routing, and it was
not built. So the bar of no new DRC marker is missed by 6 places of one stock rule.

## Run times

| stage | baseline | trunk |
|---|---|---|
| masters, side by side on four threads each | 18 min (ORFS 976 to 1014 s, views and tables under 30 s each) | |
| layout and placement of the top | 3.5 min | |
| tree | 10 s | 153 s |
| repair after the tree | 26 s | 18 s |
| global routing, repair on the global routes | 11 s, 39 s | 9 s, 32 s |
| detailed routing and antenna repair | 696 s | 306 s |

The same trunk, run first in the working checkout on five threads, routed to the same database, and the layout
checks and `make top-accuracy` ran on that copy.

## Open

- Plan within 5 ps of replay at 47 of 72 entry rows, within 10 ps of the chip at 63 of 72.
- On the chip `g_coder2` (48.0 ps), `g_pipe1` (19.4 ps) and `g_pipe3` (17.4 ps) lie outside the entry slew window.
- 12 more M5.S.5 marker edges than the baseline over the whole die.
- Static IR drop 24.5 % against 3.5 %; signoff's lvs keeps its wells item open.
