# Entry slews and chip arrivals on a1: trials

At 1228b4a the routed a1 chip read `g_coder2.u_coder2/clk` at 48.0 ps of slew at slow, against the entry slew
window's top of 45 ps, and its arrivals 11.8 to 16.5 ps later than planned, while replay had 27.9 ps and was within
4 ps of the plan. Its last net, `kcts_8_net1`, runs 79 um on M4 two tracks from the top-level `code_data` bus, and
extracts at 11.9 fF in the chip against 8.1 fF in replay, which routes the trunk alone. The chip and replay routes
of the net are the same. All four coder entries sit on the bus side of their partitions, and the chip read 9 to 20
ps more slew than replay at each of them, while the pipelines and the merge partition stayed within 3 ps.

We tried five changes. Each one that was routed ran the trunk flow from a copy of the checkout with the change, on
the working build's placed a1 top and partitions, in its own top and judge folders (`TOP_DIR`, `JUDGE_DIR`),
against the frozen baseline's figures.

| trial | what changed | result |
|---|---|---|
| wire capacitance raised by half for slew-limited lengths | planner only | 64 cells against 60, one of them splitting `g_coder1`'s 113 um edge, and the 80 um stages to the other coders kept, since the planner's own slew of such a stage stays under the limit even so; not routed |
| entry stages of 50 um at most | planner only | 67 cells against 60, planned entry slews rose to 43 to 45 ps as the planner weakened the launches to keep balance, insertion +40 ps, 12 flags; not routed |
| trunk rule of four times the spacing on every layer | export | chip: coder slews 28.5 to 45.5 ps, arrivals within 10 ps of the plan at 70 of 72 entry rows, but replay within 5 ps at only 48 of 72, and the detailed router left 4 spacing violations on M5 at `g_coder0` and `g_coder2`, between the entry's wire and the `code_data` pins beside it |
| four times the spacing on M4 only | replay | chip: every entry within 45 ps (coders 28.3 to 44.5 ps), no router violation, chip arrivals within 10 ps at 67 of 72 rows, but replay within 5 ps at only 35 of 72: the detailed routes changed (`kcts_42_net2` went from 1,514 to 1,764 ohm) and the planner's wire figures no longer matched them |
| entries planned to 85 % of the window's top | planner only | the plan put `g_coder1` 14.9 ps early (`corner_conflict`), since its 113 um edge could not be padded within 38 ps of slew; not routed |

The driver-model fix of 67381c7 is not one of these trials, but it changed the plan and so the chip. Its trial
run, with the same procedure, gave the same figures as the release run at e6a7cf0 (`runs/trunk-a1-e6a7cf0.md`), which
met every accuracy target: all 72 entry rows within 5 ps of replay and within 10 ps of the chip, and 32 of 32 bars
(skew 40.9 / 28.2 / 40.9 / 28.2 ps). `g_coder2` now reads 44.3 ps on the chip with 28.1 ps
planned, but `g_coder1`, planned at 43.4 ps behind a 113 um wire, reads 51.0 ps:

    entry            planned  replay  chip (func slow, rise, ps)
    g_coder0           23.1    23.8   32.3
    g_coder1           43.4    44.7   51.0
    g_coder2           28.1    28.1   44.3
    g_coder3           24.2    25.2   34.3
    g_merge            44.7    43.4   42.5
    g_pipe0            42.7    43.5   44.1

So the window is still missed on the chip at one coder entry, by the coupling to the top's bus that replay does not
see. The M4-only spacing came closest: it held every entry on the chip. It needs a rule that widens M4 alone in the
change list's format, and trunk wire figures fitted on routes made under it, which were not built.

One more trial, plan only, on the release run's problem file with the new driver model: the window's top lowered
to 85 % (38 ps), as the planned limit of every net is. The plan now splits `g_coder1`'s 113 um edge with a
repeater (planned 24.0 ps) and has 58 cells and 10 flags, with a predicted skew of 41.1 / 19.1 / 41.1 / 18.8 ps.
But two short entries change their launch: `g_merge` (10.6 um from its launch) goes from 44.7 / 33.8 ps (rise /
fall) to 22.5 / 19.2 ps and `g_pipe3` to 23.1 / 19.6 ps, both flagged `slew_floor` on the falling edge, since no
launch of the library puts both edges of a 10 um stage within 20 to 38 ps. With the window's bottom also raised to
23 ps the two stay where they are and the plan gains conflicts at four coders (17 flags). The chip reads the
pipelines up to 3 ps below replay (`g_pipe1` 19.3 against 22.4 ps), so such a plan would move the miss from the
window's top to its bottom. It was not routed. A margin that grows with the last net's wire, where coupling acts,
would leave the short stages alone; it was not built.
