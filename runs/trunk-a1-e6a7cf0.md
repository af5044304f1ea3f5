# a1 release run at e6a7cf0

This run is superseded by `runs/trunk-a1.md`, on masters whose port handshakes clear asynchronously. It was the
run of release 1.0.

`make full ARRANGEMENT=a1 TOP_THREADS=8` ran in one piece in a clean clone at commit e6a7cf0, with an empty build
folder on a newly set up machine, in 3583 s (59.7 minutes): the planner, the three masters side by side, the
baseline, its judge, the trunk and its judge. A CI rehearsal at the same commit ran beside its first 17 minutes and
passed in 1023 s, which slowed the masters (25.7 minutes against 17 at 1228b4a). The run used no
`KCTS_ALLOW_UNEXPLAINED`, and the trunk stage went through because no row of the latency report is unexplained. The
baseline came out as the same database as the frozen one (MD5 7e154a61), with the figures of `runs/baseline-a1-f21413f.md`.
The figures files and bars are in `runs/trunk-a1-e6a7cf0/`, copied unchanged from the clone's `build/judge/a1`. The run
before it, at 1228b4a, is in `runs/trunk-a1-1228b4a.md`.

![a1 trunk placement](trunk-a1-e6a7cf0-placement.png)

The picture (`make top-picture ARRANGEMENT=a1 PICTURE_FLOW=trunk`) shows the trunk's cells in orange and the other
top-level cells in green. The plan has 61 cells (9.6 um2) on 65 nets and 1,754.6 um of planned wire; replay routed
1,746 um (892 um on M4, 819 um on M5) and added 6 buffers on the bypass mux's selects.

Against 1228b4a the planner's driver model changed (design review D20): drive resistance from the delay table's
slope, source ramp and effective capacitance solved together as in OpenSTA, and the latest of all arcs of a pin
pair. The plan has one more cell, and 15 flags (`slew_floor` at `g_pipe3` at slow, `corner_conflict` and
`mode_conflict` at `g_coder0`, `g_coder3`, `g_pipe2`, `g_pipe3` and `link_core_sync[0]`, all within 7.1 ps).

## Bars

All 32 bars are met. Columns are func slow, func fast, test slow and test fast.

| bar | baseline | trunk | status |
|---|---|---|---|
| cross-partition skew at most 70 % of the baseline's | 329.0 / 194.3 / 158.8 / 105.5 ps | 40.9 / 28.2 / 40.9 / 28.2 ps | met (12 to 27 %) |
| no clock transition violation (60 ps) | 19 / 10 / 14 / 7 | 0 (worst 55.7 / 45.3 ps) | met |
| no clock capacitance or pulse-width violation | 0 | 0 | met |
| no cross-partition hold violation | 0 (worst +45.8 / +18.3 ps) | 0 (worst +135.7 / +65.6 / +135.2 / +65.6 ps) | met |
| cross-partition setup TNS no worse | 0 | 0 | met |
| insertion delay at most 105 % | 1099.0 / 610.8 / 827.4 / 467.7 ps | 675.5 / 388.2 / 709.3 / 406.5 ps | met (61 to 87 %) |
| clock-cell area at most 103 % | 611.5 / 608.5 um2 | 607.1 / 606.9 um2 | met |

    judge: figures: skew 28.2 ps (g_pipe3.u_pipe3/west_out_data[8]$_DFFE_PP_/CLK -> g_pipe2.u_pipe2/east_data_q[8]$_DFF_P_/CLK), insertion 406.5 ps, clock cells 3871 (606.88 um2)
    compare: 32 of 32 bars met, wrote /var/cache/karratha/rel5/build/judge/a1/bars.json

