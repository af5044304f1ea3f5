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

`make test` runs two lanes side by side, each with its output grouped and its steps timed. The software lane
builds the planner, then runs lint and simulation, the planner, unit and judge tests, the Tcl tests and the
planted faults whose checks need no chip (`faults/run.sh -no-chip`). The chip lane builds the reduced chip, prints
its bars, runs the mode constraint check and the faults that read the chip (`faults/run.sh -chip`). It does not
wait for the planner build, because it first runs `kcts-plan` at the trunk stage. In CI the masters get two
threads each and strmerge four, and the judge runs four processes at a time.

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

## Views side by side

After the rehearsal, the reduced masters' two corners of views and latency tables were made to run side by side
(40abcc7). On a copy of the rehearsal's strmerge, whose layout `harden.sh` found up to date, the views phase took
about 28 s instead of 51 s, and every view, abstract and latency table came out byte for byte the same as in the
rehearsal. With a directory in the place of the fast latency table, `harden.sh` failed as it should, after the
slow corner had finished. Full-size masters still run one corner after the other.

## Not checked

The reduced chip is no longer routed in detail or extracted, so CI shows nothing of the detailed router, of
extraction or of routing violations on r1 or the reduced masters; only the full-size runs cover them. The r1
figures come from parasitics estimated on global routes for both flows. The bars on r1 are a report: the run
above met 28 of 32, and the four misses are clock transitions (17 in the trunk, 17 to 24 in the baseline), all
inside the partitions. A missed bar does not fail CI, while a judge error, a missing figure or an unparsed line
does.

## Liberty copies for the reduced masters

At commit 324adee CI passed in 26.6 minutes, and strmerge was still the long pole. Its ORFS flow took 801 s
against 528 s for imgpipe. Most of its steps do little work, yet each took 18 to 30 s, because every OpenROAD
step reads both corners of three Vts. We timed that load alone in `openroad` on strmerge's 32 Liberty files:

| files read | load time, two runs |
|---|---|
| kit files as ORFS lists them (gzipped) | 25.6 and 25.7 s |
| uncompressed copies | 22.9 and 22.9 s |
| copies without the dont-use cells | 13.7 and 11.8 s |

Parsing is the cost, not decompression. The cells that `DONT_USE_CELLS` excludes (the `xp` and `x1p` sizes, `SDF`
and `ICG`) are 243 of strmerge's cells and about 40 % of the text. So for the reduced size only, `harden.sh` now
writes copies without them to `build/part/reduced/MASTER/liberty` with `flow/partition/reduced_liberty.tcl` and
passes them as `SLOW_LIB_FILES` and `FAST_LIB_FILES` on the ORFS command line. The views and latency tables read the
same copies, and the `.liberty` lists beside the tables name them. The script and the variables it replaces go into
the layout digest at the reduced size only. The script stops on a file it cannot split cleanly, and it failed as
it should on a truncated copy, on a cell with an extra brace, on a file without cells, on a pattern that drops
every cell and on a missing file. `harden.sh` stops when it fails.

Synthesis keeps the kit's full files. Our first version gave yosys the copies too. imgpipe came out the same, but
strmerge's netlist changed (the same cell counts by type, mapped differently by ABC). With copies for the OpenROAD
steps only, a reduced strmerge built from this checkout on three threads matched the 324adee run byte for byte in
`1_2_yosys.v`, `3_place.odb`, `4_cts.odb`, `6_final.v`, `6_final.def`, `6_final.spef`, the LEF and both timing
views. Its latency tables differ only in the Liberty digest. In the rehearsal below, all three masters' `6_final.v`
and `6_final.spef` were again the same as at 324adee.

The full-size layout digest, computed with the inputs block of `harden.sh` before and after the change, is
unchanged for every master and equal to the stamps of the full-size build:

| master | full-size digest |
|---|---|
| imgpipe | `71c07d914b69...` |
| entcoder | `09c56b9703b0...` |
| strmerge | `fc45e5b36d94...` |

## Rehearsal at 0bf03f9

A clean clone at 0bf03f9 ran `.ci/run` as CI does. It also gave strmerge eight threads and the other masters three,
to speed up pin access. The machine ran other flows at a load average of 10 to 20 on 15 cores. Step times of the
reduced strmerge, from the ORFS logs:

