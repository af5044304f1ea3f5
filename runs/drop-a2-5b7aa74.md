# a2 after the coder netlist drop, earlier masters

This record is superseded by `runs/drop-a2.md`, on masters and a drop whose port handshakes clear
asynchronously.

The drop is the entropy coder with clock-gated input FIFOs (test chip specification, Netlist drop), hardened with
`make part-drop` into `build/part/drop/entcoder` in 25.8 minutes. Its abstract is byte for byte the full coder's,
and its clock-entry latency is 15.8 ps (rise) and 19.2 ps (fall) later at slow and 9.3 ps later at fast. Both
flows of the drop start from a2's placed top (`a2-drop/place/3_place.odb` is the same file as a2's), with the drop's
views and tables, and were run in a working checkout with `make ... ARRANGEMENT=a2 DROP=entcoder`. The figures
files are in `runs/drop-a2-5b7aa74/`.

## Baselines after the drop

At a2's 1420 ps the drop's baseline came out at -64.1 ps (4.5 %), on the configuration broadcast into
`g_pipe4.u_pipe4` as on a2. That is below 5 %, so the period was set again by the test chip specification's
formula: d = 0.6 x 1420 + 64.1 = 916.1 ps, P = 916.1 / 0.675 = 1357.2 ps, rounded to 1360 ps (`drop_period` in
`testchip/arrangements/a2.arr`), for an expected -100.1 ps. At 1360 ps it came out at -100.1 ps (7.4 %). The tree,
repair and routing stages gave the same databases as at 1420 ps, since none of them is timing-driven and repair
changed nothing more, so only the judge's figures moved.

| baseline | P | worst | d | next P |
|---|---|---|---|---|
| drop, routed and extracted | 1420 ps | -64.1 ps | 916.1 ps | 1360 ps |
| same databases, judged at 1360 ps | 1360 ps | -100.1 ps | 916.1 ps | kept |

Baseline / stockwires at 1360 ps:

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew | 308.2 / 274.4 ps | 154.0 / 142.7 ps | 155.3 / 151.9 ps | 97.4 / 101.5 ps |
| insertion delay | 988.2 / 1021.3 ps | 530.7 / 546.3 ps | 799.6 / 864.3 ps | 451.8 / 481.9 ps |
| clock transition violations | 17 / 16 | 10 / 13 | 15 / 14 | 8 / 11 |
| cross-partition hold violations, setup TNS | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| clock cells | 4,392 (694.8 um2) / 4,390 (693.9 um2) | same | 4,385 (691.5 um2) / 4,383 (690.6 um2) | same |

The trunk targets are 192.1 / 99.9 / 106.3 / 68.2 ps of skew and 1037.6 / 557.2 / 839.6 / 474.4 ps of insertion.

## What the drop does to the a2 trunk

Replay refuses a2's change list against the drop's problem before any edit:

    KCTS-30: kcts::replay: .../changes.json was planned from another problem file than .../problem.json

Timed by `kcts-retime` on the drop's problem and judged against its tables by `planner/tools/drop_effect.py`, the
a2 trunk leaves 24 of 80 entry rows out of the 3 ps tolerance, every row of the three coders:

    pin                        mode  corner edge   latency   trunk  balance
    g_coder0.u_coder0/clk      func  slow   rise    +15.96   +0.75   +15.65  out of tolerance
    g_coder1.u_coder1/clk      func  slow   rise    +15.95   +0.67   +14.93  out of tolerance
    g_coder2.u_coder2/clk      func  slow   rise    +15.95   +0.67   +15.72  out of tolerance
    g_coder0.u_coder0/clk      func  fast   rise     +9.38   +0.30    +9.49  out of tolerance
    drop_effect: 24 of 80 entry rows out of the 3 ps tolerance

The pipelines and the merge stay within 1.2 ps.

## Re-plan and fresh plan

The trunk flow re-planned with `-previous` from a2's change list in 4.6 s, and the fresh flow planned the same
problem anew in 82.3 s:

    netlist drop: 0 edges re-padded
    netlist drop cells: 60 kept, 0 resized, 0 moved, 0 added, 0 removed

With the coders 15.8 ps later, every pin pair of the kept trunk stays within the a2 plan's worst skew (27.5 ps at
slow), so the re-plan asks for no shift and keeps the trunk. That is the rule of the specification, and it leaves
the coders' balance moved.