The narrowest skew bar is the test mode's at the fast corner, 27 % of the baseline against 70 %. The worst clock
slew is 55.7 ps at slow, at the input of the trunk repeater `kcts_8_repeater0`, and 45.3 ps at fast inside
`g_coder1`. Chip setup at func slow is -15.3 ps (TNS -22.8 ps) against the baseline's -83.5 ps (-368.9 ps); its
path was not traced. Chip hold is +28.3 ps at slow and +1.8 ps at fast (baseline -180.0 and -113.6 ps).

## Latency report

Replay timed the trunk on the extraction of its detailed routes, with each net raised to the wire figures. Export
took 12.3 s, the plan 78.0 s and replay 83.9 s (the tree stage 192 s).

| mode, corner | rows | out of tolerance | unexplained | reasons | offset core / divided clock (rise) |
|---|---|---|---|---|---|
| func slow | 38 | 3 | 0 | slew_window 2, corner_conflict 1 | +1.3 / -0.7 ps |
| func fast | 38 | 4 | 0 | corner_conflict 2, mode_conflict 2 | +2.2 / +0.7 ps |
| test slow | 38 | 3 | 0 | slew_window 2, corner_conflict 1 | +2.6 / -1.2 ps |
| test fast | 38 | 4 | 0 | corner_conflict 4 | +3.0 / +0.9 ps |

The rows out of tolerance are `g_pipe3` (7.7 to 8.0 ps of balance error at slow, 3.4 to 3.7 ps at fast; 16.9 ps of
slew in replay behind a repeater where no buffer of the library reaches the window, `slew_floor`),
`g_pipe2` at fast (4.4 to 4.8 ps, `corner_conflict`) and `g_coder0`'s falling edge at slow (3.0 ps,
`corner_conflict`). Each carries the planner's flag.

## Planned, replayed and extracted arrivals

`make top-accuracy`, for all 38 rows of a mode and corner and for the 18 rows of the partition entries:

    mode corner  rows   replay-plan ps  <=5     chip-plan ps  <=10   chip-replay ps entries  <=5  <=10
    func fast      38    -0.2     +4.2   38    -2.3     +8.1    38    -4.7     +7.0      18   18    18
    func slow      38    -1.9     +3.5   38    -8.0     +6.2    38    -9.3     +5.8      18   18    18
    test fast      38    -0.1     +4.6   38    -1.4     +9.1    38    -4.6     +7.8      18   18    18
    test slow      38    -2.4     +4.2   38    -6.4     +7.4    38    -9.0     +7.4      18   18    18

So all 72 entry rows are within 5 ps of replay and within 10 ps of the chip (71 and 64 at 1228b4a), and so are all
152 rows. The largest chip error at an entry is `g_coder2`, 7.4 ps late at test slow.

Entry slews at slow (func and test read the same), rising edge, from the change list, replay's report and the
chip (the `sta` sessions of `make top-accuracy`):

    entry       planned  replay  chip
    g_coder0      23.1    23.8   32.3
    g_coder1      43.4    44.7   51.0
    g_coder2      28.1    28.1   44.3
    g_coder3      24.2    25.2   34.3
    g_merge       44.7    43.4   42.5
    g_pipe0       42.7    43.5   44.1
    g_pipe1       22.4    22.4   19.3
    g_pipe2       26.7    26.5   26.0
    g_pipe3       17.2    16.9   16.7

Against the entry slew window of 20 to 45 ps, the plan and replay hold every entry but `g_pipe3` (`slew_floor`).
On the chip `g_coder1` reads 51.0 ps rising and 49.1 ps falling, `g_pipe1` 19.3 and 18.6 ps and `g_pipe3` 16.7 ps. The four
coder entries read 6 to 16 ps more on the chip than in replay, from coupling to the top-level `code_data` bus that
runs beside their last nets; the pipelines and the merge partition stay within 3 ps. The trials against it are in
`runs/entry-slew-a1.md`.

## Layout checks

