# a1 release run at 1228b4a (superseded by the run at e6a7cf0 in runs/trunk-a1-e6a7cf0.md)

`make full ARRANGEMENT=a1 TOP_THREADS=8` ran in one piece in a clean clone at commit 1228b4a, with an empty build
folder, in 3009 s (50.2 minutes): the planner, the three masters side by side, the baseline, its judge, the trunk
and its judge. It ran without `KCTS_ALLOW_UNEXPLAINED`, and the trunk stage went through because no row of the
latency report is unexplained. A CI rehearsal at 1228b4a ran beside its first 13 minutes and passed in 786 s. The
baseline came out as the same database as the frozen one (MD5 7e154a61), with the figures of
`runs/baseline-a1-f21413f.md`. The routed trunk database is the same file (MD5 44f2a504) as the one that the working
checkout routed from the same change list at 6bdc226, on which the layout checks below ran. The figures files and
bars were kept in `runs/trunk-a1-e6a7cf0/`, copied unchanged from the clone's `build/judge/a1`; that folder now holds the files of the run at e6a7cf0.

![a1 trunk placement](trunk-a1-e6a7cf0-placement.png)

The picture (`make top-picture ARRANGEMENT=a1 PICTURE_FLOW=trunk`) shows the trunk's cells in orange and the other
top-level cells in green. The trunk has 60 cells (10.2 um2) on 64 nets, 1,749.9 um of planned wire and 1,742.5 um
routed, and replay added 6 buffers on the bypass mux's selects.

Against the run at d828bb7 (`runs/trunk-a1-d828bb7.md`) the plan has the same cells, moves, nets and predictions.
Two changes of the tool act on a1. Replay buffers the inputs of moved cells that carry no clock (design review
D16): the plan moves the bypass mux 170 um from the test-mode logic, and its two select nets, 214 um of M2 with
slews of 250 and 466 ps, now run through 3 buffers each. On the chip at slow the worst slew along them is 136 ps
(at `kcts_sel_4/A`, against the 320 ps data limit), and the mux output reads 18.2 ps against 18.0 ps planned (33.5
ps at d828bb7), both read in a separate `sta` session on the release netlist and SPEF. The planner flags entries planned more than the tolerance
less 1.5 ps from their targets (D18), which adds four `mode_conflict` flags on a1 (`g_coder0` at slow, 1.5 ps, and
`g_merge` at fast, 2.3 ps), all in tolerance in replay.

## Bars

All 32 bars are met. Columns are func slow, func fast, test slow and test fast.

| bar | baseline | trunk | status |
|---|---|---|---|
| cross-partition skew at most 70 % of the baseline's | 329.0 / 194.3 / 158.8 / 105.5 ps | 43.5 / 30.6 / 43.5 / 31.6 ps | met (13 to 30 %) |
| no clock transition violation (60 ps) | 19 / 10 / 14 / 7 | 0 (worst 54.5 / 43.0 ps) | met |
| no clock capacitance or pulse-width violation | 0 | 0 | met |
| no cross-partition hold violation | 0 (worst +45.8 / +18.3 ps) | 0 (worst +145.9 / +65.5 / +145.8 / +64.5 ps) | met |
| cross-partition setup TNS no worse | 0 | 0 | met |
| insertion delay at most 105 % | 1099.0 / 610.8 / 827.4 / 467.7 ps | 671.1 / 390.6 / 705.9 / 409.0 ps | met (61 to 87 %) |
| clock-cell area at most 103 % | 611.5 / 608.5 um2 | 607.8 / 607.5 um2 | met |

    judge: figures: skew 31.6 ps (g_pipe0.u_pipe0/res_data[8]$_DFFE_PP_/CLK -> g_coder0.u_coder0/in_data_q[0][8]$_DFF_P_/CLK), insertion 409.0 ps, clock cells 3870 (607.55 um2)
    compare: 32 of 32 bars met

The narrowest bar is the test mode's skew at the fast corner, 30 % of the baseline against 70 %. The worst clock
slew is 54.5 ps inside `g_coder0` (`clkbuf_1_1__f_clk/Y`), and 43.0 ps at fast inside `g_coder2`. Chip setup at
func slow is +2.6 ps against the baseline's -83.5 ps. Chip hold is +15.6 ps at slow and -2.9 ps at fast (baseline
-180.0 and -113.6 ps). The path at fast runs from the chip port `pix_data[125]` to `g_pipe3`'s `take_data_q[29]`,
traced in a separate `sta` session with the judge's derates: the port's input delay counts from the registers'
mean clock arrival (330.3 ps) and the capture clock arrives at 403.6 ps. No bar covers chip-port hold.

## Latency report

Replay timed the trunk on the extraction of its detailed routes, with each net raised to the wire figures. Export
took 11.9 s, the plan 51.9 s and replay 70.7 s (the tree stage 149 s).

