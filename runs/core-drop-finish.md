# Core after its netlist drop: finished by the tool

The drop's start and baseline are in `runs/core-drop-start.md` (version 4 of the ECO). Everything here was run
in a clean clone of the release commit `1dcecfb`, with the core's start and finish copied from a clean clone of
`cf6db97` (same core sources, flow and tool; both stages "up to date" by their digests), on a machine shared with
the L2's tool run (load 12 to 15 on 15 cores).

`make core-drop-tool-finish` ran `bin/trefoil finish tests/cases/core/core-drop.trefoil.toml --replay
build/core/finish/changes.jsonl`, beside `make core-drop-compare`. `make core-drop-bars` then streamed and judged
the finished block, and stopped at `core-drop-tool-replay`, which failed (below). The correlation and the bars were
then run by hand with the same command lines as `tests/cases/tool.mk` (`tools/probes/timing/correlate.py` on the
start and the finished block, and `tools/bars.py --block core-drop ...`).

## Replay of the core's change list

The core's list, from the same release run, held 92,845 applied records (`changes.jsonl`, 93,076 lines). Each
stage's records were tried before that stage ran; those whose objects and expectations held were timed like any
candidate. From `build/core-drop/finish/report.json`:

| stage | applied | rejected |
| --- | --- | --- |
| antenna | 9 | 54 |
| vias | 74,958 | 17,732 |
| fill | 52 | 40 |
| all | 75,019 | 17,826 |

| reason for rejection | records |
| --- | --- |
| vias: the via is no longer where the record found it (`via moved`) | 5,642 |
| vias: depends on a rejected record | 4,645 |
| vias: the second cut would short another net (`illegal: metal short`) | 3,379 |
| vias: the net is gone (`net missing`, nets the patch removed or renamed) | 3,018 |
| vias: metal spacing / spacing to a pin / notch / coverage of the old via / adjacent cuts | 762 / 76 / 78 / 88 / 3 |
| vias: the net's wire changed | 41 |
| antenna: timing (the replayed edit cost the protected endpoint `u_way0.data` `A_ADDR[9]`) | 24 |
| antenna: net missing / wire changed / site taken / depends on a rejected record | 12 / 9 / 3 / 6 |
| fill: depends on a rejected record / fill rules (M1Fil.c, M5Fil.c, M4Fil.c and others) | 24 / 16 |

## The tool's own stages

| stage | seconds outside the router | router |
| --- | --- | --- |
| antenna | 1,259 | 2,192 s in 8 calls |
| vias | 745 | |
| fill | 541 | |
| closing | 590 | |
| one pass | 3,135 (52.2 minutes) | |

The stage took 5,981 s in all. The start fails setup on 51 endpoints, so 44 of the 45 antenna nets the tool
planned were ranked: each candidate was routed, timed and undone in turn (178 records undone, 103 probes, 152
records rejected by timing). None of the drop's own antenna records stayed; the nine antenna records applied are
the replayed ones. 42 of the 45 leftovers name the same protected endpoint, `u_core.u_icache.ways.u_way0.data.
u_sram/A_ADDR[9]` (+0.0102 ns at the start), found at -0.0056 ns (37 of them), -0.0127 or -0.0200 ns. The vias
stage applied 26,875 more cut swaps; 14,909 single vias are left with their blockers (neighbour 9,731, pin 4,466, rule
673, dont-touch 28, macro 11). Fill applied 117 records and left no density window out of limits. Closing's DRC
found 4,096 markers at the start and the same 4,096 at the end (0 new), and undid nothing.

## Judged

`make core-drop-tool-judge` (`build/core-drop/judge/finished`), beside the start and the baseline:

| figure | start | baseline | finished |
| --- | --- | --- | --- |
| setup WNS / TNS, slow, func and test | -1.520 / -23.86 ns, 51 | -1.711 / -25.23 ns, 54 | -1.483 / -22.88 ns, 50 |
| setup WNS typical / fast | +3.711 / +4.812 ns | +3.611 / +4.812 ns | +3.746 / +4.813 ns |
| hold WNS fast / typical / slow | +0.095 / +0.176 / +0.302 ns | +0.096 / +0.177 / +0.305 ns | +0.097 / +0.173 / +0.294 ns |
| antenna nets, OpenROAD / kit deck markers | 48 / 34 | 0 / 0 | 41 / 34 |
| density markers (all layers / metal) | 8 / 7 | 5 / 4 | 0 / 0 |
| double-cut share of signal vias | 0% | 0% | 87.23% |
| slew, capacitance, fanout violations | 6, 0, 6 | 6, 0, 6 | 7, 0, 6 |
| router markers / other KLayout DRC markers | 0 / 0 | 0 / 0 | 21 / 0 |
| diodes / area | 0 | 123 / 670 um2 | 3 / 16.3 um2 |
| placement / equivalence | pass / pass | pass / pass | pass / pass |

