# a1 baseline at 1180 ps

The a1 arrangement was built through the whole baseline flow with `make top-baseline ARRANGEMENT=a1
TOP_THREADS=6` at commit d0fb1e1 (sources and settings frozen there: `testchip/arrangements/a1.arr`, the mode
SDCs at a core period of 1180 ps, `flow/top` and `mk/top.mk`, hold margin 45 ps), on the full-size partitions of
the second full run in `runs/partition-full.md`. It was then judged with `make judge-baseline ARRANGEMENT=a1`
and checked with

    signoff run signoff/imgchip-top.toml --only placement,routing --out build/signoff/top-a1-baseline

The judge's four figures files are in `runs/baseline-a1-1180/`, copied unchanged from `build/judge/a1/baseline`. The
placement picture `runs/top-a1-1180-placement.png` (below) is written by `make top-picture ARRANGEMENT=a1` from the tree's
database: partitions hatched with their orientation, SRAM keep-outs in red, clock entry pins in purple, the
stock tree's buffers in orange and the other top-level cells in green.

![a1 top placement](top-a1-1180-placement.png)

## Size

From `make top-counts` (cells as placed, without fill, taps and decaps):

| master | instances | cells each | memories each |
|---|---|---|---|
| imgpipe | 4 | 13,888 | 4 |
| entcoder | 4 | 10,466 | 2 |
| strmerge | 1 | 9,509 | 2 |
| top level | 1 | 1,472 | 0 |
| chip | | 108,397 | 26 |

The chip has the 26 SRAMs it should have, and 8 % fewer cells than the 118,000 the requirements give for a1,
because the masters came out smaller than their 15,000, 12,000 and 10,000 targets. The die is 278.6 x 328.3 um.

## Figures

Judged flat, one corner per `sta` process, routed netlists and extracted parasitics of top and partitions,
5 % derates:

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew | 216.2 ps | 138.9 ps | 155.1 ps | 116.0 ps |
| insertion delay | 958.9 ps | 542.7 ps | 922.0 ps | 538.2 ps |
| cross-partition hold, worst | +72.2 ps | +20.4 ps | +72.2 ps | +20.4 ps |
| cross-partition hold violations | 0 | 0 | 0 | 0 |
| cross-partition setup WNS / TNS | +231.9 / 0 ps | +585.5 / 0 ps | +1509.5 / 0 ps | +1807.6 / 0 ps |
| chip setup WNS / TNS | -89.0 / -91.1 ps | +179.6 / 0 ps | +619.0 / 0 ps | +887.6 / 0 ps |
| chip hold WNS | -137.2 ps | -83.1 ps | -73.0 ps | -59.1 ps |
| clock transition, worst / violations (limit 60 ps) | 129.5 ps / 99 | 124.7 ps / 38 | 223.1 ps / 97 | 161.8 ps / 38 |
| clock capacitance violations | 0 | 0 | 0 | 0 |
| pulse width violations | 0 | 0 | 0 | 0 |
| clock cells, chip / top | 3,587 (562.4 um2) / 38 (14.7 um2) | same | 3,580 (559.3 um2) / 31 (11.6 um2) | same |

The chip's worst slack is -89.0 ps at the slow corner in the functional mode, 7.5 % of the 1180 ps period, inside
the range of 5 to 10 % (the arithmetic is in the test chip specification, section Period). Its worst path is the
configuration broadcast from the chip inputs into `g_pipe2.u_pipe2`, as at the two earlier periods.

The trunk targets that follow from these figures are 151.3, 97.2, 108.6 and 81.2 ps of skew (70 %) and 1006.8,
569.8, 968.1 and 565.1 ps of insertion delay (105 %), in the column order of the table.

The worst skew pairs are the pipeline-to-coder results (`g_pipe2.u_pipe2/res_data[14]` to
`g_coder2.u_coder2/in_data_q[0][14]`) in every mode and corner: the stock tree clocks the coders well after the
pipelines. Insertion delay peaks at a coder's code-table clock pin.

## The stock tree

The builder split each clock into macro and register sinks and balanced the trees against each other:

    [INFO CTS-0011]  Clock net "clk_root" for macros has 6 sinks.
    [INFO CTS-0011]  Clock net "clk_root_regs" for registers has 5 sinks.
    [INFO CTS-0011]  Clock net "clk_div" for macros has 4 sinks.
    [INFO CTS-0011]  Clock net "clk_div_regs" for registers has 4 sinks.
    [INFO CTS-0036]  inserted 6 delay buffers
    [INFO CTS-0036]  inserted 5 delay buffers
    [INFO CTS-0037] Total number of delay buffers: 11

It read each partition pin's insertion delay (runs/partition-insertion-delay.md shows that it does on a tiny top),
but the arrivals after the tree show that it did not balance to it here. From `make top-session ... SCRIPT=
flow/top/tree_report.tcl` on the tree's database, arrivals from the clock port with placement parasitics:

