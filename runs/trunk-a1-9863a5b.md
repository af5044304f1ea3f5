# a1 run at 9863a5b

`make full ARRANGEMENT=a1 TOP_THREADS=8` ran in one piece in a clean clone at commit 9863a5b in 3336 s, started
with `KCTS_ALLOW_UNEXPLAINED=1`. It rebuilt the partitions, the placed top and the baseline byte for byte as the
release run at f21413f (`runs/trunk-a1-f21413f.md`, `runs/baseline-a1-f21413f.md`). Against f21413f it adds the menu rule for pad
chains and export's clock tree path correction of its pairs. Figures and bars are in `runs/trunk-a1-9863a5b/`.

![a1 trunk placement at 9863a5b](trunk-a1-9863a5b-placement.png)

All 32 bars are met. The plan no longer chases setup misses that flat timing does not have (balanced TNS 0), so the
skew fell to a tenth to a fifth of the baseline's:

| bar | baseline | trunk |
|---|---|---|
| cross-partition skew | 329.0 / 194.3 / 158.8 / 105.5 ps | 31.8 / 20.5 / 31.8 / 20.9 ps |
| clock transition violations | 19 / 10 / 14 / 7 | 0 (worst 55.9 / 43.2 ps) |
| cross-partition setup TNS, hold violations | 0, 0 | 0, 0 |
| insertion delay | 1099.0 / 610.8 / 827.4 / 467.7 ps | 673.6 / 387.5 / 705.9 / 405.3 ps |
| clock-cell area | 611.5 / 608.5 um2 | 607.6 / 607.4 um2 |

Chip setup at func slow is -9.6 ps (baseline -83.5 ps) and chip hold +31.8 / +4.5 ps. The trunk has 62 cells
(10.1 um2) and 1,769.0 um of planned wire (1,758.9 um routed), and the top needed 22 hold buffers. Plan 46.3 s,
replay 92.4 s, tree stage 172 s, detailed routing 327 s.

Signoff on the trunk top: placement, frozen, routing and grid pass, antenna N/A, lvs 6 of 7 (wells, as before,
`signoff/wells.py` finds every well tied), static IR drop 24.5 % against 3.5 %, drc passes with stock-rule
markers only (692 s). On the windows that this run and the f21413f baseline both drew:

    markers: the trunk has more markers than the baseline in M4.S.5 +10, V5.M6.AUX.2 +90

## Open

- The latency report has 21 unexplained rows (coder entries arriving up to 8.7 ps early against the others at func
  slow, and 4 rows at each fast corner), against 1 at f21413f. With a balanced plan the coders' branches no longer
  hide their model error under `scheduled_offset`. Not traced.
- The no-new-marker, IR and lvs items are open as at f21413f. Plan against replay and chip accuracy was not
  measured on this run, and the user guide still quotes the f21413f run.
