# Release 1.0

The release commit is `bacd9f9` (version 1.0.0). Both runs below were made from fresh
clones of it with empty build folders on this machine, started together, so each ran
beside the other (load about 20 on 15 cores while both were in their flows).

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
