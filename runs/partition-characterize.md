# kcts::characterize on the routed partitions

`kcts::characterize` wrote the twelve latency tables of the full and reduced runs, each in its own `sta` process,
in 9 to 31 s. A run inside `openroad` (technology and cell LEF read first) gave the same sink and port windows and
pulse widths as `sta` for the reduced imgpipe at the fast corner.

`make part-characterize-check` gives it four bad inputs on the routed imgpipe and one good one. Each bad input must
stop it with its error code before it writes a table.

| case | expected | result at commit 1117fa7 |
|---|---|---|
| good inputs | table written | table written |
| SPEF missing | KCTS-1 | KCTS-1, SPEF '.../no_such.spef' is missing or unreadable |
| clock pin absent | KCTS-3 | KCTS-3, master 'imgpipe' has no clock entry input 'no_such_clk' |
| slow and fast Liberty together | KCTS-3 | KCTS-3, the Liberty files belong to more than one corner (lists both sets with their voltage and temperature) |
| three slews | KCTS-1 | KCTS-1, -slews needs at least five values |

To see the check fail, we ran it once against a copy of the command with the corner test switched off. It reported
`FAIL  mixed_corners: expected KCTS-3, got 'table'` and exited with status 1.

The memory views (one typical view, every cell a memory) are exempt from the corner test, because they stand for
both corners. The specification lists no error code for mixed corners in characterize, so KCTS-3 was used.