| corner | top register (u_div/CLK) | latest pipeline entry | + view's internal latency | latest coder entry | + internal |
|---|---|---|---|---|---|
| slow | 479.9 ps | 676.4 ps | 917.1 ps | 1086.1 ps | 1261.9 ps |
| fast | 256.1 ps | 387.7 ps | 519.9 ps | 588.4 ps | 696.1 ps |

The five delay buffers of `clk_root` sit at the root of the partition branch, so the pipeline entries arrive about
200 ps after the top-level registers instead of about 240 ps before them. The coders hang below the divider, which
is a register sink of `clk_root`, and then a second tree, which puts them about 340 ps after the pipelines at the
slow corner. That is the baseline's cross-partition skew.

We kept the builder's own settings. `-no_insertion_delay` gave a smaller spread on `clk_root` but drops the
partitions' insertion delay that the baseline must carry, and `-balance_levels` and `-distance_between_buffers 60`
gave the same or a larger spread (latency reports on the tree's database at 1000 ps, not routed).

## Repair, routing and sign-off

The post-tree repair was hold-clean after its first round (one session per corner and mode, 5 % derates, 45 ps
hold margin):

    1 fast func setup_wns 13.4 setup_tns 0.0 hold_wns 45.7 changed 1
    1 fast test setup_wns 778.4 setup_tns 0.0 hold_wns 45.6 changed 1
    1 slow func setup_wns -368.0 setup_tns -368.0 hold_wns 105.0 changed 1
    1 slow test setup_wns 406.1 setup_tns 0.0 hold_wns 100.8 changed 0

It inserted 802 hold buffers, 798 of them in the fast functional session. The router ended with no violation
(`Number of violations = 0`, 123,319 um of wire). Sign-off on the routed top:

    PASS  placement    4 of 4 items passed, 15 s
    PASS  routing      6 of 6 items passed, 231 s
    SIGNOFF PARTIAL imgchip-top-a1-baseline (not signed off): 2 passed

## Run times

On six threads while the partitions were built beside it:

| stage | time |
|---|---|
| ORFS synthesis to placement | 379 s |
| stock tree | 16 s |
| repair, one round | 30 s |
| global and detailed routing | 1831 s |
| netlist and parasitics | 8 s |
| judge, four figures files on four processes | 109 s |
| signoff placement and routing | 233 s |

## Open and unchecked

- Clock transitions exceed the 60 ps limit at 38 to 99 pins in every mode and corner. Most are inside the
  partitions at the slow corner (their own tree's leaf buffers at 129.5 ps and the SRAM clock pins at 122 ps); the
  rest are the top's test clock mux and bypass inputs, which the stock flow neither buffers nor repairs
  (`u_tmux/B` 223.1 ps in test mode).
- Chip hold is negative in every run (-59.1 to -137.2 ps) on paths to and from chip ports, which the top flow does
  not repair (see `runs/top-a1-bringup.md`). No cross-partition path fails hold.
- This record replaces the one of the baseline at 1250 ps, whose figures are in `runs/top-a1-bringup.md`. The
  trunk record of a1 was judged against that earlier baseline and has to be judged again against this one.
- The earlier record at 1250 ps notes that OpenSTA does not apply `set_max_transition -clock_path`, so neither the
  partitions' tree builder nor the top's repair would have worked to the 60 ps clock limit, which only the judge
  checks. We have not checked that note here.
- IR drop, DRC decks, LVS and the logic check of the sign-off run were not run; `--only placement,routing` leaves them
  out.

## Grown masters at 1180 ps

`make full ARRANGEMENT=a1` was run from a clean clone at commit 3c919f6, with the masters grown to their cell
targets and hardened again (third run in `runs/partition-full.md`). Its baseline, on the same flow and the same
1180 ps SDCs, was judged as follows:

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew | 281.3 ps | 171.5 ps | 169.2 ps | 115.0 ps |
| insertion delay | 1051.6 ps | 588.9 ps | 880.9 ps | 498.5 ps |
| chip setup WNS / TNS | -29.6 / -68.5 ps | +247.5 / 0 ps | +678.4 / 0 ps | +955.5 / 0 ps |
| clock transition violations | 16 | 11 | 14 | 9 |

The worst slack was 2.5 % of the period, under the range of 5 to 10 %, so this baseline could not be kept. The
grown masters' configuration inputs are faster than before, and *d* in the period formula of the test chip
specification fell from 797.0 to 737.6 ps. The period was set to 1090 ps from it, and the same routed baseline
timed at 1090 ps by the judge read -83.6 ps (7.7 %). The run was stopped after its baseline, the SDCs changed, and
`make full` started again in the same clone; the partitions were kept by their digests. The baseline at 1090 ps is
in `runs/baseline-a1-f21413f.md`. The clock transition violations of this baseline are at the top level (the test clock
mux and its gates, the divider and the synchronisers) and at the first buffer inside four or five partitions,
which the stock tree drives with slow edges (126.6 ps at `g_coder2.u_coder2/wire845/A`, slow corner). The
partitions' own trees are now inside the limit.
