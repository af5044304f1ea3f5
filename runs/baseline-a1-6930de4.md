# a1 baseline at 1090 ps, without repair on the global routes (superseded)

This baseline was superseded by the one in `runs/baseline-a1-f21413f.md`, whose routing stage adds the stock flow's repair on
the global routes and its antenna repair. The trunk runs of `runs/trunk-a1-9a4133b.md` were judged against this one.
It was built by `make full ARRANGEMENT=a1 TOP_THREADS=8` in
a clean clone at commit 6930de4, whose sources and settings are frozen for it: the grown masters of 3c919f6
(hardened in the third run of `runs/partition-full.md`), `testchip/arrangements/a1.arr`, the mode SDCs at a core
period of 1090 ps, `flow/top` and `mk/top.mk`, hold margin 45 ps. The same clone had first built the partitions and
a baseline at 1180 ps, whose worst slack was too small (`runs/baseline-a1-1180.md`); after the period change the
run was started again and kept the partitions by their digests. The judge's four figures files are in
`runs/baseline-a1-6930de4/`, copied unchanged from `build/judge/a1/baseline`. Layout checks:

    signoff run signoff/imgchip-top.toml --only placement,routing -D flow=baseline --out build/signoff/top-a1-baseline

The placement picture (`make top-picture ARRANGEMENT=a1`, from the tree's database) shows partitions hatched with
their orientation, memory keep-outs in red, clock entry pins in purple, the stock tree's buffers in orange and the
other top-level cells in green.

The placement picture of this run was replaced by the new baseline's, which differs only in the stock tree's
buffers.

## Size

From `make top-counts` (cells as placed, without fill, taps and decaps):

| master | instances | cells each | memories each |
|---|---|---|---|
| imgpipe | 4 | 15,212 | 4 |
| entcoder | 4 | 11,918 | 2 |
| strmerge | 1 | 9,848 | 2 |
| top level | 1 | 1,499 | 0 |
| chip | | 119,867 | 26 |

The die is 278.6 x 328.3 um, as before, since the partition outlines did not change.

## Figures

Judged flat, one corner per `sta` process, routed netlists and extracted parasitics of top and partitions, 5 %
derates:

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew | 272.7 ps | 161.4 ps | 155.8 ps | 103.0 ps |
| insertion delay | 1045.6 ps | 574.9 ps | 878.8 ps | 488.3 ps |
| cross-partition hold, worst (violations) | +77.0 ps (0) | +24.8 ps (0) | +77.0 ps (0) | +24.8 ps (0) |
| cross-partition setup WNS / TNS | -50.0 / -50.0 ps | +281.7 / 0 ps | +1040.0 / 0 ps | +1371.7 / 0 ps |
| chip setup WNS / TNS | -87.3 / -344.0 ps | +191.5 / 0 ps | +566.7 / 0 ps | +845.5 / 0 ps |
| chip hold WNS | -130.0 ps | -85.4 ps | -7.3 ps | -24.1 ps |
| clock transition, worst / violations (limit 60 ps) | 194.8 ps / 11 | 124.8 ps / 7 | 163.3 ps / 9 | 110.0 ps / 5 |
| clock capacitance and pulse-width violations | 0 | 0 | 0 | 0 |
| clock cells, chip / top | 3,846 (612.4 um2) / 40 (15.5 um2) | same | 3,838 (608.9 um2) / 32 (12.0 um2) | same |

    judge: figures: skew 272.7 ps (g_merge.u_merge/_14908_/CLK -> g_coder3.u_coder3/ack_q$_SDFF_PN0_/CLK), insertion 1045.6 ps, clock cells 3846 (612.42 um2)

The chip's worst slack is -87.3 ps at the slow corner in the functional mode, 8.0 % of the period, inside the range
of 5 to 10 %. The period formula of the test chip specification predicted -83.6 ps from the 1180 ps baseline; we
did not trace the worst path of this run. One cross-partition path misses setup by 50.0 ps, so the trunk's
cross-partition TNS must stay at -50.0 ps or better.

The worst skew pairs are now the merge launching into a coder's handshake register (`ack_q`), at every mode and
corner. The stock tree clocks the coders, below the divider and a second tree, well after the merge.

The trunk targets that follow from these figures are 190.9, 113.0, 109.0 and 72.1 ps of skew (70 %) and 1097.9,
603.6, 922.7 and 512.7 ps of insertion delay (105 %).

Of the clock transition violations, those at the top level are the test clock mux and its gates, the divider
output and three buffer inputs of the stock tree (`u_tmux/A` 194.8 ps), which the stock flow does not repair.
The other four are the first buffer inside two pipelines and two coders (91.9 ps at `g_coder2.u_coder2/wire845/A`),
right behind the partition clock pin, where the stock tree's top-level net arrives with a slow edge. The
partitions' own trees are inside the limit.

## The stock tree and repair

    [INFO CTS-0011]  Clock net "clk_root" for macros has 6 sinks.
    [INFO CTS-0011]  Clock net "clk_root_regs" for registers has 5 sinks.
    [INFO CTS-0011]  Clock net "clk_div" for macros has 4 sinks.
    [INFO CTS-0011]  Clock net "clk_div_regs" for registers has 4 sinks.
    [INFO CTS-0037] Total number of delay buffers: 13

Post-tree repair, one session per corner and mode, 5 % derates, 45 ps hold margin:

    1 fast func setup_wns -69.6 setup_tns -69.6 hold_wns 45.5 changed 1
    1 fast test setup_wns 687.9 setup_tns 0.0 hold_wns 45.3 changed 1
    1 slow func setup_wns -512.3 setup_tns -614.7 hold_wns 94.6 changed 1
    1 slow test setup_wns 275.9 setup_tns 0.0 hold_wns 94.6 changed 0

It inserted 811 hold buffers. The router ended with no violation and 126,097 um of wire. Sign-off on the routed
top:

    PASS  placement    4 of 4 items passed, 21 s
    PASS  routing      6 of 6 items passed, 172 s

## Run times

On eight threads for the top stages (the partitions are in their own record):

| stage | time |
|---|---|
| ORFS synthesis to placement | 450 s |
| stock tree | 16 s |
| repair, one round | 35 s |
| global and detailed routing | 1812 s |
| netlist and parasitics | 10 s |
| judge, four figures files on two processes | about 6 min |
| signoff placement and routing | 174 s |

## Open and unchecked

- Chip hold is negative in three of the four runs (-7.3 to -130.0 ps) on paths to and from chip ports, which the
  top flow does not repair. No cross-partition path fails hold.
- The worst chip path was not traced in this run, and the setup repair at the slow corner in the functional mode
  left -512.3 ps on the estimated parasitics, which routing and extraction brought to -87.3 ps.
- IR drop, DRC decks, LVS and the logic check of the sign-off run were not run; `--only placement,routing` leaves them
  out.
