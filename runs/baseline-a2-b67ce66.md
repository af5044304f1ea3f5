# a2 baselines at 1420 ps, earlier masters

These baselines are superseded by `runs/baseline-a2.md`, built at 1480 ps with masters whose port handshakes clear
asynchronously. They were the baselines of the a2 trunk of `runs/trunk-a2-0f24f58.md`. Both were built in a working checkout with the
flow of b67ce66 (the a2 period, the comparison flow), which d6d3d2e leaves alone for these stages: at d6d3d2e
`make top-baseline top-stockwires ARRANGEMENT=a2` finds every stage up to date. The masters are the a1 masters
unchanged (`build/part/full`, layout stamps as in `runs/partition-full.md`). The figures files are in
`runs/baseline-a2-b67ce66/` and `runs/stockwires-a2-b67ce66/`, copied unchanged from `build/judge/a2`.

| item | baseline | stockwires |
|---|---|---|
| flow | stock tree with its repair, post-tree repair, repair on the global routes, antenna repair, routing, extraction | the same, with the platform's clock wire figures before routing |
| placed top | `build/top/a2/place/3_place.odb`, MD5 4d48aa8f | the same file |
| routed top | `final.odb`, MD5 ceac4bda | `final.odb`, MD5 ab27ad20 |
| core period | 1420 ps (`period` line of `testchip/arrangements/a2.arr`) | same |

![a2 top placement](top-a2-b67ce66-placement.png)

The picture (`make top-picture ARRANGEMENT=a2`) shows the placed top at 1420 ps after the stock tree, drawn as for
a1. The chip as placed (`make top-counts ARRANGEMENT=a2`):

    strmerge  1 instances, 9848 cells and 2 memories each, utilisation 63.4 %
    imgpipe   6 instances, 15212 cells and 4 memories each, utilisation 68.4 %
    entcoder  3 instances, 11918 cells and 2 memories each, utilisation 69.0 %
    top       1893 cells
    chip      138767 cells, 32 memories, utilisation 27.9 % of the top core

That is 138,767 cells and 32 memories against the requirements' figures of about 136,000 and 32. A master's
utilisation counts its routed cells and memories against its core; the chip's counts every partition's contents
and the top's own cells against the whole top core, channels included.

## Period

The a2 top is five columns wide against a1's three, and at a1's 1140 ps its worst path was a new one. The routed
baseline at 1140 ps came out at -276.3 ps (24.2 % of the period), from the configuration acknowledge of
`g_coder2.u_coder2`, launched on the divided clock, to the chip output `cfg_ack`, which is budgeted on the core
clock. Its output delay is 40 % of the period and the capture edge one core period after the launch, so it follows
the test chip specification's slack(P) = 0.6 P - d, with d = 0.6 x 1140 + 276.3 = 960.3 ps. The formula gives
P = 960.3 / 0.675 = 1422.6 ps, rounded to 1420 ps, for an expected -108.3 ps (7.6 %).

| baseline | P | worst | path | d | next P |
|---|---|---|---|---|---|
| routed, extracted | 1140 ps | -276.3 ps | `g_coder2.u_coder2/cfg_ack` to `cfg_ack` | 960.3 ps | 1420 ps |
| rebuilt from placement | 1420 ps | -110.0 ps | `cfg_data[12]` to `g_pipe4.u_pipe4/u_cfg.write_data[12]` | 962.0 ps | kept |

The rebuilt baseline came out at -110.0 ps, 7.7 % of the period, inside the 5 to 10 % range, so the period was
kept. Its worst path is now the configuration broadcast into the pipeline farthest along it, the same kind of
path as on a1.

## Figures

Judged flat, one corner per `sta` process, routed netlists and extracted parasitics of top and partitions, 5 %
derates. Each cell gives baseline / stockwires.

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew | 282.0 / 255.8 ps | 147.9 / 131.9 ps | 119.0 / 129.9 ps | 83.8 / 88.1 ps |
| insertion delay | 963.7 / 1009.3 ps | 521.3 / 537.5 ps | 765.0 / 847.8 ps | 435.0 / 469.8 ps |
| clock transition violations (worst) | 17 / 16 (201.2 / 191.4 ps) | 10 / 13 (194.1 / 184.3 ps) | 15 / 14 | 8 / 11 |
| cross-partition hold, worst | +46.9 / +94.4 ps | +7.9 / +29.7 ps | +102.7 / +103.5 ps | +32.7 / +29.7 ps |
| cross-partition setup TNS | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| chip setup WNS | -110.0 / -60.5 ps | +289.6 / +323.0 ps | +742.0 / +791.5 ps | +1141.6 / +1175.0 ps |
| clock cells | 4,247 (675.0 um2) / 4,245 (674.1 um2) | same | 4,240 (671.7 um2) / 4,238 (670.8 um2) | same |

