# a1 run at cb29f3c (superseded)

This run is superseded by the release run at d828bb7 (`runs/trunk-a1-e6a7cf0.md`), whose planner counts the capacitance
of the shapes at each pin and leaves no row of the latency report unexplained.

`make full ARRANGEMENT=a1 TOP_THREADS=8` ran in one piece in a clean clone at commit cb29f3c, with an empty build
folder, in 3247 s (54.1 minutes): the planner, the three masters side by side, the baseline, its judge, the trunk
and its judge. It was started with `KCTS_ALLOW_UNEXPLAINED=1`, so that the report's unexplained rows would not stop
it before routing and the judge. A CI rehearsal at 517bca9, whose code is that of cb29f3c, ran beside it and passed
in 971 s. The baseline came out as the same database, with the figures of `runs/baseline-a1-f21413f.md` (its figures files
differ only in their input paths and digests), and the routed trunk database is the same file as the one that the
layout checks below ran on (MD5 704d884c for both). The figures files and bars are in `runs/trunk-a1-cb29f3c/`, copied
unchanged from the clone's `build/judge/a1`.

![a1 trunk placement](trunk-a1-cb29f3c-placement.png)

The picture (`make top-picture ARRANGEMENT=a1 PICTURE_FLOW=trunk`) shows the trunk's cells in orange and the other
top-level cells in green. The trunk has 64 cells (10.1 um2) on 68 nets, 1,747.5 um of planned wire and 1,743.1 um
routed. Export took 10.4 s, the plan 64.2 s and replay 92.9 s (the tree stage 183 s).

Against the 9863a5b run (`runs/trunk-a1-9863a5b.md`) replay counts the neighbours' capacitance on the trunk
(design review D13), and the planner sizes the repeaters in front of an entry for the entry slew window (D14).

## Bars

All 32 bars are met. Columns are func slow, func fast, test slow and test fast.

| bar | baseline | trunk | status |
|---|---|---|---|
| cross-partition skew at most 70 % of the baseline's | 329.0 / 194.3 / 158.8 / 105.5 ps | 31.1 / 19.7 / 31.1 / 20.8 ps | met (9 to 20 %) |
| no clock transition violation (60 ps) | 19 / 10 / 14 / 7 | 0 (worst 56.2 / 45.5 ps) | met |
| no clock capacitance or pulse-width violation | 0 | 0 | met |
| no cross-partition hold violation | 0 (worst +45.8 / +18.3 ps) | 0 (worst +136.4 / +66.3 ps) | met |
| cross-partition setup TNS no worse | 0 | 0 | met |
| insertion delay at most 105 % | 1099.0 / 610.8 / 827.4 / 467.7 ps | 688.5 / 392.4 / 724.4 / 412.0 ps | met (63 to 88 %) |
| clock-cell area at most 103 % | 611.5 / 608.5 um2 | 607.6 / 607.4 um2 | met |

    judge: figures: skew 31.1 ps (g_pipe3.u_pipe3/west_out_data[8]$_DFFE_PP_/CLK -> g_pipe2.u_pipe2/east_data_q[8]$_DFF_P_/CLK), insertion 724.4 ps, clock cells 3874 (607.37 um2)
    compare: 32 of 32 bars met

The worst clock slew is 56.2 ps at `kcts_8_repeater0/A`, on the branch to `g_coder2` in the channel beside its line
buffers, where the plan had 50.4 ps. Chip setup at func slow is -14.6 ps against the baseline's -83.5 ps, and chip
hold is +29.4 ps at slow and +4.7 ps at fast against -180.0 and -113.6 ps.

## Latency report

Replay timed the trunk on the extraction of its detailed routes, with each net raised to the wire figures.

| mode, corner | rows | out of tolerance | unexplained | other reasons | offset core / divided clock (rise) |
|---|---|---|---|---|---|
| func slow | 38 | 9 | 5 | corner_conflict 2, slew_window 2 | +3.0 / +11.6 ps |
| func fast | 38 | 2 | 0 | mode_conflict 2 | +2.7 / +5.5 ps |
| test slow | 38 | 8 | 4 | corner_conflict 2, slew_window 2 | +4.9 / +12.5 ps |
| test fast | 38 | 0 | 0 | | +3.7 / +6.2 ps |

The unexplained rows are the top-level registers `link_core_sync[0]`, `link_core_sync[1]` and `core_sync[0]`, 3.2
to 5.7 ps late against the core clock's offset. Each sits behind four HB4xp67 delay-cell pads, and along those
chains replay's arrivals fall behind the plan's by 0.6 to 1.5 ps a pad, against under 1 ps along the entries'
long-wire branches. The pads' short nets extract up to 0.1 fF above the planner's per-um figure on their planned
length (`kcts_35_net2`: 0.176 fF against 0.105 fF), and an HB4xp67 driving under 1 fF gains 13.6 ps per fF. The
change list of the earlier plan (before the repeaters were sized) had 21 unexplained rows when replayed without the
neighbours' capacitance (the coders' long branches came out 4 to 9 ps early against the registers of their clock)
and 7 with it. The `slew_window` rows are `g_pipe3` (16.9 and 17.5 ps), which the plan flags `slew_floor` at 17.2
ps, against 7.7 ps before the repeaters were sized.

