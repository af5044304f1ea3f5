# Top flow bring-up on a1 and r1

The top flow was brought up on the r1 arrangement with placed-only stand-ins of the reduced masters, then on r1
with the reduced partitions and on a1 with the full-size partitions of `runs/partition-full.md`. Four runs
failed or misbehaved, and each led to a change in `flow/top` that is now committed.

## Tap cells inside the SRAM keep-outs

The first a1 placement stopped in detailed placement:

    [WARNING DPL-0004] Placed in rows check failed (4062).
    [ERROR DPL-0033] detailed placement checks failed.

Every failing cell was an end cap or tap (`PHY_EDGE_ROW_*`). The tap step cuts the rows only at the partition
halos, so the end cap of each row beside an edge memory stood inside the 4 um keep-out that `macros.tcl` had just
placed there. r1 has no memories and no keep-outs, which is why it passed. `macros.tcl` now cuts every row at
each keep-out before the tap step, so the end caps land outside it. The next a1 placement passed.

## Hold repair out of buffers at the chip ports

The first repair session on r1 stopped with `[ERROR RSZ-0060] Max buffer count reached` after 571 hold buffers,
most of them on chip inputs (`g_coder0.u_coder0/cfg_data[17]` at -135 ps at the fast corner). Port budgets count
from the mean clock arrival of the registers that the session sees. With partition views loaded those are only the
top's dozen reset and clock-control flops, which the stock tree clocks well before the partitions' registers, so the
session saw inputs arriving far too early. In flat timing the mean covers every register of the chip and the
problem is not there. The repair sessions now leave hold at chip ports to flat timing
(`set_false_path -hold` from inputs and to outputs in the session only, not in the SDC), allow buffers up to the
instance count, and record a stopped hold repair instead of failing the stage. The judge leaves port paths out of
its cross-partition figures, so no bar depends on them; chip port hold is listed as open.

## Setup repair undoing hold repair

With the rounds running fast, then slow, the slow session's setup repair removed the hold buffers that the fast
session had inserted (`Removed 8 buffers`), and hold at the slow corner got worse each round:

| round | slow func hold WNS |
|---|---|
| 1 | -30.8 ps |
| 2 | -35.0 ps |
| 3 | -50.2 ps |

Setup repair now runs with `-skip_buffer_removal`, and the rounds stop once every session ends hold-clean or a whole
round changes nothing. Setup is not part of the stop test, because the period is chosen for the baseline to miss
it. After the change the same r1 top was hold-clean in the first round (+16.1 ps fast, +44.1 ps slow).

## Period of 1000 ps

At the partitions' 1000 ps the judged a1 baseline (placed top, estimated parasitics) had a worst slack of
-242.1 ps at the slow corner in the functional mode, 24 % of the period, on the configuration broadcast into
`g_pipe2.u_pipe2`:

    g_pipe2.u_pipe2/u_cfg.write_data[1]$_DFF_P_/D  1800.34  2042.43  -242.10 (VIOLATED)
    g_pipe2.u_pipe2/u_cfg.write_data[7]$_DFF_P_/D  1806.14  2041.08  -234.94 (VIOLATED)

The period was moved to 1250 ps by the arithmetic in the test chip specification (section Period). The a1
route at 1000 ps was stopped and not finished. The routed and extracted baseline at 1250 ps then missed the window
the other way, because routing took 47 ps off the same path (estimated parasitics are pessimistic here):

| baseline at 1250 ps, slow corner, functional mode | figure |
|---|---|
| chip worst slack | -44.7 ps (3.6 % of the period) |
| worst endpoint | `g_pipe2.u_pipe2/u_cfg.valid_q$_SDFF_PN0_/D` |
| cross-partition skew | 210.5 ps |
| cross-partition hold, worst | -18.3 ps, 7 endpoints |
| insertion delay | 1012.2 ps |

The period was set again from this run, to 1180 ps.

## Hold margin of 10 ps

At 1250 ps the repair sessions ended hold-clean on the top with a 10 ps margin (+11.6 ps at the fast corner), but
the judge found cross-partition hold at -27.5 ps at the fast corner (36 endpoints) and -18.3 ps at the slow corner.
The repair sessions time the partitions through their views, whose hold checks carry each master's clock tree
without the 5 % derate, while flat timing derates that tree on both sides of every path; with about 240 ps of
internal latency at the slow corner that alone is 12 ps a side. The margin was raised to 45 ps for both flows.

## A placement region for the clock cells

The stock tree starts after the test clock mux and ends before the divider's output, so the nets between the mux
cells, the divider and the bypass mux are neither buffered by the tree builder nor repaired (repair leaves clock nets
alone). The placer spread those cells over the die, and the judge found the worst clock transitions there
(`u_bypass/B2` 459.8 ps, `u_tmux/A` 232.0 ps at the slow corner against a 60 ps limit). We tried to keep the
fourteen cells in a 16 um square at the channel crossing nearest the core's centre with a placement region, and
global placement diverged at once in that region:

    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The region was taken out again; the transitions on those nets stay open in the baseline.

## Parasitics check

`final.tcl` wrote no SPEF when it was tried on an unrouted database (`RCX-0134 Can't execute write_spef command`),
and carried on. It now stops with `no parasitics written to ...` when a SPEF is missing or empty, which was seen on
the same unrouted database.

## Routing time and the reduced chip

Detailed routing of the top is slow. r1 on one thread spent 20 minutes on the router's first pass alone, and the a1
baseline took 1831 s of global and detailed routing on six threads (two passes, 11.5 GB). The reduced chip in CI
therefore stops after global routing (`TOP_DEPTH=global`, with parasitics estimated on the global routes), and a1
keeps detailed routing and extraction. At that depth the top part of `make reduced-chip` ran end to end on six
threads, on reduced partitions that were already built:

| step | time |
|---|---|
| r1 baseline, synthesis to global routing | 255 s |
| judge of the baseline, four runs | 23 s |
| r1 trunk, settings to global routing | 198 s |
| judge of the trunk and the bars | 20 s |

The bars file of that run lists 27 of 32 bars met; the five misses are clock transitions in every mode and corner
and the skew at the fast corner in the functional mode (29.6 ps against a limit of 28.4 ps). The reduced partitions
themselves take 16 to 27 minutes each when their layouts must be rebuilt (`runs/partition-reduced.md`).