| strmerge step | 324adee, four threads | 0bf03f9, eight threads |
|---|---|---|
| synthesis (full Liberty sets) | 21.1 s | 24.1 s |
| netlist into OpenROAD | 22.1 s | 16.2 s |
| floorplan, four steps | 94.8 s | 68.5 s |
| I/O placement | 28.2 s | 17.3 s |
| global placement, two steps | 77.8 s | 178.2 s |
| resizing and detailed placement | 63.5 s | 46.0 s |
| clock tree | 59.4 s | 39.3 s |
| global routing (pin access) | 175.4 s (126 s) | 149.5 s (115 s) |
| skipped detailed route, fill cells, density fill, final report | 102.6 s | 62.6 s |
| whole ORFS flow | 801 s | 815 s |
| views and latency tables | 76 s | 51 s |
| partitions done, from the start of the run | 928 s | 892 s |

The ten steps that mostly load took 165 s instead of 248 s on the busier machine, though macro placement barely
changed. Eight threads undid the gain in global placement, which spent 177 s of CPU instead of 52 to 65 s on three
or four, while pin access gained only 11 s. So strmerge is back on four threads and the other masters on two
(bce6d07). The masters' first synthesis step ended 27 s into the run, before the software lane had finished
building the planner (50 s).

The rehearsal failed for two reasons that this change does not touch:

    plant: 0 lines of .../build/faults/F2/planner/src/fit.cpp equal the table's original line
    ci: faults without the chip took 143 s, exit status 1
    Error: trunk_replay.tcl, 25 unexplained rows in the latency report (set KCTS_ALLOW_UNEXPLAINED=1 to go on)
    ci: reduced chip took 1456 s, exit status 2
    rc 2 elapsed 1457 s

Fault F2's line was rewritten in `planner/src/fit.cpp` by the planner speed-up (163bf67), and the trunk stage has
stopped on unexplained latency report rows since 736e2ce. The top's baseline also took 141 s instead of 66 s, with
its new repair on global routes.

## Not checked

The settings as committed (bce6d07 and 40abcc7) were not rehearsed as a whole. Because the trunk
stage stopped, the rehearsal did not reach the trunk's repair and routing, the judge of the trunk, the bars, the
mode constraint check or F4, so the time of a passing CI run after this change is not known. Adding the missing
stages to the 1457 s, at the times of their baseline counterparts in the rehearsal (about 150 s with the judge)
and the last checks (22 s), gives about 27 minutes. Global placement of strmerge on four threads would take back
about 100 s, which still leaves CI over the twenty-minute aim. The entcoder master was compared with 324adee only
in the rehearsal, by its netlist and SPEF.

Two ideas were left out. Skipping pin access before global routing would save about two minutes per master,
but ORFS has no setting for it, and it would move the global routes' pins, so the reduced layouts would change.
Fewer Vts for the reduced strmerge would change the design that CI checks, whose logic is given all three to meet
the core period.

## Rehearsal at ca75538

With F2's line brought up to date and the r1 trunk stage printing its unexplained rows instead of stopping (the
stop is covered by the Tcl test `reasons_trunk_stop`), a rehearsal of `.ci/run` from a clean clone at ca75538
passed in 25.7 minutes, beside the partitions of the a1 release run (load average 14 to 15 on 15 cores):

    ci: tcl tests took 890 s, exit status 0
    ci: reduced chip took 1514 s, exit status 0
    ci: faults on the chip took 9 s, exit status 0
    real	25m40.682s

The reduced chip is the long pole. In it the r1 top's placement took 340 s, and the trunk's tree stage 159 s
(export, a plan of about 40 s, replay with extraction), against a plan alone of 175 to 209 s before.

A second rehearsal at c1bb75d, whose code differs from ca75538 only in a report tool that CI does not run, passed in
22.8 minutes on a quieter machine (reduced chip 1349 s, Tcl tests 727 s).

## Rehearsal at 517bca9

A rehearsal of `.ci/run` from a clean clone at 517bca9, with an empty HOME, passed in 971 s beside the partitions
and baseline of the a1 release run. Replay now raises the trunk's extracted capacitance to the wire figures, and
the planner sizes entry repeaters for the slew window, so the r1 report has no unexplained row (2 before), and its
plan took 11.4 s.

    ci: unit tests took 94 s, exit status 0
    ci: tcl tests took 403 s, exit status 0
    ci: reduced chip took 958 s, exit status 0
    compare: 32 of 32 bars met, wrote .../build/judge/r1/bars.json
    exit 0 elapsed 971 s

## Rehearsal at d828bb7

With the planner counting 0.03 fF a pin, a rehearsal from a clean clone at d828bb7, with an empty HOME, passed in
782 s beside the partitions of the a1 release run. The r1 report has 2 unexplained rows at func slow, which the
reduced chip's trunk stage prints before going on, and the plan took 28.9 s.

    ci: unit tests took 54 s, exit status 0
    ci: tcl tests took 277 s, exit status 0
    ci: reduced chip took 770 s, exit status 0
    compare: 32 of 32 bars met, wrote .../build/judge/r1/bars.json
    exit 0 elapsed 782 s
