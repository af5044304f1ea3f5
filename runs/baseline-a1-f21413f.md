# a1 baseline at 1140 ps, earlier masters

This baseline is superseded by `runs/baseline-a1.md`, built at 4398d92 with masters whose port handshakes clear
asynchronously. It was the baseline of release 1.0. It was built by `make full ARRANGEMENT=a1 TOP_THREADS=8` in a
clean clone at commit f21413f, the release run of `runs/trunk-a1-f21413f.md`, partitions included. The four figures files
are in `runs/baseline-a1-f21413f/`, copied unchanged from `build/judge/a1/baseline`. The masters came out byte for byte as
in the session's first build of them and with the figures of `runs/partition-full.md` (SPEF files differ only in
their date).
The runs at cb29f3c (`runs/trunk-a1-cb29f3c.md`), d828bb7 (`runs/trunk-a1-d828bb7.md`), 1228b4a (`runs/trunk-a1-1228b4a.md`) and e6a7cf0 (`runs/trunk-a1-e6a7cf0.md`) built it again from clean clones: the same `final.odb` and the
same four figures files apart from their input paths and digests.

Two things changed since the 1090 ps baseline of 58fb12a (`runs/baseline-a1-58fb12a.md`, now superseded):

- Both mode SDCs set a data transition limit of 320 ps, the kit's cell limit, on every pin. The partitions' timing
  views carry no limit at their input pins, so the top's repair had left a 328 um pipeline edge net into `g_pipe2`
  at 1.39 ns of slew. Flat timing carried that slew into the partition and the endpoint missed by 54.4 ps, while
  the views showed +168 ps, so neither the repair nor the planner saw it.
- The core period is 1140 ps. With the limit, a rebuild at 1090 ps (b969e39, not frozen) had a worst slack of
  -113.8 ps, 10.4 % of the period, on the same configuration path as before. The test chip specification's formula
  gave 1137.5 ps, rounded to 1140 ps, for an expected -83.8 ps. This build came out at -83.5 ps (7.3 %).

![a1 top placement](top-a1-f21413f-placement.png)

The picture (`make top-picture ARRANGEMENT=a1`, from the tree's database) shows partitions hatched with their
orientation, memory keep-outs in red, clock entry pins in purple, the stock tree's buffers in orange and the other
top-level cells in green.

## Figures

Judged flat, one corner per `sta` process, routed netlists and extracted parasitics of top and partitions, 5 %
derates. Each cell gives 58fb12a (1090 ps), b969e39 (1090 ps with the limit) and this baseline.

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew | 335.0 / 325.5 / 329.0 ps | 195.7 / 188.0 / 194.3 ps | 155.7 / 157.4 / 158.8 ps | 103.0 / 103.2 / 105.5 ps |
| insertion delay | 1045.2 / 1093.8 / 1099.0 ps | 574.7 / 604.1 / 610.8 ps | 819.5 / 843.7 / 827.4 ps | 455.9 / 477.8 / 467.7 ps |
| cross-partition setup TNS | -54.4 / 0 / 0 ps | 0 | 0 | 0 |
| cross-partition hold, worst | +50.3 / +23.7 / +45.8 ps | +24.9 / +0.2 / +18.3 ps | +50.3 / +23.7 / +45.8 ps | +24.9 / +0.2 / +18.3 ps |
| chip setup WNS | -74.3 / -113.8 / -83.5 ps | +199.5 / +170.7 / +223.8 ps | +579.7 / +540.2 / +600.5 ps | +853.5 / +824.7 / +907.8 ps |
| chip setup TNS | -324.2 / -968.6 / -368.9 ps | 0 | 0 | 0 |
| chip hold WNS | -185.8 / -190.3 / -180.0 ps | -116.3 / -116.8 / -113.6 ps | +2.4 / -13.7 / -1.4 ps | -19.0 / -27.8 / -20.4 ps |
| clock transition violations (worst) | 11 / 19 / 19 (278.8 ps) | 7 / 13 / 10 (186.6 ps) | 9 / 14 / 14 (115.0 ps) | 5 / 9 / 7 (110.2 ps) |
| clock cells | 3,844 (611.5 um2) in all three | same | 3,836 / 3,838 / 3,838 (608.5 um2) | same |

No cross-partition hold, clock capacitance or pulse-width violation in any of them. The trunk targets that follow
are 230.3, 136.0, 111.2 and 73.9 ps of skew (70 %) and 1154.0, 641.4, 868.7 and 491.1 ps of insertion delay (105 %).
The cross-partition setup bar now asks for no miss at all.

| figure | 58fb12a | f21413f |
|---|---|---|
| hold buffers | 964 | 911 |
| placement repair buffers (`place*`, `wire*`, `max_length*`) | 280 | 819 |
| stock tree delay buffers | 11 | 11 |
| routed wire | 126,566 um | 127,304 um |
| detailed routing violations, antenna violations | 0, 0 | 0, 0 |

With the limit, the placement repair's buffers went from 280 to 819. Its first pass found 273 slew violations and
inserted 752 buffers on 274 nets:

    [INFO RSZ-0034] Found 273 slew violations.
    [INFO RSZ-0036] Found 24 capacitance violations.
    [INFO RSZ-0038] Inserted 752 buffers in 274 nets.

The worst chip path is still a configuration input into `g_pipe2`'s configuration registers
(`cfg_data[14]` to `u_cfg.write_data[14]`), and the worst clock slew is still at the test mux input `u_tmux/A`,
at the end of the stock tree's long wire from the clock gate `u_func_gate` (213.8 ps at its output). The worst
clock slew grew from 192.8 to 278.8 ps with the new placement. We did not trace why.

The repair on the global routes, one round:

    1 fast func setup_wns -45.6 setup_tns -45.6 hold_wns 45.6 changed 0
    1 fast test setup_wns 760.7 setup_tns 0.0 hold_wns 45.6 changed 0
    1 slow func setup_wns -560.1 setup_tns -560.1 hold_wns 110.0 changed 1
    1 slow test setup_wns 357.6 setup_tns 0.0 hold_wns 110.0 changed 0

The top session's func slow figure again reads the chip-port path hundreds of ps worse than the judge, for the port
budget reason given in the specification.

## Run times

On eight threads, beside a CI rehearsal:

| stage | time |
|---|---|
| masters, side by side on four threads each | 18 min |
| ORFS synthesis to placement | 239 s |
| stock tree | 13 s |
| repair after the tree, one round | 34 s |
| global routing, repair on the global routes | 15 s, 42 s |
| detailed routing and antenna repair | 1006 s |
| netlist and parasitics | 8 s |

## Open and unchecked

- Chip hold is negative on paths to and from chip ports (-1.4 to -180.0 ps), which the top flow leaves to the judge
  for the reason given in the specification. No cross-partition path fails hold.
- The b969e39 rebuild at 1090 ps was judged but not frozen, and its layout was not checked.
- Layout checks of this top are in the trunk's run record.
