# Reduced partitions for CI

The reduced masters (`REDUCED 1`, no memories) were hardened with `make part-reduced` (flow at commit 1117fa7,
RTL as of e181615), three side by side on four threads each, at the same periods, SDCs and settings as the
full-size ones. They all route clean and meet both corners.

| | imgpipe | entcoder | strmerge |
|---|---|---|---|
| outline | 30.0 x 30.0 um | 30.0 x 30.0 um | 40.0 x 40.0 um |
| cells as placed | 3,330 | 3,188 | 6,258 |
| utilization | 64.6 % | 56.8 % | 60.7 % |
| Vt | RVT | LVT | RVT 5280, LVT 375, SLVT 603 (registers and clock cells RVT) |
| hold buffers | 138 | 168 | 471 |
| slow setup / hold WNS | +122.3 / +31.4 ps | +192.6 / +32.1 ps | +54.5 / +29.3 ps |
| fast setup / hold WNS | +251.3 / +14.9 ps | +314.7 / +15.0 ps | +286.4 / +8.8 ps |
| insertion delay, slow (mean) | 136.9 ps | 100.1 ps | 171.3 ps |
| insertion delay, fast (mean) | 74.4 ps | 60.2 ps | 94.0 ps |
| whole ORFS flow | 16.0 min | 17.3 min | 28.2 min |
| of it, detailed routing | 8.0 min | 9.4 min | 11.8 min |
| views and tables, both corners | 44 s | 40 s | 85 s |

TNS is zero at both corners in all three.

This is far from the few minutes a CI run can spend. Detailed routing takes 8 to 12 minutes although the masters
are small (ASAP7 pin access alone takes about a minute, and each of the first two router passes about two), and
each of the 19 flow steps spends 10 s loading both corners' libraries, 28 s in strmerge, which loads three Vts.
The reduced masters have 3,200 to 6,300 cells. A wider imgpipe outline (38 x 38 um against 30 x 30 um) did not
help: the router still started its first pass with 563 violations and needed as long.

`harden.sh` now keeps a layout while its inputs (RTL, the master's configuration and scripts, its SDC, the tool
versions) are unchanged, and only rewrites the views and latency tables, which takes under two minutes per
master. A CI run after an RTL or flow change still pays the whole flow.

The first reduced run (commit c18b1a0, hold repaired to 10 ps) took 15.6, 16.1 and 26.7 minutes and met both
corners as well. Not checked: the same items as at full size (LVS, KLayout DRC, IR drop). strmerge keeps 8.8 ps of
hold at the fast corner, under the 15 ps the flow repaired to. strmerge needs the SLVT and LVT Liberty
files of the kit in any flat timing of the chip; the files each table was timed with are listed beside it.
