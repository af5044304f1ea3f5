# Reduced partitions for CI

The reduced masters (`REDUCED 1`, no memories) were hardened with `make part-reduced` (flow at commit c18b1a0 with
the `harden.sh` fixes of 0e8b236, RTL as of e181615), three side by side on four threads each, at the same
periods, SDCs and settings as the full-size ones. They all route clean and meet both corners.

| | imgpipe | entcoder | strmerge |
|---|---|---|---|
| outline | 30.0 x 30.0 um | 30.0 x 30.0 um | 40.0 x 40.0 um |
| cells as placed | 3,320 | 3,167 | 6,187 |
| utilization | 64.5 % | 56.6 % | 60.3 % |
| Vt | RVT | LVT | RVT 5209, LVT 375, SLVT 603 (registers and clock cells RVT) |
| hold buffers | 128 | 147 | 400 |
| slow setup / hold WNS | +132.6 / +24.5 ps | +193.5 / +24.2 ps | +51.0 / +16.6 ps |
| fast setup / hold WNS | +264.2 / +13.4 ps | +317.2 / +10.0 ps | +290.2 / +8.7 ps |
| insertion delay, slow (mean) | 136.8 ps | 100.0 ps | 171.3 ps |
| insertion delay, fast (mean) | 74.3 ps | 60.2 ps | 94.0 ps |
| whole ORFS flow | 15.6 min | 16.1 min | 26.7 min |
| of it, detailed routing | 6.9 min | 8.0 min | 11.1 min |
| views and tables, both corners | 39 s | 39 s | 84 s |

TNS is zero at both corners in all three.

This is far from the few minutes a CI run can spend. Detailed routing takes 7 to 11 minutes although the masters
are small (ASAP7 pin access alone takes about a minute, and each of the first two router passes about two), and
each of the 19 flow steps spends 10 s loading both corners' libraries, 28 s in strmerge, which loads three Vts.
The reduced masters have 3,200 to 6,200 cells. A wider imgpipe outline (38 x 38 um against 30 x 30 um) did not
help: the router still started its first pass with 563 violations and needed as long.

`harden.sh` now keeps a layout while its inputs (RTL, the master's configuration and scripts, its SDC, the tool
versions) are unchanged, and only rewrites the views and latency tables, which takes under two minutes per
master. A CI run after an RTL or flow change still pays the whole flow.

Not checked: the same items as at full size (LVS, KLayout DRC, IR drop). strmerge needs the SLVT and LVT Liberty
files of the kit in any flat timing of the chip; the files each table was timed with are listed beside it.