No cross-partition hold, clock capacitance or pulse-width violation in either. The trunk's skew bar holds against
the lower skew of each column (255.8, 131.9, 119.0 and 83.8 ps), so the trunk targets are 179.1, 92.4, 83.3 and
58.7 ps of skew. Every other bar holds against the baseline: insertion caps of 1011.9, 547.4, 803.3 and
456.7 ps (105 %).

## What makes the two trees differ

The two flows start from the same placed database and run the same commands. The tree builder's logs agree line
for line in topology, clustering, segment lengths and buffer counts, and differ only where it balances the
latencies of the three clocks against each other:

| delay buffers inserted | baseline | stockwires |
|---|---|---|
| `clk_div` | 7 | 6 |
| `clk_root` | 1 | 0 |
| `clk` | 1 | 1 |

Every other top-level clock cell is the same master in both, and none moved. The extra delay buffer of the
baseline stands at the test mux output `u_tmux/Y` and takes the root net's load off the OR2 mux, so the core clock
arrives earlier in the baseline (`u_tmux/Y` at 214.9 against 275.0 ps, slow corner, extracted), 70 to 78 ps at the
pipelines and the merge, and the coders' divided clock 45 ps earlier. The worst func pair is between the merge
and a coder, so the baseline's skew ends 26 ps higher at slow. Repair after the tree then inserted 71 hold buffers
at fast func in the baseline and 195 in stockwires, which follows from the different trees. The same split shows
on a1 (`clk_div` 8 against 7, `clk_root` 2 against 5 delay buffers), where the baseline's func skew is 329.0 / 194.3
ps against stockwires' 246.4 / 149.5 (`runs/stockwires-a1-3d73a35/`).

## Worst clock slew

The stock tree builder moves clock gating cells to the centre of the nets they drive (OpenROAD's clock-gater move,
The-OpenROAD-Project/OpenROAD pull request 8881). It treats the test mux `u_tmux` and the bypass mux `u_bypass` so,
and on a2 it moved `u_tmux` from (213.6, 22.7) to (219.1, 133.5) um and `u_bypass` from (212.4, 31.9) to (260.2,
68.9) um. The nets that feed them from `u_func_gate` and from the divider `u_div` each have one sink, so the builder
skips them (CTS-0041) and no later repair buffers them. Those nets hold the worst top-level clock slews:

    transition u_div/QN 60.000 175.110
    transition u_bypass/B1 60.000 178.150
    transition u_tmux/A 60.000 104.630

How far a mux moves depends on where its driver was placed, which is why a1's worst slew grew from 192.8 to
278.8 ps with a new placement. The flow runs the builder as the platform's own CTS step does (`repair_clock_inverters`,
then `clock_tree_synthesis -sink_clustering_enable -repair_clock_nets`, then detailed placement), so this is the
stock flow's result and the baseline is not weakened. On a2 the worst clock slew of all is at a partition's own
first clock buffer, `g_merge.u_merge/wire1447/A` at 201.2 ps, behind the stock tree's entry net into `g_merge`
(200.9 ps at `g_merge.u_merge/clk`).

## Run times

On seven and five threads side by side, beside the drop's masters and other runs:

| stage | baseline | stockwires |
|---|---|---|
| ORFS synthesis to placement | 406 s | same run |
| stock tree | 19 s | 19 s |
| repair after the tree | 50 s | 56 s |
| global routing, repair on the global routes | 22 s, 74 s | 24 s, 68 s |
| detailed routing and antenna repair | 1675 s | 2115 s |

## Open and unchecked

- Chip hold is negative on chip-port paths (-188.7 ps at func slow), which the top flow leaves to the judge.
- The 1140 ps build was judged and its worst path traced, but not frozen; its stockwires run was stopped during
  routing once the period was known to change.
- Layout checks of the baseline top are in the trunk's run record.
