# Stock baseline on a1 at 1250 ps

The baseline is the stock `clock_tree_synthesis` with its repair on, run on the placed a1 top with every partition
clock pin carrying its insertion delay from the partition's view, then the top flow's single-corner repair rounds,
global and detailed routing and extraction. The flow was at commit 17194b6 with the mode SDCs of a5e34e9 (core
period 1250 ps), and the partitions were those of `runs/partition-full.md` (second full-size run, hold repaired to
15 ps). The judge (`flow/judge`, one `sta` process per mode and corner, 5 % derates) timed the routed chip with the
committed SDCs.

## Chip

| item | a1 |
|---|---|
| partitions | 4 imgpipe, 4 entcoder, 1 strmerge, mirrored N, FS, FN, S |
| die | 278.6 x 328.3 um |
| SRAMs | 26 (4 per pipeline, 2 per coder, 2 in the merge) |
| cells, no fill or tap | 108,130 (partitions 106,925, top 1,205) |

The cell count is 8 % under the 118,000 that the specification asks for (see the known issues in the README).

The placement picture of the a1 top is in `runs/baseline-a1-1180.md`; the arrangement, partitions and keep-outs are the
same at both periods.

## Figures

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew | 210.5 ps | 136.6 ps | 154.4 ps | 115.0 ps |
| worst pair | coder3 -> merge | pipe2 -> coder2 | coder3 -> merge | pipe2 -> coder2 |
| insertion delay | 1012.2 ps | 575.0 ps | 915.5 ps | 532.9 ps |
| clock transition violations (top / partitions) | 12 / 87 | 7 / 32 | 10 / 87 | 7 / 32 |
| worst clock transition | 232.0 ps | 152.7 ps | 210.6 ps | 151.0 ps |
| clock capacitance violations | 0 | 0 | 0 | 0 |
| pulse-width violations | 0 | 0 | 0 | 0 |
| cross-partition hold, worst (violations) | -18.3 ps (7) | -27.5 ps (36) | -18.3 ps (7) | -27.5 ps (36) |
| cross-partition setup WNS / TNS | +319.7 / 0 ps | +636.2 / 0 ps | +1583.5 / 0 ps | +1886.2 / 0 ps |
| chip WNS / TNS | -44.7 / -78.7 ps | +233.3 / 0 ps | +705.3 / 0 ps | +983.3 / 0 ps |
| clock-cell area, chip (top) | 562.4 (14.7) um2 | 562.4 (14.7) um2 | 559.3 (11.6) um2 | 559.3 (11.6) um2 |

    judge: figures: skew 210.5 ps (g_coder3.u_coder3/code_data[30]$_DFFE_PP_/CLK -> g_merge.u_merge/data_q[3][30]$_DFF_P_/CLK), insertion 1012.2 ps, clock cells 3587 (562.41 um2)
    judge: figures: skew 136.6 ps (g_pipe2.u_pipe2/res_data[14]$_DFFE_PP_/CLK -> g_coder2.u_coder2/in_data_q[0][14]$_DFF_P_/CLK), insertion 575.0 ps, clock cells 3587 (562.41 um2)

The stock builder balances latency to the partitions' insertion delays but leaves the coders' divided branch
late against the merge, which is where the worst pair sits at the slow corner. The worst top-level transitions are on
the test mux input and the divider's output net (`u_div/QN`, 96 ps), which the builder does not buffer. The
partition-internal transitions (about 130 ps at `clkbuf_regs_0_clk/A` in every pipeline) come from the hardened
partitions, whose flow never enforced the 60 ps clock limit: OpenSTA ignores `set_max_transition -clock_path`.

The trunk targets that follow from these figures are 147.4, 95.6, 108.1 and 80.5 ps of skew (70 %) and 1062.8,
603.7, 961.3 and 559.5 ps of insertion delay (105 %), in the column order above.

## Period

The chip's worst slack is -44.7 ps at the slow corner in the functional mode, 3.6 % of the period, outside the 5 to
10 % that the specification asks for. The period was set from the first, placed-only baseline at 1000 ps by
assuming the worst path's delay d is fixed. Routed, d = 0.6 x 1250 + 44.7 = 794.7 ps, so a period of
794.7 / 0.675 = 1177 ps, rounded to 1180 ps, gives -86.7 ps (7.3 %). The baseline at 1180 ps is in `runs/baseline-a1-1180.md`.

## Run times

| stage | time |
|---|---|
| synthesis to placement (ORFS) | 554 s |
| stock tree | 20 s |
| repair rounds (single-corner sessions) | 42 s |
| global and detailed routing | 2334 s |
| extraction | 8 s |
| judge, per mode and corner | 130 to 140 s |

## Layout checks

`signoff run signoff/imgchip-top.toml --only placement,routing` on this top:

    PASS  placement    4 of 4 items passed, 26 s
    PASS  routing      6 of 6 items passed, 169 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

## Not checked

The logic check of the baseline top and DRC were not run. Hold at the chip ports is left to flat timing and is not
part of any bar.
