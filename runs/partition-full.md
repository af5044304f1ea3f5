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
