# a1 baseline at 1090 ps (58fb12a, superseded)

This baseline is superseded by `runs/baseline-a1-f21413f.md`, which adds a data transition limit to the top's SDCs and a
new period. It was built with `make ARRANGEMENT=a1 TOP_THREADS=6
top-baseline judge-baseline` in a clone at commit 58fb12a, whose top flow adds two repair steps of the stock flow
that the earlier baseline lacked (`runs/baseline-a1-6930de4.md`, now superseded):

- repair on the global routes after global routing (design rules, setup and hold), in single-corner sessions, fast
  then slow, each mode in its own session, each followed by legalisation and incremental global routing;
- antenna repair after detailed routing.

Both are shared by the two flows. The partitions are those of the third run of `runs/partition-full.md`, taken over
by their digests from the earlier clone's build folder. Sources and settings are otherwise those of 6930de4: the
arrangement `testchip/arrangements/a1.arr`, the mode SDCs at a core period of 1090 ps and a hold margin of 45 ps.
The four figures files are in `runs/baseline-a1-58fb12a/`, copied unchanged from `build/judge/a1/baseline`. The release run
at ca75538 (`runs/trunk-a1-ca75538.md`) rebuilt this baseline from a clean clone, partitions included, and every stage
database up to the routed top came out byte for byte the same, as did the judged figures.

The placement picture of this top was replaced by the one in `runs/baseline-a1-f21413f.md`. It showed partitions hatched with their
orientation, memory keep-outs in red, clock entry pins in purple, the stock tree's buffers in orange and the other
top-level cells in green. The chip has 119,867 cells and 26 memories as before (`runs/baseline-a1-6930de4.md`).

## Wire estimates

The placement estimate of the earlier baseline read -512.3 ps at func slow, against -87.3 ps in the judge. We timed
the worst path, a coder's `cfg_ack` to its chip output, in a top session on the same database. It read -512.3 ps
on placement estimates and -377.2 ps on the extracted SPEF. So 135 ps of the gap came from the wire estimate, and
the remaining 290 ps come from the port budget's reference. A top session sees only the top's registers when it
takes their mean clock arrival, while the judge's flat timing sees every register (see the specification,
Measurement).

Against extraction, the estimate put 1.6 to 1.9 times the extracted capacitance on every clock net of the top. The
top's clock nets run on M4 and M5 with few neighbours and extract at 0.099 fF/um and 18.8 ohm/um (fitted by
`make top-rc-fit` on both routed tops of 9a4133b, 37 clock nets and 2,763 um of wire), while the flow estimated
them at M5's 0.172 fF/um. Signal wires matched the platform's layer figures on M4 to M6 within 10 %, so they were
left as they are. Both flows now estimate clock wires with the fitted figures (`flow/top/rc.tcl`), in the top's
placement too.

## Figures

Judged flat, one corner per `sta` process, routed netlists and extracted parasitics of top and partitions, 5 %
derates. Each cell gives the earlier baseline (6930de4), then this one.

| figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| cross-partition skew | 272.7 / 335.0 ps | 161.4 / 195.7 ps | 155.8 / 155.7 ps | 103.0 / 103.0 ps |
| insertion delay | 1045.6 / 1045.2 ps | 574.9 / 574.7 ps | 878.8 / 819.5 ps | 488.3 / 455.9 ps |
| cross-partition hold, worst | +77.0 / +50.3 ps | +24.8 / +24.9 ps | +77.0 / +50.3 ps | +24.8 / +24.9 ps |
| cross-partition setup WNS = TNS | -50.0 / -54.4 ps | met | met | met |
| chip setup WNS | -87.3 / -74.3 ps | +191.5 / +199.5 ps | +566.7 / +579.7 ps | +845.5 / +853.5 ps |
| chip setup TNS | -344.0 / -324.2 ps | 0 / 0 | 0 / 0 | 0 / 0 |
| chip hold WNS | -130.0 / -185.8 ps | -85.4 / -116.3 ps | -7.3 / +2.4 ps | -24.1 / -19.0 ps |
| clock transition, worst (violations) | 194.8 (11) / 192.9 ps (11) | 124.8 (7) / 123.3 ps (7) | 163.3 (9) / 167.5 ps (9) | 110.0 (5) / 113.2 ps (5) |
| clock cells, chip | 3,846 / 3,844 (611.5 um2) | same | 3,838 / 3,836 (608.0 um2) | same |

No cross-partition hold, clock capacitance or pulse-width violation in either. The rest of the layout:

| figure | 6930de4 | 58fb12a |
|---|---|---|
| hold buffers | 811 | 964 |
| placement repair buffers (`place*`, `wire*`) | 277 | 280 |
| stock tree delay buffers | 13 | 11 |
| routed wire | 126,097 um | 126,566 um |
| detailed routing violations, antenna violations | 0, not checked | 0, 0 |

The chip's worst slack is -74.3 ps, 6.8 % of the period, inside the range of 5 to 10 %, so the period stays at
1090 ps. The cross-partition setup miss grew from -50.0 to -54.4 ps, so the trunk's TNS must stay at -54.4 ps or
better. The trunk targets that follow are 234.5, 137.0, 109.0 and 72.1 ps of skew (70 %) and 1097.4, 603.4, 860.5
and 478.7 ps of insertion delay (105 %).

The repair on the global routes changed little. One round was enough (hold clean at both corners):

    1 fast func setup_wns -31.6 setup_tns -31.6 hold_wns 45.1 changed 1
    1 fast test setup_wns 749.8 setup_tns 0.0 hold_wns 45.1 changed 0
    1 slow func setup_wns -525.2 setup_tns -525.2 hold_wns 104.0 changed 0
    1 slow test setup_wns 370.5 setup_tns 0.0 hold_wns 103.8 changed 0

At func slow it changed nothing. Its worst path is the chip-port path above, which the session reads about 290 ps
worse than the judge. The antenna repair found no violation, and the kit has no diode cell (`GRT-0246`).

The skew at func rose by 34 to 62 ps. The worst pairs are still the merge launching into a coder's handshake
register (`ack_q`), and the coders' arrivals moved with the stock tree, which was built with the lighter clock
wire estimate and has two delay buffers fewer. We did not trace further which step moved them. The repair after
the tree then added 960 hold buffers at fast func, against 811 before.

## Run times

On six threads for the top stages, on a machine shared with other runs (detailed routing took 1812 s on eight
threads alone before):

| stage | time |
|---|---|
| ORFS synthesis to placement | 491 s |
| stock tree | 26 s |
| repair after the tree, one round | 45 s |
| global routing | 28 s |
| repair on the global routes, one round | 81 s |
| detailed routing and antenna repair | 2674 s |
| netlist and parasitics | 11 s |

## Open and unchecked

- Chip hold is negative at func slow, func fast and test fast (-19.0 to -185.8 ps) on paths to and from chip ports,
  which the top flow leaves to the judge for the reason given in the specification. No cross-partition path fails
  hold.
- The worst chip path of the judge was not traced in this run.
- Layout checks of this top (placement, routing, grid) are in the trunk's run record, which also names where DRC,
  LVS and IR drop were run.