## Planned, replayed and extracted arrivals

`make top-accuracy` times the planned pins in `sta` on the final netlist and extracted SPEF with the partitions'
views. Columns give the range of the differences and the rows within 5 ps of replay and 10 ps of the chip, for all
38 rows of a mode and corner and for the 18 rows of the partition entries.

    mode corner  rows   replay-plan ps  <=5     chip-plan ps  <=10   chip-replay ps entries  <=5  <=10
    func fast      38    -0.2     +7.7   19    -0.8    +14.0    36    -3.0     +7.9      18   11    16
    func slow      38    -0.1    +13.1   14    -2.2    +17.3    29    -5.3     +6.4      18   10    13
    test fast      38     0.1     +8.8   14     0.3    +16.2    35    -2.8     +9.1      18   10    15
    test slow      38     0.1    +15.0    9     0.1    +21.6    23    -4.5     +8.8      18    5    11

So 36 and 55 of the 72 entry rows meet the targets. The divided clock's rows carry most of the misses. The
planner moved the bypass mux to the top of the divided clock's tree, 170 um from the test-mode logic, and its
select nets ended at 396 and 642 ps of slew. The timer gives the mux output the worst slew of its inputs, 37.1 ps
against 13.9 ps planned from the divided input, and every divided-clock sink comes about 6 ps after the plan in
replay and in the chip (design review D16). The chip reads -5.3 to +9.1 ps against replay, because the actual
neighbours add between none and 86 % to a trunk net's extracted capacitance, where replay adds the fitted average.

## Layout checks

On the routed tops (`make signoff-layout`, `signoff-compare`, `signoff-rules`, `signoff-lvs`, `signoff-ir`):

    baseline  PASS placement, routing, grid; N/A antenna, the kit has no antenna rules
    trunk     PASS placement, frozen, routing, grid; N/A antenna
    drc       both tops pass with stock-rule markers only, on 185 of 924 windows
    lvs       OPEN 6 of 7 items (wells, as before); signoff/wells.py: 0 of 393878 n-wells hold no tap
    IR drop   VDD worst drop 171.6 mV (24.51 % of 0.70 V, budget 3.50 %) at g_pipe1.u_pipe1

signoff's sampled comparison (windows that both drc runs drew):

    windows checked in both runs: 165
    rule                      baseline     trunk  new places
    M4.S.5                         388       394          54
    M5.S.5                          16        14          12
    V5.M6.AUX.2                   3176      3267         544
    total                        41285     41312
    markers: the trunk has more markers than the baseline in M4.S.5 +6, V5.M6.AUX.2 +91

The flow's deck tests V5.M6.AUX.2 for flush vertical edges, as V4.M5.AUX.2 does under the vertical M5, so under
the horizontal M6 it flags every V5 cut (15,584 in the power grid on both tops, and 1,165 on the trunk's signal
nets against 1,019 on the baseline's signal and clock nets). `make signoff-rules` therefore counts the three rules
over the whole die, with V5.M6.AUX.2 on horizontal edges:

    rule                      baseline     trunk  new places
    M4.S.5                         594       586          74
    M5.S.5                          20        30          26
    V5.M6.AUX.2                      0         0           0
    markers: the trunk has more markers than the baseline in M5.S.5 +10

The 10 extra M5.S.5 marker edges lie at 5 places, each between two signal nets, one of them within 1 um of a trunk
wire. They come from the detailed router's line-end patches and staggered via pads on adjacent tracks. The trunk
of 03fc4bc's plan, routed on the same baseline, had 20 and 592. In a trial on the GDS alone, extending or trimming
those line ends removed every top-level M4.S.5 and M5.S.5 marker on both tops with no new marker in a full deck
run around each place. That edit would have to be made in the database after detailed routing, and it was not
built. So the bar of no new DRC marker is missed by 5 places of one stock rule.

## Run times

| stage | baseline | trunk |
|---|---|---|
| masters, side by side on four threads each | 21 min (ORFS 1172 to 1201 s, views and tables under 30 s each) | |
| layout and placement of the top | 4 min | |
| tree | 11 s | 183 s |
| repair after the tree | 22 s | 23 s |
| global routing, repair on the global routes | 11 s, 35 s | 12 s, 34 s |
| detailed routing and antenna repair | 708 s | 329 s |

The masters and the baseline shared the machine with the CI rehearsal and with layout checks. The same trunk, run
first in the working checkout on six threads, routed to the same database, and the layout checks and
`make top-accuracy` ran on that copy.

## Open

- 9 unexplained rows (top-level registers behind delay-cell pads at slow).
- Plan within 5 ps of replay at 36 of 72 entry rows, within 10 ps of the chip at 55 of 72.
- On the chip `g_coder1` (50.5 ps), `g_pipe1` (19.3 ps) and `g_pipe3` (17.4 ps) lie outside the entry slew window.
- 10 more M5.S.5 marker edges than the baseline over the whole die.
- Static IR drop 24.5 % against 3.5 %; signoff's lvs keeps its wells item open.
