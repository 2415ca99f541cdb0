# L2 slice: the tool's first run

The tool's first run on the L2 slice, unchanged from the release that was built on the core, with the L2's
sources and settings frozen in `runs/l2-start.md` (commit `336fb87`). The result is recorded as it is.

## Runs

The L2 was built, judged and finished in a clean clone of commit `cf6db97` (`make l2-all`, then `make
l2-tool-finish`, started beside the reference once the start was judged). Its build folder was then copied into a
clean clone of the release commit `1dcecfb`, where `make l2-bars` judged the finished block, replayed its change
list and compared the tool's timing with the judge's. The L2's sources, flow, settings and the tool are the same
at both commits (the commits between them change the core's netlist drop and documents only), and every stage
that `make l2-bars` needed reported "up to date" by its input digest. The machine (15 cores) was shared with the
core's and the drop's runs throughout, at a load of 12 to 15.

The start, baseline and reference reproduced the figures frozen in `runs/l2-start.md` exactly (setup at the slow
corner -0.2172 / -0.1169 / -0.0489 ns with 3 / 2 / 2 failing endpoints, 315 / 0 / 0 antenna nets, 473 and 223
diodes, the baseline's setup TNS gain of 0.250 ns at the slow corner).

| stage | seconds | threads |
| --- | --- | --- |
| synthesis to clock tree (`l2-cts`) | 464 | 5 |
| start (`l2-start`) | 2,007 | 5 |
| judge of the start | 992 | 5 |
| baseline (`l2-baseline`) | 878 | 5 |
| judge of the baseline | 1,401 | 5 |
| reference (`l2-reference`) | 2,790 | 5 |
| judge of the reference | 1,353 | 5 |

## The tool's run

`make l2-tool-finish` ran from 14:06 to 19:48 UTC (20,466 s) and ended with exit status 0. The antenna stage alone
ran until 18:26. From the tool's own report (`build/l2/finish/report.json`), not yet the judge's:

| stage | seconds outside the router | router |
| --- | --- | --- |
| antenna | 2,564 | 13,058 s in 22 calls |
| vias | 2,875 | |
| fill | 872 | |
| closing | 927 | |
| one pass | 7,238 (120.6 minutes) | |

| figure | value |
| --- | --- |
| antenna records applied | 290 diodes (1,579 um2, 0.38% of the start's 415,521 um2), 37 layer jumps, 14 reroutes |
| antenna nets planned as ranked / records undone / leftovers | 262 / 936 / 13 (11 blocked by timing, 1 by a rule, 1 dont-touch) |
| signal vias double cut, by the tool's count | 158,434 of 188,712 (83.96%) |
| single vias left, by blocker | neighbour 21,628, pin 6,792, rule 1,836, dont-touch 16, macro 6 |
| fill records | 167 applied; no density window out of limits at the end (7 metal windows at the start) |
| closing DRC | 10,752 markers at the start and at the end, 0 new |
| setup TNS at the slow corner, by the tool's workers | -0.2832 ns against the start's -0.4816 ns (0.198 ns gained) |
| timing: calls / extractions / records / rejected / probes | 33 / 50 / 159,894 / 242 / 48 |
| changed nets that no record names (largest batch) | 10,839 |

The tool's own gain of 0.198 ns at the slow corner is less than the stock baseline's 0.250 ns, and the judge
found the bar missed too (0.240 ns, below); the one-pass time (120.6 minutes against 40) and the double-cut share
are missed by the tool's own count as well. `make l2-bars` (judge, replay, correlation, bars) ran from 19:48 to
20:31 UTC in the clone of `1dcecfb`.

The first 12 router calls (`build/l2/finish/antenna/route/batch*.log`):

| call | nets | seconds | violations after the 2nd pass | 3rd pass |
| --- | --- | --- | --- | --- |
| 1 | 80 | 261 | 50 | guides tiles, 39 s |
| 2 | 76 | 344 | 46 | guides tiles, 33 s |
| 3 | 200 | 2,357 | 94 | guides tiles, 35 min 27 s |
| 4 | 60 | 2,893 | 89 | guides tiles, 44 min 16 s |
| 5 | 200 | 292 | 101 | optimization, 20 s |
| 6 | 16 | 281 | 64 | guides tiles, 59 s |
| 7 | 131 | 330 | 142 | (4th pass guides tiles, 3 s) |
| 8 | 33 | 304 | 54 | guides tiles, 24 s |
| 9 | 200 | 287 | 101 | (4th pass guides tiles, under 1 s) |
| 10 | 60 | 1,121 | 85 | guides tiles, 13 min 30 s |
| 11 | 65 | 384 | 43 | guides tiles, 2 min 26 s |
| 12 | 127 | 288 | 73 | optimization |

The slow "guides tiles" passes ran on one thread (CPU time equal to elapsed time, against 7 to 8 minutes of CPU in
under a minute for the first passes on 12 threads). What makes the router take that pass, and why some take 44
minutes on 89 violations where others take seconds, was not found (the review table's row U2).

## Judged

`make l2-bars` in the clean clone of `1dcecfb` (the L2's build copied in; every stage "up to date") streamed the
finished block and judged it (`build/l2/judge/finished`, the judge's own run took about 24 minutes). The bars
below were computed by hand with `tools/bars.py --block l2` on the start's, the baseline's and the finished
block's judgements and the tool's report, then again with the replay once `make l2-bars` had replayed the list
and compared the timing (it ended at 20:31 UTC and exited 1, since the clone's known-issues list does not yet
name the L2's missed bars; with the current list `tools/bars.py` exits 0).

| figure | start | baseline | finished |
| --- | --- | --- | --- |
| setup WNS / TNS, slow, func and test | -0.2172 / -0.4816 ns, 3 | -0.1169 / -0.2316 ns, 2 | -0.1220 / -0.2418 ns, 2 |
| setup WNS typical / fast | +4.616 / +4.761 ns | +4.615 / +4.760 ns | +4.679 / +4.798 ns |
| hold WNS fast / slow | +0.103 / +0.366 ns | +0.106 / +0.369 ns | +0.102 / +0.365 ns |
| antenna nets, OpenROAD / kit deck markers | 315 / 1,868 | 0 / 60 | 13 / 112 |
| density markers (all layers) | 8 | 5 | 0 |
| double-cut share of signal vias | 0% | 0% | 83.96% |
| slew, capacitance, fanout violations | 4, 0, 0 | 5, 0, 0 | 4, 0, 0 |
| router markers / other KLayout DRC markers | 0 / 0 | 0 / 0 | 0 / 0 |
| diodes / area | 0 | 473 / 2,575 um2 | 290 / 1,579 um2 |

No endpoint that passed at the start fails (`compare.txt`).

| bar | figure | met |
| --- | --- | --- |
| antenna violations, OpenROAD checker / kit deck: 0 | 13 / 112 | no |
| density markers on metal layers: 0 | 0 | yes |
| double-cut share of signal vias: at least 95% | 83.96% | no |
| endpoints passing at the start and failing after: 0 | 0 | yes |
| setup TNS cost, slow, func and test: below the baseline's (-0.250 ns) | -0.2398 / -0.2397 ns | no |
| setup TNS cost, typical and fast: none | 0 | yes |
| slew / capacitance / fanout: no more than the start's (4 / 0 / 0) | 4 / 0 / 0 | yes |
| router and KLayout DRC markers: no more than the start's (0) | 0 | yes |
| added diode area: at most 2% (8,310.4 um2) | 1,578.5 um2 | yes |
| placement legal / netlist equal | pass / pass | yes |
| one pass within 40 minutes, reroutes excluded | 120.6 min | no |
| replay on the same block: every record applies, identical result | 158,942 applied, 0 rejected, identical (`459a7ef140a869c2`) | yes |

The TNS bar is missed by 10 ps: the baseline's gain came from seven diodes that delay a capture clock (review row
U1). Each missed bar is in the README's known issues with an `l2:` key.

## Correlation

`tools/probes/timing/correlate.py` on the start and on the finished block: in func/slow, func/fast, test/slow and
test/fast, 3,813 (start) and 3,814 (finished) setup and 3,809 hold checks each, largest difference 0.000 ps, none
unmatched ("SAME AS JUDGE"), 128 s and 116 s.
