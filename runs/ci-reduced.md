# CI on the reduced chip

`make test` had never finished. The reduced partitions took 16 to 28 minutes each (`runs/partition-reduced.md`),
most of it in detailed routing, and the detailed router on the r1 top had not finished its first pass after 20
minutes (`runs/top-a1-bringup.md`). Together with the tests and the planted faults, one CI run would have taken
well over an hour.

## Global depth for the reduced chip

The reduced masters and the r1 top now stop after global routing. For the masters, `harden.sh` runs ORFS with
`SKIP_DETAILED_ROUTE=1` when `PART_DEPTH=global`, and `flow/partition/global_spef.tcl` writes `6_final.spef` from
`estimate_parasitics -global_routing` in place of extraction. `make part-reduced` uses this depth unless
`PART_REDUCED_DEPTH=detailed` is given, and `harden.sh` refuses it for a full-size master. The views, abstracts and
latency tables are written from that SPEF as before. For the top, `TOP_DEPTH=global` makes
`flow/top/route.tcl` stop after pin access, global routing and fill, and `flow/top/final.tcl` write the netlist and
one estimated SPEF copied to both corners. `make reduced-chip` passes it for r1 in both flows, so the baseline and the
trunk differ only in the tree step. `kcts::replay` still routes the trunk nets globally and in detail, but the
flow's global routing covers them again, and the judged SPEF of both flows carries the estimated parasitics of
every clock net. In the run below, each of the 27 trunk nets of the r1 plan has its own entry in the trunk's
SPEF.
The full-size flows run the same scripts as before, and a1's stage digests are unchanged.

The estimate reads a little slower than extraction on the reduced masters:

| master, slow corner | setup WNS detailed / global | insertion mean detailed / global |
|---|---|---|
| imgpipe | +122.3 / +112.8 ps | 136.9 / 148.4 ps |
| entcoder | +192.6 / +184.7 ps | 100.1 / 107.8 ps |
| strmerge | +54.5 / +20.5 ps | 171.3 / 184.8 ps |

Hold stays at 29 to 34 ps (slow) and 9 to 16 ps (fast) in both.

## Two lanes

`make test` builds the planner, then runs two lanes side by side, each with its output grouped and its steps
timed. The software lane runs lint and simulation, the planner, unit and judge tests, the Tcl tests and the
planted faults whose checks need no chip (`faults/run.sh -no-chip`). The chip lane builds the reduced chip, prints
its bars, runs the mode constraint check and the faults that read the chip (`faults/run.sh -chip`). In CI the
masters get two threads each and strmerge four, and the judge runs four processes at a time.

## Times

A clean clone at commit dc0b8e5, run as CI runs it (`env -i PATH="$PATH" TERM=dumb bash .ci/run`), passed in
1230 s:

    ci: faults without the chip took 159 s, exit status 0
    compare: 28 of 32 bars met, wrote .../build/judge/r1/bars.json
    ci: reduced chip took 1184 s, exit status 0
    ci: sdc check took 10 s, exit status 0
    faults: F4 caught
    rc 0 elapsed 1230 s

| part | before | after |
|---|---|---|
| planner build | 41 s | 41 s |
| software lane: lint and simulation, unit and judge tests, Tcl tests, F1 to F3 | run one after another | 388 s (35, 77, 117 and 159 s), beside the chip lane |
| imgpipe, whole ORFS flow | 16.0 min | 6.7 min |
| entcoder, whole ORFS flow | 17.3 min | 6.4 min |
| strmerge, whole ORFS flow | 28.2 min | 9.6 min |
| views and tables, both corners | 40 to 85 s | 25 to 61 s |
| r1 top to placement (unchanged stage) | 250 s | 190 s |
| r1 baseline tree, repair, routing and SPEF | routing not finished | 64 s |
| r1 trunk export, plan and replay | not reached | 199 s (15, 75 and 84 s) |
| r1 trunk repair, routing and SPEF | not reached | 42 s |
| judge, eight runs at four at a time | not reached | 45 s |
| mode constraint check, then F4 | not reached | 10 and 6 s |
| `make test` | never finished | 20.5 min |

The reduced partitions are the long pole, and strmerge is the longest of them. Its global routing step takes 105 s
(pin access 79 s on four threads), and each of its twenty ORFS steps spends 15 to 20 s loading both corners of
three Vts. The times depend on the load of the machine, which ran other flows at the same time.

## Not checked

The reduced chip is no longer routed in detail or extracted, so CI shows nothing of the detailed router, of
extraction or of routing violations on r1 or the reduced masters; only the full-size runs cover them. The r1
figures come from parasitics estimated on global routes for both flows. The bars on r1 are a report: the run
above met 28 of 32, and the four misses are clock transitions (17 in the trunk, 17 to 24 in the baseline), all
inside the partitions. A missed bar does not fail CI, while a judge error, a missing figure or an unparsed line
does.