| mode, corner | rows | out of tolerance | unexplained | other reasons | offset core / divided clock (rise) |
|---|---|---|---|---|---|
| func slow | 38 | 2 | 0 | slew_window 2 | -0.1 / +0.2 ps |
| func fast | 38 | 0 | 0 | | +1.2 / +1.6 ps |
| test slow | 38 | 2 | 0 | slew_window 2 | +1.1 / -0.6 ps |
| test fast | 38 | 0 | 0 | | +1.9 / +1.6 ps |

The worst balance error is 2.3 ps. The divided clock's offset against its plan fell from +3.4 to +8.1 ps at
d828bb7 to -0.6 to +1.6 ps. The two `slew_window` rows in each slow mode are `g_pipe3` (16.9 and 17.5 ps), which
the plan flags `slew_floor`.

## Planned, replayed and extracted arrivals

`make top-accuracy`, for all 38 rows of a mode and corner and for the 18 rows of the partition entries:

    mode corner  rows   replay-plan ps  <=5     chip-plan ps  <=10   chip-replay ps entries  <=5  <=10
    func fast      38    -0.2     +4.2   38    -2.5    +13.6    36    -3.8    +10.3      18   18    16
    func slow      38    -2.4     +4.9   38    -6.6    +13.9    36    -6.4    +10.0      18   18    16
    test fast      38    -0.1     +4.8   38    -1.5    +15.0    36    -3.6    +11.1      18   18    16
    test slow      38    -1.6     +5.8   37    -4.8    +16.5    36    -5.8    +11.7      18   17    16

So 71 and 64 of the 72 entry rows meet the targets (151 and 144 of all 152 rows), against 47 and 63 at d828bb7.
The one miss against replay is `g_coder0`'s falling edge at test slow, 5.8 ps: the planner's delays fall short of
OpenSTA's by about 0.5 ps a cell and up to 1 ps on a long net, more on falling edges, and `g_coder0` is the deepest
entry. Every miss against the chip is `g_coder2` (11.8 to 16.5 ps). The chip keeps replay's routes, with the same
resistance on every trunk net, but `kcts_8_net1`, the 82 um last net to that entry, runs beside the top-level bus
`code_data`, and it extracts 11.9 fF in the chip against 8.1 fF in replay, 3.9 fF of it coupling to
`code_data[66]`. On the chip at slow `g_coder2` reads 48.0 ps of slew (replay 27.9 ps), `g_pipe1` 19.4 ps and
`g_pipe3` 16.7 ps, outside the entry slew window.

## Layout checks

On the routed tops (`make signoff-layout`, `signoff-compare`, `signoff-rules`, `signoff-lvs`, `signoff-ir`), the
baseline's from d828bb7 (the same database), the trunk's on the working checkout's copy:

    baseline  PASS placement, routing, grid; N/A antenna, the kit has no antenna rules
    trunk     PASS placement, frozen, routing, grid; N/A antenna
    drc       both tops pass with stock-rule markers only, on 185 of 924 windows
    lvs       OPEN 6 of 7 items (wells, as before, signoff 1.6d); signoff/wells.py: 0 of 393903 n-wells hold no tap
    IR drop   VDD worst drop 171.6 mV (24.51 % of 0.70 V, budget 3.50 %) at g_pipe1.u_pipe1

signoff's sampled comparison (windows that both drc runs drew):

    windows checked in both runs: 165
    rule                      baseline     trunk  new places
    M4.S.5                         388       390          52
    M5.S.5                          16        20          20
    V5.M6.AUX.2                   3176      3287         582
    markers: the trunk has more markers than the baseline in M4.S.5 +2, M5.S.5 +4, V5.M6.AUX.2 +111

Over the whole die (`make signoff-rules`, V5.M6.AUX.2 on horizontal edges, as explained in the d828bb7 record):

    rule                      baseline     trunk  new places
    M4.S.5                         594       588          72
    M5.S.5                          20        32          30
    V5.M6.AUX.2                      0         0           0
    markers: the trunk has more markers than the baseline in M5.S.5 +12

The trunk top keeps 12 more M5.S.5 marker edges than the baseline, the same count as at d828bb7, from the detailed
router's line-end patches between signal nets. The bar of no new DRC marker stays missed there.

## Run times

| stage | baseline | trunk |
|---|---|---|
| masters, side by side on four threads each | 17 min (ORFS 972 to 1023 s, views and tables under 30 s each) | |
| layout and placement of the top | 4 min | |
| tree | 10 s | 149 s |
| repair after the tree | 29 s | 19 s |
| global routing, repair on the global routes | 12 s, 36 s | 9 s, 33 s |
| detailed routing and antenna repair | 738 s | 303 s |

## Open

- Plan within 5 ps of replay at 71 of 72 entry rows, within 10 ps of the chip at 64 of 72.
- On the chip `g_coder2` (48.0 ps), `g_pipe1` (19.4 ps) and `g_pipe3` (16.7 ps) lie outside the entry slew window.
- 12 more M5.S.5 marker edges than the baseline over the whole die.
- Static IR drop 24.5 % against 3.5 %; signoff's lvs keeps its wells item open.
