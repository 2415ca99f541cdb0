# Release 1.0

The release commit is `bacd9f9` (version 1.0.0). Both runs below were made from fresh
clones of it with empty build folders on this machine, started together, so each ran
beside the other (load about 20 on 15 cores while both were in their flows).

## Full core

`make core-all` took 30.4 minutes and `make core-bars` 44.9 more, both with exit 0.
The start's judged figures are the same as the frozen start's of earlier runs in every
row of the judge's summary but the run times.

| stage | seconds |
| --- | --- |
| clock tree (`core-cts`) | 187 |
| start | 339 |
| judge of the start | 242 |
| baseline | 158 |
| judge of the baseline | 323 |
| reference | 295 |
| judge of the reference | 273 |
| the tool (`core-tool-finish`) | 2,138 |
| stream of the finished block | 65 |
| judge of the finished block | 328 |
| replay on the start | 161 |

The tool's stages, with the router's time apart:

| stage | seconds | router seconds | records applied | undone |
| --- | --- | --- | --- | --- |
| antenna | 248.4 | 980.9 | 63 | 230 |
| vias | 435.6 | 0 | 92,690 | 0 |
| fill | 197.9 | 0 | 92 | 0 |
| closing | 240.3 | 0 | 0 | 0 |

The antenna stage ranked 45 nets (a net within the screening margin, or beside one,
has its candidates timed and takes the cheapest), so most of its undone records are
trials. One pass took 18.7 minutes without the router.

| figure | start | stock baseline | stock reference | finished by the tool |
| --- | --- | --- | --- | --- |
| OpenROAD antenna checker, violating nets | 50 | 0 | 0 | 1 (`test_mode`, dont-touch) |
| kit antenna deck, markers | 34 | 0 | 0 | 12 (all on `test_mode`) |
| density markers, all layers | 8 | 5 | 5 | 0 |
| double-cut share of signal vias | 0% | 0% | 0% | 88.32% |
| setup WNS slow (func, test) | +0.1659 ns | +0.1092 ns | +0.1849 ns | +0.1774 ns |
| hold WNS fast (func, test) | +0.0955 ns | +0.0956 ns | +0.0965 ns | +0.0933 ns |
| endpoints newly failing | | 0 | 0 | 0 |
| setup TNS cost in every scene | | 0.000 ns | 0.000 ns | 0.000 ns |
| slew, capacitance, fanout violations | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| router / KLayout DRC markers, density aside | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| diodes | 0 | 133, 724.0 um2 | 42, 228.6 um2 | 39, 212.3 um2 (limit 4,382.8 um2) |
| placement, equivalence | pass, pass | pass, pass | pass, pass | pass, pass |
| replay on the start | | | | 92,845 applied, 0 rejected, identical (`92b6a0438a3285a7`) |

The tool's own table agrees: setup WNS at the slow corner went from +0.1659 to +0.1578
ns in the antenna stage and to +0.1774 ns in the via stage, where it stayed (+0.1643
with the fill counted as grounded metal, which sign-off does not see). Closing's tiled
deck found no new marker (30 tiles, 60 runs, 160 s). Three changed nets were named by
no record, against two in the runs before the release. Single vias left: 7,402
`neighbor`, 4,159 `pin`, 655 `rule`, 26 `dont_touch`, 12 `macro`; by cut layer Via1
84.30%, Via2 90.77%, Via3 94.97% and Via4 95.13% doubled. `tools/bars.py` found every
bar met or listed (`core:antenna_openroad`, `core:antenna_deck`, `core:double_cut`).

Against the runs before the release (`runs/core-finish.md`, 4572d8a), the setup WNS
at the slow corner is +0.1774 ns against +0.093 ns, now above the start's, with 39
diodes against 18 (still under 5% of the limit), and the antenna stage's router time
is 981 s against about 370 s, because ranked nets are routed once for each candidate.

## CI block (core-small)

`.ci/run` in a fresh clone with `env -i` and an empty HOME passed (exit 0) in 21.5
minutes. The flow built the start in 6.9 minutes (clock tree 135 s, routing 239 s); the
unit tests (542 passed), the faults (8 of 8 caught) and the start's judge (203 s) ran
beside the tool (752 s); the stream, the finished block's judge, the replay and the bars
took the last 2.6 minutes.

| stage | seconds | router seconds | records applied | undone |
| --- | --- | --- | --- | --- |
| antenna | 96.0 | 116.3 | 32 | 0 |
| vias | 282.4 | 0 | 63,166 | 19 |
| fill | 67.0 | 0 | 42 | 0 |
| closing | 141.3 | 0 | 0 | 0 |

Judged by signoff, the kit's antenna deck and the endpoint tables. CI builds no stock
baseline for this block.

| figure | start | finished |
| --- | --- | --- |
| OpenROAD antenna checker, violating nets | 28 | 0 |
| kit antenna deck, markers | 0 | 0 |
| metal density markers | 7 global minimums | 1 (M2.j, Metal2 34.14%) |
| double-cut share of signal vias | 0% | 87.07% |
| setup WNS slow (func, test) | +1.4985 ns | +1.5116 ns |
| hold WNS fast (func, test) | +0.0494 ns | +0.0482 ns |
| endpoints newly failing, setup TNS cost | | 0, 0.000 ns in every scene |
| slew, capacitance, fanout violations | 0, 0, 0 | 0, 0, 0 |
| router / KLayout DRC markers, density aside | 0 / 0 | 0 / 0 |
| diodes | 0 | 22, 119.8 um2 (limit 3,276.9 um2) |
| placement, equivalence | pass, pass | pass, pass |
| one pass, reroutes excluded | | 9.8 min |
| replay on the start | | 63,240 applied, 0 rejected, identical (`9369edc1a6975fc5`) |

Single vias left: 5,604 `neighbor`, 2,838 `pin`, 920 `rule`, 13 `dont_touch`, 3
`macro`. Metal2 is left at 34.14% because the filler it lacks would lie within the
keep-outs of nets with little slack (blocker `timing`). `tools/bars.py` found every bar
met or listed (`core-small:density_metal`, `core-small:double_cut`, and
`core-small:tns_cost`, which needs a baseline).

## CI after the release

`.ci/run` of commit ec9a8b5 (the release plus tests, documents, the L2 block's files and
the neighbour reroutes' settings checks) in a fresh clone with an empty HOME, on a machine
running nothing else, passed in 15.4 minutes: the flow 4 minutes (clock tree 61 s, routing
168 s), the tool 9.5 minutes (one pass 7.9 minutes), 567 unit tests and 8 of 8 faults beside
it, and the same finished block as at the release (replay of 63,240 records identical,
`9369edc1a6975fc5`).
