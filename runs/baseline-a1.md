# a1 baseline at 1140 ps

This is the baseline that the a1 trunk is judged against. It was built by `make full ARRANGEMENT=a1 TOP_THREADS=6`
in a clean clone at commit 4398d92, with the masters hardened in the same clone (fourth run of
`runs/partition-full.md`). The four figures files are in `runs/baseline-a1/`, copied unchanged from
`build/judge/a1/baseline`. The baseline it replaces, built at f21413f with the earlier masters, is in
`runs/baseline-a1-f21413f.md`.

The top was built again because 4398d92 changes all three masters: their port handshake and acknowledge registers
now clear as a reset is asserted, and not at the next clock edge. Before, a reset that fell inside a cycle with
`cfg_ack`, `pix_ready` or `out_valid` high left them high at the next edge, so the host took an acknowledge for a
write that the same edge's synchronous reset threw away. The masters' abstracts keep their outlines and pins, so
the top's flow, settings and period are unchanged.

| item | value |
|---|---|
| placed top | `build/top/a1/place/3_place.odb`, MD5 9db4ef87 |
| routed top | `build/top/a1/baseline/final.odb`, MD5 7e2ff1e6 |
| core period | 1140 ps (committed SDCs) |
| chip as placed (`make top-counts`) | 119,688 cells, 26 memories (top 2,226 cells) |

    strmerge  1 instances, 9970 cells and 2 memories each, utilisation 63.7 %
    imgpipe   4 instances, 14963 cells and 4 memories each, utilisation 68.2 %
    entcoder  4 instances, 11910 cells and 2 memories each, utilisation 68.8 %
    top       2226 cells
    chip      119688 cells, 26 memories, utilisation 28.9 % of the top core

![a1 top placement](top-a1-placement.png)

The picture (drawn as `make top-picture ARRANGEMENT=a1` draws it, from the tree's database) shows partitions
hatched with their orientation, memory keep-outs in red, clock entry pins in purple, the stock tree's buffers in
orange and the other top-level cells in green.

## Period

The worst chip path at the func slow corner is -76.0 ps, 6.7 % of the 1140 ps period, inside the 5 to 10 % that
the requirements ask of the baseline, so the period stays. It is the same kind of path as before, a configuration
input into the configuration registers of `g_pipe2` (`cfg_data[11]` to `u_cfg.write_data[11]`).

## Figures

Judged flat, one corner per `sta` process, routed netlists and extracted parasitics of top and partitions, 5 %
derates. Each cell gives f21413f (earlier masters) / 4398d92.

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew | 329.0 / 326.2 ps | 194.3 / 183.7 ps | 158.8 / 178.2 ps | 105.5 / 113.1 ps |
| insertion delay | 1099.0 / 1049.5 ps | 610.8 / 585.0 ps | 827.4 / 825.2 ps | 467.7 / 476.2 ps |
| clock transition violations (worst) | 19 / 21 (266.3 ps) | 10 / 14 (177.8 ps) | 14 / 16 (122.2 ps) | 7 / 11 (116.9 ps) |
| cross-partition hold, worst | +45.8 / +56.3 ps | +18.3 / +15.7 ps | +45.8 / +56.3 ps | +18.3 / +15.7 ps |
| cross-partition setup TNS | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| chip setup WNS | -83.5 / -76.0 ps | +223.8 / +204.7 ps | +600.5 / +608.0 ps | +907.8 / +888.7 ps |
| chip setup TNS | -368.9 / -390.1 ps | 0 / 0 | 0 / 0 | 0 / 0 |
| chip hold WNS | -180.0 / -187.5 ps | -113.6 / -108.2 ps | -1.4 / -32.1 ps | -20.4 / -34.0 ps |
| clock cells (area) | 3,844 / 3,875 (613.4 um2) | same | 3,838 / 3,869 (610.4 um2) | same |

No cross-partition hold, clock capacitance or pulse-width violation. The worst clock slew is still at the test
mux input `u_tmux/A` in the functional mode (266.3 ps at slow), where the stock builder leaves the moved mux's
input net unbuffered (see the known issues). The repair on the global routes, one round:

    1 fast func setup_wns -30.0 setup_tns -30.0 hold_wns 46.0 changed 0
    1 fast test setup_wns 747.9 setup_tns 0.0 hold_wns 46.0 changed 0
    1 slow func setup_wns -548.5 setup_tns -548.5 hold_wns 110.7 changed 1
    1 slow test setup_wns 336.2 setup_tns 0.0 hold_wns 103.6 changed 0

As before, the top session's func slow figure reads the chip-port path hundreds of ps worse than the judge, for
the port budget reason given in the specification.

## Run times

On six threads, beside the a2 flows on eight and, for its first 13 minutes, a CI rehearsal:

| stage | time |
|---|---|
| masters, side by side on four threads each, with the coder drop on three | 21.6 min |
| ORFS synthesis to placement | 237 s |
| stock tree, repair after it | 13 s, 23 s |
| global routing, repair on the global routes | 11 s, 39 s |
| detailed routing and antenna repair | 1025 s |
| netlist and parasitics | 7 s |

## Open and unchecked

- Chip hold is negative on paths to and from chip ports (-32.1 to -187.5 ps), which the top flow leaves to the
  judge for the reason given in the specification. No cross-partition path fails hold.
- Layout checks of this top are in the trunk's run record.
