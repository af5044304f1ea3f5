# Full-size partitions

The three masters were hardened at full size with `make part-full` (flow at commit 1117fa7, RTL as of e181615),
side by side on four threads each. Each ran the ORFS flow to the final report with both corners loaded for
repair, and then in separate processes wrote the slow and the fast timing view, the abstract and the two latency
tables. The core period is 1000 ps and the coder's own clock 2000 ps (see the period record). This is the second
full run. The first, at commit 0e8b236, repaired hold to 10 ps and is compared below.

| | imgpipe | entcoder | strmerge |
|---|---|---|---|
| outline | 58.0 x 94.0 um | 66.0 x 56.0 um | 62.0 x 56.0 um |
| cells as placed (no fill, tap or decap) | 13,888 | 10,466 | 9,509 |
| line buffers / tables / queue buffers | 4 | 2 | 2 |
| utilization with memories | 65.9 % | 64.5 % | 62.5 % |
| standard cells over the core beside the memories | 53.0 % | 55.4 % | 52.0 % |
| Vt of registers and clock cells | RVT | LVT | RVT |
| Vt of logic | RVT | LVT | RVT 7397, LVT 793, SLVT 1319 |
| clock buffers | 221 BUFx8, 8 BUFx12f | 231 BUFx8, 8 BUFx12f | 192 BUFx8, 8 BUFx12f |
| hold buffers | 392 | 432 | 579 |
| period of its clock | 1000 ps | 2000 ps | 1000 ps |

Timing of the routed and extracted partition, one corner per process, with the partition SDC (5 % derates):

| | imgpipe | entcoder | strmerge |
|---|---|---|---|
| slow setup WNS / TNS | +48.7 / 0 ps | +133.9 / 0 ps | +21.3 / 0 ps |
| slow hold WNS / TNS | +32.8 / 0 ps | +25.2 / 0 ps | +28.2 / 0 ps |
| fast setup WNS / TNS | +243.6 / 0 ps | +297.8 / 0 ps | +282.6 / 0 ps |
| fast hold WNS / TNS | +10.8 / 0 ps | +9.6 / 0 ps | +12.0 / 0 ps |
| insertion delay, slow (min / mean / max) | 214.7 / 226.5 / 240.6 ps | 162.2 / 167.4 / 175.8 ps | 208.5 / 214.6 / 226.2 ps |
| insertion delay, fast (min / mean / max) | 117.3 / 123.7 / 132.2 ps | 96.5 / 99.7 / 107.7 ps | 111.8 / 115.7 / 122.2 ps |
| clock pins (registers and memories) | 1909 | 1796 | 1406 |

Insertion delay is the rising entry edge at every register and memory clock pin, without derates, at the SDC's
entry transition of 20 ps. The memories sit inside the register window (imgpipe's four at 228 to 231 ps against
flops at 215 to 241 ps, slow corner), so the builder's separate macro tree did not clock them early here.

| step (wall clock) | imgpipe | entcoder | strmerge |
|---|---|---|---|
| whole ORFS flow | 45.0 min | 42.6 min | 45.4 min |
| of it, detailed routing | 33.2 min | 30.8 min | 28.3 min |
| of it, global routing with repair | 4.0 min | 3.5 min | 5.9 min |
| views, both corners | 36 s | 33 s | 48 s |
| latency tables, both corners | 42 s | 43 s | 55 s |

The machine carried other work at a load of 15 to 17, so routing took longer than in the first run.

Lines from imgpipe's reports:

    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1905 sinks.
    [INFO CTS-0019]  Total number of sinks after clustering: 197.
    [INFO RSZ-0032] Inserted 387 hold buffers.
    Total           439716         88984           20.24%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

The memories stand along the west and east core edges, mirrored on the west so that their M4 pins face the
logic. Data pins are on the south and north edges and the clock pin in the middle of the south edge. Every
partition routes on M2 to M5 and has its VDD and VSS straps on M5 as pins, and the abstract blocks M1 to M5 over
the whole core, so a top joins the supplies with M6 straps and a macro grid that connects M5 to M6.

