# Trunk on a2, earlier masters

This trunk is superseded by `runs/trunk-a2.md`, planned at 1480 ps on masters whose port handshakes clear
asynchronously. The trunk was planned, replayed, routed and judged in a working checkout against the frozen a2 baselines of
`runs/baseline-a2-b67ce66.md`, with the planner of 3d73a35 and replay with the `route_resistance` walk cause of the commit
that adds this record. Settings came from the baselines by `flow/top/settings.tcl`: skew targets of 179.1 / 92.4 /
83.3 / 58.7 ps (70 % of the lower baseline skew), insertion caps of 1011.9 / 547.4 / 803.3 / 456.7 ps, tolerance
3 ps, entry slew window 20 to 45 ps. No setting or planner constant was chosen for a2. The figures files are in
`runs/trunk-a2-0f24f58/`.

![a2 trunk placement](trunk-a2-0f24f58-placement.png)

## Result

28 of 32 bars are met. The clock transition bar is missed in every mode and corner by one net.

| bar (func slow / func fast / test slow / test fast) | baseline | trunk | limit | status |
|---|---|---|---|---|
| cross-partition skew | 255.8 / 131.9 / 119.0 / 83.8 ps (lower of the two) | 50.9 / 45.5 / 52.0 / 45.5 ps | 179.1 / 92.4 / 83.3 / 58.7 ps | met (20 to 54 %) |
| clock transition violations | 17 / 10 / 15 / 8 | 1 / 1 / 1 / 1 | 0 | missed: `kcts_43_repeater0/A` 74.4 ps (slow), 67.6 ps (fast) |
| clock capacitance, pulse width | 0 | 0 | 0 | met |
| cross-partition hold violations | 0 | 0 (worst +104.9 / +46.3 / +101.6 / +45.4 ps) | 0 | met |
| cross-partition setup TNS | 0 | 0 | 0 | met |
| insertion delay | 963.7 / 521.3 / 765.0 / 435.0 ps | 690.4 / 404.4 / 722.3 / 420.6 ps | 105 % | met |
| clock-cell area | 675.0 / 675.0 / 671.7 / 671.7 um2 | 670.4 / 670.4 / 670.2 / 670.2 um2 | 103 % | met |

Chip setup at func slow is +33.0 ps (baseline -110.0 ps) and chip hold +34.8 / +5.2 ps (slow / fast).

The plan (`kcts-plan`, 79.7 s on eight threads; export 14.3 s, replay 121.1 s):

    mode     corner   floor  target   skew  insertion    cap  TNS balanced  TNS planned
    func     slow      24.7   179.1   27.5      667.0 1011.9           0.0          0.0
    func     fast      13.4    92.4   27.9      381.6  547.4           0.0          0.0
    test     slow      24.7    83.3   27.6      700.8  803.3           0.0          0.0
    test     fast      13.4    58.7   27.9      398.4  456.7           0.0          0.0

    cells 60, flagged 11, run time 79.7 s

60 cells (9.2 um2), 64 nets, 1,796 um of wire, and 6 select repeaters for the moved bypass mux and divider.

## Latency report

16 of 160 rows are unexplained, so the trunk stage ran with `KCTS_ALLOW_UNEXPLAINED=1`. The target of no
unexplained row is missed. Out of tolerance by reason: `unexplained` 16, `route_resistance` 8, `mode_conflict` 6,
`slew_window` 6, `scheduled_offset` 4, `slew_floor` 2.

The first replay had 24 unexplained rows at three pins. Pin arrivals of `sta` on replay's parasitics against the
planner's model at func slow showed two causes:

- `g_pipe3.u_pipe3/clk`, 3.5 to 4.3 ps late. Its path's 103 um net `kcts_43_net0` extracted 2,244.6 ohm against
  1,919.2 ohm that the wire figures and via stacks give for its route (+17 %), with the length as planned. Its M4 run
  along y = 98.604 um drops to M3 and M2 for 0.25 um at x = 250.9, 256.3 and 261.7 um, where the power grid's via
  stacks repeat every 5.4 um, which adds 12 vias. The walk of the latency report now names a net that extracts more
  than 200 ohm and 10 % above its wire resistance (`route_resistance`), and these 8 rows take it.
- `link_core_sync[0]` and `[1]`, 3.4 to 5.3 ps early, behind a chain of four HB4xp67 pads (`kcts_34_pad0` to
  `pad3`, 272 ps together). On the model's own parasitics `sta` matches the model within 0.03 ps a pad, so the
  driver model is right. The pad nets' capacitance is not: the model counts 0.03 fF a pin for the shapes at each
  pin, while these nets extracted close to their routed wire (a2 -0.001 fF a pin on average, a1 +0.0145). `sta` is
  0.3 to 1.4 ps a pad faster, 3.5 ps over the chain. These 16 rows stay unexplained.

