# Partition period: from 400 ps to 1000 ps

The first partition runs used the 400 ps core period that the top-level SDC carries (800 ps for the coder). None of
the three masters came near it. After placement and the tree, the merge's queue pointer paths were 934 ps short and
the coder's code-table address paths 407 ps short of an 800 ps clock. The deepest paths of the RTL at commit
e181615 take 880 to 1330 ps at the slow corner, so the period was moved to 1000 ps for every master (2000 ps for
the coder's own clock, whose port budgets stay shares of the core period).

We then tried three synthesis settings at 1000 ps, each through placement on two threads, and timed the placed
database at the slow corner with the partition SDC (5 % derates, ideal clock, placement parasitics).

| run | synthesis | imgpipe | entcoder | strmerge |
|---|---|---|---|---|
| A | stock ORFS (kit adder cells, ABC speed script) | -314.7 ps | +109.6 ps | -341.7 ps |
| B | ABC_AREA = 1, empty ADDER_MAP_FILE | +78.4 ps | +142.2 ps | -362.6 ps |
| C | as B, logic Vts RVT and LVT (clock cells RVT) | +132.7 ps | | -132.1 ps |

Worst setup slack after placement. The coder runs LVT in every run, as its clock cells must be.

The worst paths were the window filter's row sums in imgpipe (960 ps in run B), the coder's accumulator
(1822 ps of its 2000 ps clock) and, in the merge, the CRC update and the read pointers (1333 ps in run B, 1086 ps in
run C). A merge path in a run with setting A shows why: 30 cells, among them a chain of seven half adders from
the kit's adder map.

We kept setting B for every master, and gave the merge's logic LVT and SLVT beside its RVT registers and clock
buffers, because run C still missed by 132 ps. The coder would close near 925 ps and imgpipe near 900 ps, so the
merge sets the chip's limit. At 1000 ps the merge closed setup after the tree (worst slack +0.025 ps after the
post-tree repair), which the full-size record confirms after routing.

The top-level SDCs still say 400 ps and must move to 1000 ps to match. A faster chip needs pipelining in
strmerge (CRC and pointer update) and in entcoder (accumulator), which is an RTL change.

Not checked here: hold, routing and the fast corner, which the full-size runs cover.