The latency tables sweep five entry slews from the sharpest slew of the master's own clock buffers (3.0 to 6.0 ps)
to the SDC's clock transition limit of 60 ps. Over that sweep the mean latency rises by 20 ps in imgpipe at the
slow corner (221.2 to 240.7 ps for the rising edge) and by 13 ps at the fast corner.

## Hold margin

In the first run the flow repaired hold to 10 ps before routing, and routing took up to 6 ps of it at the fast
corner. A partition timed flat in the chip reads a few ps worse than alone, so the margin went to 15 ps.

| fast hold WNS | imgpipe | entcoder | strmerge |
|---|---|---|---|
| margin 10 ps (0e8b236) | +6.6 ps | +4.3 ps | +8.8 ps |
| margin 15 ps (1117fa7) | +10.8 ps | +9.6 ps | +12.0 ps |
| hold buffers, 10 ps then 15 ps | 324, 392 | 345, 432 | 499, 579 |

Setup moved by less than 15 ps at either corner.

## Failures and fixes

- The first full runs at 400 ps missed by up to 934 ps. The period record gives the cause and the move to 1000 ps.
- Under `make -j3 part-full` the ORFS makefile inherited the job server and stopped with "No rule to make target
  2_1_floorplan.sdc", and `harden.sh` went on to the views because its timing wrapper swallowed the status.
  `harden.sh` now runs ORFS serially and stops at the first failed step.
- On the stand-in used to bring up the flow, memory straps of their own on M5 did not meet the core grid, and the
  final report stopped at PSM-0069 with the memories' M4 rails unconnected. The core grid's M5 straps now run over
  the memories and a macro grid only connects M4 to M5.
- The macro placer (MPL-0006) refuses a memory whose height with halos exceeds the core height, which sets the
  smallest outline height.

## Third run: grown masters and clock slews

The third full run hardened the masters of commit 3c919f6, whose full configurations gained a gain and offset
stage (imgpipe), predictor and adaptive Rice modes (entcoder) and a frame number trailer (strmerge), with the
flow of f05249d. That flow repairs the clock slews after the tree: `repair_clock_nets -max_wire_length 25`
buffers the long clock wires, and every clock-net driver whose loads see more than 48 ps at placement estimates
is stepped up in size. In the second run the imgpipe memory clock nets reached 122 ps and the root of the
register tree 65 ps on the routed partition, against the 60 ps limit, because neither the tree builder nor repair
reads the SDC's `-clock_path` limit. The run was started by `make full ARRANGEMENT=a1` in a clean clone at
3c919f6, on four threads a master, side by side.

| | imgpipe | entcoder | strmerge |
|---|---|---|---|
| cells as placed (no fill, tap or decap) | 15,212 | 11,918 | 9,848 |
| target | about 15,000 | about 12,000 | about 10,000 |
| clock buffers from the tree builder | 233 | 246 | 202 |
| clock-wire buffers, driver resizes | 9, 7 | 4, 0 | 3, 5 |
| hold buffers | 441 | 379 | 543 |
| slow setup WNS / TNS | +23.2 / 0 ps | +104.5 / 0 ps | +25.8 / 0 ps |
| slow hold WNS | +22.3 ps | +33.6 ps | +33.3 ps |
| fast setup WNS | +219.0 ps | +289.6 ps | +263.1 ps |
| fast hold WNS | +8.9 ps | +12.2 ps | +16.7 ps |
| insertion delay, slow (min / mean / max) | 253.5 / 304.7 / 321.9 ps | 175.2 / 206.9 / 229.7 ps | 203.4 / 228.7 / 234.2 ps |
| insertion delay, fast (min / mean / max) | 140.7 / 161.6 / 171.8 ps | 102.5 / 120.2 / 132.4 ps | 109.2 / 125.2 / 128.4 ps |
| clock pins | 1995 | 1918 | 1471 |
| whole ORFS flow | 29.0 min | 28.9 min | 29.6 min |
| of it, detailed routing | 19.2 min | 20.3 min | 17.1 min |