A planner with 0.01 fF a pin (the two chips' mean) was tried once, plan and replay only. It planned 55 cells, put
the a1 and a2 pads within about 0.2 ps a pad of `sta`, and left 45 unexplained rows on a2 (`g_pipe2` 6 to 7.6 ps
early, two coders about 3.2 ps early), so it was not kept.

## Accuracy

`make top-accuracy ARRANGEMENT=a2` fails. Replay against the plan is within 5 ps at 32 to 40 of 40 rows of each
mode and corner (-4.9 to +6.0 ps), and the chip against the plan within 10 ps at 17 to 32 of 40 (-6.4 to +21.7 ps):

    mode corner  rows   replay-plan ps  <=5     chip-plan ps  <=10   chip-replay ps entries  <=5  <=10
    func fast      40    -1.8     +5.2   38    -0.9    +21.7    17     0.0    +16.9      20   18     9
    func slow      40    -4.9     +4.9   40    -4.4    +20.9    18     0.0    +16.5      20   20     8
    test fast      40    -0.7     +5.9   32    -1.5    +20.8    22    -1.1    +15.3      20   12    10
    test slow      40    -3.1     +6.0   32    -6.4    +18.9    32    -3.7    +13.3      20   12    12

Most entries arrive 10 to 21 ps later on the chip than in replay, together, so skew stays far inside its bar. The
top's detailed routing re-routes the trunk nets inside replay's guides, and on a2 they pick up more of the dips
under the grid's via stacks: `kcts_43_net0` extracts 3,093 ohm and 11.9 fF on the chip (6.1 fF of it coupling),
against 2,245 ohm and 10.3 fF in replay. That net is also the one clock transition violation: 48.5 ps planned,
53.8 ps in replay and 74.4 ps on the chip at `kcts_43_repeater0/A`.

## Entry slews

Func mode, from the change list, the latency report and the chip's timing (`make top-accuracy`). The window is
held at the slow corner.

| entry | slow rise plan / replay / chip | slow fall plan / replay / chip | fast rise plan / replay / chip |
|---|---|---|---|
| `g_coder0.u_coder0/clk` | 29.2 / 29.4 / 32.3 | 24.2 / 24.5 / 27.1 | 16.2 / 16.7 / 19.0 |
| `g_coder1.u_coder1/clk` | 22.7 / 23.6 / 25.1 | 21.9 / 22.8 / 24.3 | 17.8 / 18.8 / 20.4 |
| `g_coder2.u_coder2/clk` | 25.5 / 26.1 / 28.4 | 24.7 / 25.2 / 27.6 | 20.5 / 21.2 / 23.7 |
| `g_merge.u_merge/clk` | 30.9 / 30.3 / 29.9 | 25.2 / 24.8 / 24.5 | 16.0 / 15.7 / 15.6 |
| `g_pipe0.u_pipe0/clk` | 23.2 / 23.1 / 22.9 | 19.8 / 19.7 / 19.5 | 10.9 / 10.9 / 10.8 |
| `g_pipe1.u_pipe1/clk` | 29.7 / 29.9 / 50.4 | 28.5 / 28.7 / 48.8 | 24.8 / 25.3 / 45.4 |
| `g_pipe2.u_pipe2/clk` | 21.9 / 21.8 / 19.1 | 21.4 / 21.4 / 19.0 | 14.5 / 14.6 / 12.7 |
| `g_pipe3.u_pipe3/clk` | 29.6 / 29.6 / 38.8 | 28.4 / 28.4 / 37.6 | 24.7 / 24.9 / 34.1 |
| `g_pipe4.u_pipe4/clk` | 35.8 / 35.4 / 44.7 | 35.4 / 35.0 / 44.2 | 29.4 / 29.4 / 39.0 |
| `g_pipe5.u_pipe5/clk` | 17.1 / 17.0 / 16.8 | 17.6 / 17.6 / 17.5 | 8.3 / 8.3 / 8.2 |

On the chip the window is missed at `g_pipe1` (50.4 ps, behind `kcts_43_net0`'s branch), `g_pipe2` (19.1 ps) and
`g_pipe5` (16.8 ps, planned below the window and flagged `slew_floor`).

## Layout checks

signoff 1.6d, each check with its own `--out` in a folder of their own:

| check | baseline top | trunk top |
|---|---|---|
| placement, routing, grid | PASS (23 s, 242 s, 247 s) | PASS (26 s, 133 s, 205 s) |
| frozen | not run | PASS |
| GDS line-end step | 102 edits, 1 pair left (M4.S.5 2 edges) | 108 edits, 1 pair left (M4.S.5 2 edges) |
| drc | PASS, 3 of 3 items (2490 s) | PASS, 3 of 3 items (2038 s) |
| lvs | not run | 6 of 7 items; wells open |
| static IR drop | not run | 38.5 % of 0.70 V against the top's 3.5 % |

`make signoff-rules` counts the rules over the whole die:

    rule                      baseline     trunk  new places
    M4.S.5                         472       472           0
    M5.S.5                           0         0           0
    V5.M6.AUX.2                      0         0           0

so the trunk adds no marker. The sampled comparison of the two drc runs (`signoff/markers.py --windows`) did not
run: it stops on the trunk's run, which drew two of its 234 windows on the same square
(`has 234 windows on 233 squares`). The lvs wells item is the tool row seen on a1 (`signoff/wells.py`: 0 of
474,311 n-wells without a tap). The IR drop reads 269.5 mV at `g_pipe2.u_pipe2`, against 24.5 % on a1, because
the top's M6 grid is fed from the die's edge and a2 is wider; the baseline top was not analysed.

## Testbench on a2

`make rtl-sim` passes on a2 with every coder fed on both inputs and each domain reset with symbols in flight:

    coder 0 input 1 (pipeline 3, lane 4): 4948 words checked, in flight at 4 core-domain and 5 coder-domain resets
    coder 1 input 1 (pipeline 4, lane 5): 4947 words checked, in flight at 4 core-domain and 5 coder-domain resets
    coder 2 input 1 (pipeline 5, lane 6): 4968 words checked, in flight at 4 core-domain and 5 coder-domain resets

## Run times

On eight threads beside the drop's flows: trunk stage 296 s (export, plan, replay), repair 31 s, global routing
17 s, repair on the global routes 57 s, detailed routing 729 s.

## Open and unchecked

- The clock transition bar, the accuracy targets and the unexplained rows are missed, for the causes above. No fix
  was landed for the dips under the grid's via stacks, which the planner and replay do not see.
- The sampled drc comparison, and IR drop on the baseline top, were not run.