On the two routed tops of this run, run from the working checkout with the code of b098e1e and `SIGNOFF_PROJECT` set to the
release clone (`make signoff-layout`, `signoff-drc`, `signoff-lvs`, `signoff-ir` for each flow, then
`signoff/markers.py --windows` as `make signoff-compare` runs it, and `make signoff-rules`):

    baseline  PASS placement, routing, grid; N/A antenna, the kit has no antenna rules
    trunk     PASS placement, frozen, routing, grid; N/A antenna
    drc       PASS on both tops (1771 and 1803 s), stock-rule markers only, on 185 of 924 windows
    lvs       OPEN 6 of 7 items (wells: "lvs takes as taps only the tap masters that the top database places");
              signoff/wells.py: 0 of 393902 n-wells hold no tap
    IR drop   trunk VDD worst drop 171.6 mV (24.51 % of 0.70 V, budget 3.50 %) at g_pipe1.u_pipe1;
              baseline the same 171.6 mV (24.51 %) at the same place

The GDS step lengthened the top's own line ends that M4.S.5 and M5.S.5 mark: 72 edits on the baseline (62 M4, 10
M5) and 78 on the trunk (64 M4, 14 M5), none longer than 43 nm, with no marker left in the top cell. One trunk pair,
two staggered M4 ends overlapping by 1 nm with the next metal on each track too close for either to take the 44 nm
run alone, was first left by this run's code and is cleared by the split between the two ends of b098e1e:

    [INFO] M4.S.5 128, M5.S.5 28 marker edges in the top cell, 78 pairs on its own wiring
    [INFO] 78 edits in 8 rounds (1 both ends, 77 inner end), 0 pairs cleared by another edit, 0 left
    [INFO] M4.S.5 0, M5.S.5 0 marker edges left in the top cell

signoff's sampled comparison (windows that both drc runs drew) differs only in V5.M6.AUX.2, which the flow's deck
tests on vertical edges and so marks at every V5 under the horizontal M6 (design review D15):

    windows checked in both runs: 166
    M4.S.5                         324       324           0
    V5.M6.AUX.2                   3200      3286         547
    markers: the trunk has more markers than the baseline in V5.M6.AUX.2 +86

Over the whole die (`make signoff-rules`, V5.M6.AUX.2 on horizontal edges), the trunk top has no marker that the
baseline lacks, and the 470 M4.S.5 markers of each lie inside the partitions:

    rule                      baseline     trunk  new places
    M4.S.5                         470       470           0
    M5.S.5                           0         0           0
    V5.M6.AUX.2                      0         0           0

## Run times

| stage | baseline | trunk |
|---|---|---|
| masters, side by side on four threads each | 25.7 min, beside a CI rehearsal | |
| layout and placement of the top | 4.2 min | |
| tree | 11 s | 192 s |
| repair after the tree | 23 s | 23 s |
| global routing, repair on the global routes | 13 s, 39 s | 10 s, 35 s |
| detailed routing and antenna repair | 722 s | 334 s |
| judge, four sessions | 3.0 min | 3.5 min |

## Against the comparison baseline

In a later working checkout the a1 baseline was rebuilt from placement (`final.odb` again MD5 7e154a61), the
comparison baseline with the platform's clock wire figures was built beside it (`runs/stockwires-a1-3d73a35/`), and the
trunk stage ran again with the planner of 3d73a35 and the skew targets from the lower of the two baselines
(172.5 / 104.7 / 111.2 / 73.9 ps). The plan has the same 61 cells on the same sites, the latency report has no
unexplained row, and the judge gives the figures of the release run: 32 of 32 bars
(`runs/stockwires-a1-3d73a35/bars.json`), with the func skew bars now held against the comparison baseline's 246.4 and
149.5 ps.

## Open

- On the chip `g_coder1` (51.0 ps), `g_pipe1` (19.3 ps) and `g_pipe3` (16.7 ps) lie outside the entry slew window.
- Static IR drop 24.5 % against the top's 3.5 % share, on both tops alike; signoff's lvs keeps its wells item open.