| against a2's change list | re-plan | fresh plan |
|---|---|---|
| cells kept on their sites with their masters | 60 of 60 | 17 |
| resized, moved, added, removed | 0, 0, 0, 0 | 32, 7, 4, 4 |
| nets changed, new or removed | 0 of 64 | 53 of 64 |
| planned skew, func slow / fast | 27.5 / 27.9 ps | 29.1 / 24.6 ps |
| plan time | 4.6 s | 82.3 s |
| unexplained rows of the latency report | 16 | 18 |

Judged flat against the drop's baselines, both trunks meet 28 of 32 bars and miss the clock transition bar in
every mode and corner, at `kcts_43_repeater0/A` as on a2:

| bar (func slow / func fast / test slow / test fast) | lower baseline | re-plan | fresh plan |
|---|---|---|---|
| cross-partition skew | 274.4 / 142.7 / 151.9 / 97.4 ps | 45.0 / 43.7 / 45.0 / 43.7 ps | 46.4 / 41.5 / 49.1 / 41.5 ps |
| clock transition violations | 17 / 10 / 15 / 8 | 1 / 1 / 1 / 1 (74.4 / 67.6 ps) | 1 / 1 / 1 / 1 (87.6 / 81.6 ps) |
| clock capacitance, pulse width, cross-partition hold | 0 | 0 | 0 |
| cross-partition setup TNS | 0 | 0 | 0 |
| insertion delay | 988.2 / 530.7 / 799.6 / 451.8 ps | 688.4 / 402.7 / 720.3 / 418.9 ps | 691.9 / 401.1 / 723.8 / 417.3 ps |
| clock-cell area | 694.8 / 691.5 um2 | 689.8 / 689.6 um2 | 689.4 / 689.2 um2 |

Keeping the trunk cost nothing in bars here and saved 53 net changes. With the coders later, the re-plan's worst
skew even fell below a2's (45.0 against 50.9 ps at func slow). Chip setup at func slow is +14.2 ps (re-plan) and
-0.0 ps (fresh), against the drop baseline's -100.1 ps.

Accuracy of the re-plan (`make top-accuracy ARRANGEMENT=a2 DROP=entcoder`) misses the targets as on a2, for the
same causes:

    mode corner  rows   replay-plan ps  <=5     chip-plan ps  <=10   chip-replay ps entries  <=5  <=10
    func fast      40    -1.8     +5.2   38    -0.9    +19.7    32     0.0    +14.8      20   18    14
    func slow      40    -4.9     +4.9   40    -4.4    +18.7    33     0.0    +14.2      20   20    14
    test fast      40    -0.7     +5.9   32    -1.5    +18.8    35    -1.1    +13.2      20   12    15
    test slow      40    -3.1     +6.0   32    -6.4    +16.7    36    -3.7    +11.1      20   12    16

The replay columns equal a2's, because the trunk and its routes are a2's; the plan's targets follow the kept
arrivals, so the coders' moved balance does not show in them.

## Layout checks

signoff 1.6d, each check with its own `--out`. On the baseline top the GDS step made 104 edits and left 2 M4.S.5
pairs, on the re-plan's trunk top 109 edits and 1 pair.

| check | baseline top | re-plan trunk top |
|---|---|---|
| placement, routing, grid | PASS (15 s, 200 s, 264 s) | PASS (31 s, 142 s, 204 s) |
| frozen | not run | PASS |
| drc | PASS, 3 of 3 items (1967 s) | PASS, 3 of 3 items (1780 s) |

Over the whole die (`make signoff-rules ARRANGEMENT=a2 DROP=entcoder`):

    rule                      baseline     trunk  new places
    M4.S.5                         492       490           0
    M5.S.5                           0         0           0
    V5.M6.AUX.2                      0         0           0

so the trunk adds no marker. The fresh plan's top, LVS and IR drop were not checked.

## Open and unchecked

- The release runs in one piece (`make full-drop ARRANGEMENT=a2 DROP=entcoder` from a clean clone) were not made.
- Both trunk stages ran with `KCTS_ALLOW_UNEXPLAINED=1`, for the a2 causes in `runs/trunk-a2-0f24f58.md`.