Every partition routed with no violation. With four of each master and one merge the chip has 118,368 cells in
its partitions. The worst clock slew inside imgpipe, timed on its extracted parasitics at the slow corner, is now
48.7 ps (a clock-wire buffer's net), and the register tree's leaves stay under 45 ps.

The slew repair costs balance. Mean insertion delay rose by 14 to 78 ps at the slow corner and its spread inside
imgpipe grew from 26 to 68 ps, because the added and upsized buffers sit on some branches only and the tree is not
balanced again afterwards. The latency tables carry the new windows to the planner, and the baseline's stock
tree sees the new insertion delay through the views. Fast-corner hold inside imgpipe is 8.9 ps after repair to 15
ps.

## Not checked or weak

- In the first two runs cell counts were 5 to 13 % under the targets (15,000, 12,000 and 10,000), as the RTL at
  e181615 gave them. The third run's masters are within 2 % of them.
- Utilization is 62 to 66 % counted the stock flow's way, with the memories in the area. Counting standard cells
  only over the core beside the memories it is 52 to 55 %.
- LVS (the flow's `make lvs` fails as installed), KLayout DRC, antenna checks beyond the router's and IR drop were
  not run. The entry capacitance in the latency tables is the larger of the rise and fall values for both edges.
- Every session with both corners prints STA-1111 warnings: the kit's FF Liberty of the SIMPLE cells is a newer
  release than the SS one and lacks some timing groups (XOR, XNOR and half adder cells).
- strmerge needs SLVT and LVT logic at this period, so flat timing of the chip must load those Liberty files too.
  The coder's accumulator (1.82 ns of 2 ns) and the merge's CRC and pointers are the RTL's deepest paths.

## Fourth run: port handshakes with asynchronous clears

Commit 4398d92 makes every port handshake and acknowledge register of the masters clear asynchronously on its
partition reset, `cfg_ack` and `valid_q` on `rst_n` and the stream ports' handshake registers on `link_rst_n`.
Before, a reset asserted inside a cycle with `cfg_ack`, `pix_ready` or `out_valid` high reached them only at the
next rising edge, so the host saw an acknowledge for a write that the same edge's synchronous reset discarded.
The netlists change, so the three masters, their views and their latency tables were built again. The full-size
flow is that of the third run, since `flow/partition` has changed since then only for drops and reduced masters.
The run was made by `make part-full` and `make part-drop` in a clean clone at 4398d92, with `PART_CORES=4` for the
three masters side by side and 3 for the coder drop, which was started while the masters ran (see the drop's
record for its figures).

| | imgpipe 3c919f6 | imgpipe 4398d92 | entcoder 3c919f6 | entcoder 4398d92 | strmerge 3c919f6 | strmerge 4398d92 |
|---|---|---|---|---|---|---|
| cells as placed (no fill, tap or decap) | 15,212 | 14,963 | 11,918 | 11,910 | 9,848 | 9,970 |
| clock buffers from the tree builder | 233 | 233 | 246 | 248 | 202 | 206 |
| clock-wire buffers, driver resizes | 9, 7 | 9, 7 | 4, 0 | 3, 0 | 3, 5 | 4, 4 |
| hold buffers | 441 | 445 | 379 | 372 | 543 | 572 |
| slow setup WNS / TNS | +23.2 / 0 ps | +31.6 / 0 ps | +104.5 / 0 ps | +113.0 / 0 ps | +25.8 / 0 ps | +21.6 / 0 ps |
| slow hold WNS | +22.3 ps | +34.8 ps | +33.6 ps | +34.3 ps | +33.3 ps | +35.3 ps |
| fast setup WNS | +219.0 ps | +212.0 ps | +289.6 ps | +295.7 ps | +263.1 ps | +280.1 ps |
| fast hold WNS | +8.9 ps | +12.4 ps | +12.2 ps | +11.5 ps | +16.7 ps | +13.8 ps |
| insertion delay, slow (min / mean / max) | 253.5 / 304.7 / 321.9 ps | 252.6 / 296.0 / 314.6 ps | 175.2 / 206.9 / 229.7 ps | 174.8 / 198.7 / 203.0 ps | 203.4 / 228.7 / 234.2 ps | 201.9 / 228.0 / 252.8 ps |
| insertion delay, fast (min / mean / max) | 140.7 / 161.6 / 171.8 ps | 140.6 / 158.0 / 167.7 ps | 102.5 / 120.2 / 132.4 ps | 102.0 / 116.3 / 120.0 ps | 109.2 / 125.2 / 128.4 ps | 109.7 / 125.3 / 139.6 ps |
| clock pins | 1995 | 1995 | 1918 | 1918 | 1471 | 1471 |
| whole ORFS flow | 29.0 min | 19.1 min | 28.9 min | 19.2 min | 29.6 min | 20.4 min |
| of it, detailed routing | 19.2 min | 12.4 min | 20.3 min | 13.1 min | 17.1 min | 11.4 min |
| detailed routing violations | 0 | 0 | 0 | 0 | 0 | 0 |

The cells are counted by `flow/top/counts.tcl` on `6_final.odb`, as `make top-counts` does. The tree builder's
buffers are the instances it named `clkbuf_` in the final database, which are the sum of its CTS-0018 lines plus
the buffer that splits the register tree from the memories (232, 247 and 205 without it). Its latency balancing
buffers (3, 3 and 4) and dummy loads are not counted. The third run's record does not say which of the two counts
it gave, so that row compares only to within a buffer. Clock-wire buffers (RSZ-0048) and driver resizes (the
`clock slews` lines) are read from `4_1_cts.log`. Hold buffers are the sum of the flow's RSZ-0032 lines (440, 372
and 571 after the tree, 5, 0 and 1 at global routing), which equals the count of hold buffers in `6_final.v`. The
second run's record quotes 387 from the tree stage against 392 in its table, so the totals are compared.
Timing, insertion delay and clock pins are those of `views/MASTER_CORNER.rpt`, the flow time that of
`views/times.txt`, and detailed routing the `5_2_route` line of the flow's elapsed table. The last DRT-0199 line
of every partition reads `Number of violations = 0` and every `5_route_drc.rpt` is empty.

Timing is met at both corners. Only 10, 8 and 20 flops gained a clear, but imgpipe placed 249 cells fewer. A
scratch synthesis of the RTL before and after 4398d92, with this flow and the installed tools, gives 14,781 and
14,520 cells for imgpipe, and the later count is the build's exactly. The fall therefore comes from ABC mapping the
whole netlist anew. The coder and the merge synthesize 25 and 23 cells fewer, yet the merge placed 122 cells more,
so repair added more there this time (29 of them hold buffers). With four of each master and one merge (a1) the
partitions hold 117,462 cells (118,368 before), and with six, three and one (a2) 135,478 (136,874 before).

The trees were built again on the new placements, and the windows moved more than the means. At the slow corner
the coder's spread fell from 55 to 28 ps, while the merge's grew from 31 to 51 ps, because about 210 of its
registers (frame words, CRCs and `out_data` among them) now arrive at 250 to 253 ps. The means moved by 9 ps at
most, the window edges by up to 27 ps. Fast-corner hold is 11.5 to 13.8 ps after repair to 15 ps.

### Recovery and removal

The clears are timed from the reset ports. The partition SDCs give both resets an outside delay from the registers'
mean clock arrival, 400 ps in imgpipe and strmerge and 1400 ps of the coder's 2000 ps, with a minimum of 0. We
timed each master at each corner in an OpenSTA 3.1 session of its own, loading the routed netlist, its SPEF, the
partition SDC and the corner's Liberty as `views.tcl` does. The sessions give the views' setup and hold WNS to
0.1 ps. OpenSTA times recovery and removal by default here, because `sta_recovery_removal_checks_enabled` is 1 at
the start of a session, and with it set to 0 the `asynchronous` path group is empty. Every clear (RESETN) pin is an
endpoint of that group, and none fails.

| | imgpipe | entcoder | strmerge |
|---|---|---|---|
| flops with an asynchronous clear | 10 DFFASRHQNx1_ASAP7_75t_R | 8 DFFASRHQNx1_ASAP7_75t_L | 20 DFFASRHQNx1_ASAP7_75t_R |
| RESETN endpoints timed | 10 of 10 | 8 of 8 | 20 of 20 |
| recovery WNS, slow / fast | +384.3 / +482.1 ps | +288.6 / +414.4 ps | +279.6 / +400.5 ps |
| removal WNS, slow / fast | +48.2 / +20.7 ps | +41.2 / +18.2 ps | +49.2 / +21.5 ps |
| failing endpoints | 0 | 0 | 0 |

Each flop's SETN is tied high by a TIEHI of its own, which are the 10, 8 and 20 tie cells of the final report, so
SETN has no check. Removal at the fast corner is the tightest, at `u_cfg.valid_q` in imgpipe and strmerge and at
`in_toggle_q[1]` in the coder:

    Endpoint: in_toggle_q[1]$_DFF_PN0_ (removal check against rising-edge clock clk)
                  18.38  144.40   library removal time
                          18.16   slack (MET)

Loaded with ORFS's `6_final.sdc` instead, whose reference register was picked at the tree stage, the worst figures
move by 8.2 ps at most and none fails. With both resets' outside delay raised to 95 % of the period, imgpipe's slow
session reports all 10 clears failing recovery (-165.7 ps), so the check does fail on a bad budget.

### Latency tables

The planner reads the sink windows of `views/MASTER_slow.json` and `_fast.json` (min / mean / max over the 1995,
1918 and 1471 clock pins at each of five entry slews). At the SDC's 20 ps entry slew the rising window interpolated
from a table equals the insertion delay of the views to 0.2 ps, so the table above compares the new tables with
the third run's. The earlier builds' tables themselves were not kept or recorded.

| sink window (min / mean / max) | imgpipe | entcoder | strmerge |
|---|---|---|---|
| sharpest entry slew, slow / fast | 6.3 / 3.3 ps | 5.5 / 3.0 ps | 5.7 / 3.1 ps |
| slow, rise at the sharpest slew | 247.5 / 291.0 / 309.6 ps | 170.7 / 194.6 / 198.9 ps | 198.7 / 224.8 / 249.6 ps |
| slow, rise at 60 ps | 264.7 / 308.1 / 326.7 ps | 182.4 / 206.3 / 210.6 ps | 207.3 / 233.3 / 258.1 ps |
| slow, fall at the sharpest slew | 284.7 / 320.4 / 339.4 ps | 188.5 / 210.2 / 214.6 ps | 222.3 / 248.6 / 274.1 ps |
| slow, fall at 60 ps | 302.6 / 338.3 / 357.3 ps | 202.5 / 224.2 / 228.6 ps | 234.4 / 260.6 / 286.2 ps |
| fast, rise at the sharpest slew | 135.8 / 153.2 / 162.9 ps | 98.6 / 112.8 / 116.6 ps | 107.1 / 122.7 / 137.0 ps |
| fast, rise at 60 ps | 147.0 / 164.3 / 174.1 ps | 105.8 / 120.0 / 123.8 ps | 112.7 / 128.4 / 142.6 ps |
| fast, fall at the sharpest slew | 141.0 / 158.1 / 169.5 ps | 100.5 / 115.4 / 119.5 ps | 110.6 / 126.7 / 141.4 ps |
| fast, fall at 60 ps | 154.9 / 172.0 / 183.5 ps | 111.4 / 126.3 / 130.4 ps | 120.5 / 136.6 / 151.3 ps |

Over the sweep the rising mean grows at the slow corner by 17.1 ps in imgpipe (20 ps in the second run), 11.8 ps in
the coder and 8.6 ps in the merge.

### Not checked

- The reset paths outside the partitions, from the top's reset synchronizers to the partition pins, were not
  looked at on their own. The recovery and removal figures above hold within the partition SDCs' reset budgets.
- The reduced masters, which 4398d92 changes as well, are hardened to global routing by CI only. LVS, KLayout DRC
  and IR drop of the partitions were not run, as before.