From the judge's log (`build/core-drop/judge/finished/signoff.log`):

    fail rules/Short/Metal3: 6 ... _05948_ and net5588 at 1815.840 384.720 um ...
    fail rules/Short/Metal4: 5 ... net5976 and net9043 at 1032.960 360.360 um ...
    fail rules/Short/Metal5: 10 ... _05212_ and u_core.lookup_address[28] at 1165.368 396.060 um ...
    fail shorts: 6 shorts: _05948_ to net5588 on Metal3 at 1824.000 384.720 um, net5588 to u_core.u_pipeline.wb_load_word[24] on Metal3 at 1836.960 378.000 um, net5976 to net9043 on Metal4 at 1032.960 360.360 um, net5870 to net9217 on Metal5 at 1574.400 304.080 um, _08742_ to net5535 on Metal5 ...

`net5588`, `u_core.lookup_address[28]` and `net5535` carry three of the replayed antenna records (diodes
`A000001`, `A000280`, `A000284`), whose recorded wires were written as the core had them; `net9043` is a net the
ECO rerouted. Replay checks a record's own net and site, not the wires it writes against other nets, and the
tool's closing runs the KLayout deck, which has no check between nets. The other two shorts were not traced to a
record.

`tools/judge/compare.py` on the start's and the finished block's endpoint tables: no endpoint that passed fails;
setup TNS at the slow corner 0.979 ns better, 2.08 ns of slack lost over the other endpoints (worst 0.100 ns).

## Bars

`tools/bars.py --block core-drop` (`build/core-drop/judge/bars.md`):

| bar | figure | met |
| --- | --- | --- |
| antenna violations, OpenROAD checker: 0 | 41 | no |
| antenna violations, kit deck: 0 | 34 | no |
| density markers on metal layers: 0 | 0 | yes |
| double-cut share of signal vias: at least 95% | 87.23% | no |
| endpoints passing at the start and failing after: 0 | 0 failing, 0 untimed | yes |
| setup TNS cost, slow, func and test: below the baseline's (1.374 ns) | -0.979 ns | yes |
| setup TNS cost, typical and fast: none (the baseline's is 0) | 0 | yes |
| slew violations: no more than the start's (6) | 7 | no |
| capacitance / fanout violations: no more than the start's (0 / 6) | 0 / 6 | yes |
| router and KLayout DRC markers: no more than the start's (0) | 21 | no |
| added diode area: at most 2% of the start's standard-cell area (4,723.9 um2) | 16.3 um2 | yes |
| placement legal / netlist equal to the start's, diodes aside | pass / pass | yes |
| one pass within 40 minutes, reroutes excluded | 52.2 min | no |
| replay on the same block: every record applies, identical result | 101,881 applied, 78 rejected | no |

At the release commit the bars script exited 1 with the seven missed bars not listed; each is now listed in the
README's known issues with its cause (`core-drop:` keys).

## Replay of the finished list

`bin/trefoil replay tests/cases/core/core-drop.trefoil.toml build/core-drop/finish/changes.jsonl` on the drop's
start: 101,881 applied and 78 rejected (32 `via moved`, 18 depending on those, 15 `illegal: metal short`, 8 fill
rule, 3 metal spacing, 1 adjacent cuts, 1 wire changed), so `tools/same_block.py` failed and `make
core-drop-bars` stopped there. The core's own list replays to an identical block; a list that began with
`--replay` does not, and the cause was not found.

## Correlation

`tools/probes/timing/correlate.py` (the tool's timing workers against the judge's sessions, endpoint by endpoint):
on the start and on the finished block, in func/slow, func/fast, test/slow and test/fast, 2,177 setup and 2,173
hold checks each, largest difference 0.000 ps, none unmatched ("SAME AS JUDGE"), 35 s and 47 s.
