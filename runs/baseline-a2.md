# a2 baselines at 1480 ps

These are the baselines that the a2 trunk is judged against. The masters are those hardened at 4398d92 (fourth run
of `runs/partition-full.md`), whose port handshake and acknowledge registers clear as a reset is asserted. Both
baselines were built in the clean clone of that run, moved on to e16aa88 (the new `period` line), with `make
top-place`, `make top-baseline` and `make top-stockwires ARRANGEMENT=a2 TOP_THREADS=4` and judged by `make
judge-baseline judge-stockwires`. The figures files are in `runs/baseline-a2/` and `runs/stockwires-a2/`, copied
unchanged from `build/judge/a2`. The baselines they replace, built at 1420 ps with the earlier masters, are in
`runs/baseline-a2-b67ce66.md`.

| item | baseline | stockwires |
|---|---|---|
| flow | stock tree with its repair, post-tree repair, repair on the global routes, antenna repair, routing, extraction | the same, with the platform's clock wire figures before routing |
| placed top | `build/top/a2/place/3_place.odb`, MD5 d552c49a | the same file |
| routed top | `final.odb`, MD5 e308ef4c | `final.odb`, MD5 9c15be23 |
| core period | 1480 ps (`period` line of `testchip/arrangements/a2.arr`) | same |

![a2 top placement](top-a2-placement.png)

The picture is drawn as `make top-picture ARRANGEMENT=a2` draws it, from the stock tree's database. The chip as
placed (`make top-counts ARRANGEMENT=a2`):

    strmerge  1 instances, 9970 cells and 2 memories each, utilisation 63.7 %
    imgpipe   6 instances, 14963 cells and 4 memories each, utilisation 68.2 %
    entcoder  3 instances, 11910 cells and 2 memories each, utilisation 68.8 %
    top       2040 cells
    chip      137518 cells, 32 memories, utilisation 27.8 % of the top core

## Period

With the new masters, the baseline first built at a2's earlier 1420 ps came out at -145.8 ps, 10.3 % of the
period, on the configuration broadcast into `g_pipe4` (`cfg_data[12]` to `u_cfg.write_data[12]`). That is outside
the 5 to 10 % range, so the period was set again by the test chip specification's formula:
d = 0.6 x 1420 + 145.8 = 997.8 ps and P = 997.8 / 0.675 = 1478 ps, rounded to 1480 ps, for an expected -109.8 ps.

| baseline | P | worst | path | d | next P |
|---|---|---|---|---|---|
| earlier masters (`runs/baseline-a2-b67ce66.md`) | 1420 ps | -110.0 ps | `cfg_data[12]` to `g_pipe4.u_pipe4/u_cfg.write_data[12]` | 962.0 ps | kept |
| new masters, routed, extracted | 1420 ps | -145.8 ps | `cfg_data[12]` to `g_pipe4.u_pipe4/u_cfg.write_data[12]` | 997.8 ps | 1480 ps |
| rebuilt from placement | 1480 ps | -101.9 ps | `cfg_data[15]` to `g_pipe4.u_pipe4/u_cfg.write_data[15]` | 989.9 ps | kept |

The rebuilt baseline came out at -101.9 ps, 6.9 % of the period, so 1480 ps was kept. Its stockwires run at 1420 ps
was stopped during routing, and its flows of the drop were stopped before routing, once the period was known to
change. The new masters move d by 36 ps on the same path; the top's own repair of the broadcast nets, which
depends on the placement and the masters' input pins, was not traced further.

## Figures

Judged flat, one corner per `sta` process, routed netlists and extracted parasitics of top and partitions, 5 %
derates. Each cell gives baseline / stockwires.

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew | 289.8 / 280.0 ps | 167.2 / 162.8 ps | 133.8 / 163.6 ps | 99.6 / 121.2 ps |
| insertion delay | 988.3 / 992.9 ps | 538.4 / 544.1 ps | 798.9 / 844.5 ps | 449.2 / 482.0 ps |
| clock transition violations (worst) | 14 / 14 (226.8 / 214.2 ps) | 10 / 10 (220.3 / 208.0 ps) | 12 / 12 | 8 / 8 |
| cross-partition hold, worst | +68.9 / +69.7 ps | +2.2 / +3.7 ps | +86.7 / +79.6 ps | +2.2 / +3.7 ps |
| cross-partition setup TNS | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| chip setup WNS | -101.9 / -87.2 ps | +323.6 / +341.7 ps | +786.1 / +800.8 ps | +1211.6 / +1229.7 ps |
| chip hold WNS | -199.0 / -186.6 ps | -114.0 / -110.3 ps | -35.2 / -64.3 ps | -43.1 / -66.7 ps |
| clock cells | 4,243 (673.6 um2) in both | same | 4,236 (670.3 um2) in both | same |

No cross-partition hold, clock capacitance or pulse-width violation in either. The trunk's skew bar holds against
the lower skew of each column (280.0, 162.8, 133.8 and 99.6 ps), so the trunk targets are 196.0, 114.0, 93.7 and
69.7 ps of skew. Every other bar holds against the baseline: insertion caps of 1037.7, 565.3, 838.8 and 471.7 ps
(105 %). Against the earlier masters the baseline's skew is 8 to 19 ps higher, and as before the comparison
baseline has the lower func skew and the higher test skew.

The repair on the global routes, one round:

    1 fast func setup_wns 255.1 setup_tns 0.0 hold_wns 44.4 changed 1
    1 fast test setup_wns 1219.1 setup_tns 0.0 hold_wns 48.3 changed 0
    1 slow func setup_wns -222.3 setup_tns -222.3 hold_wns 87.2 changed 1
    1 slow test setup_wns 767.8 setup_tns 0.0 hold_wns 107.1 changed 0

## Run times

On four threads each, side by side, beside the a1 flows and a sign-off run:

| stage | baseline |
|---|---|
| ORFS synthesis to placement (eight threads) | 5.5 min |
| stock tree, repair after it | 16 s, 27 s |
| global routing, repair on the global routes | 16 s, 51 s |
| detailed routing and antenna repair | 1878 s |

Four detailed routes of a2 side by side with a1's would not fit in the machine's 48 GB: the kernel stopped a1's
comparison run (12.9 GB) during routing, which was then run again.

## Open and unchecked

- Chip hold is negative on chip-port paths (-199.0 ps at func slow), which the top flow leaves to the judge.
- The 1420 ps build with the new masters was judged but not frozen.
- Layout checks of the baseline top are in the trunk's run record.
