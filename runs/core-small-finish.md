# core-small finished in a CI rehearsal

These runs are of the earlier CI configuration (one-way caches of 16 sets, tags and register file in
flip-flops, two SRAMs, 20,069 cells). The configuration was reduced later to 11,681 cells with four SRAMs
(`runs/core-small-reduced.md`).

`bash .ci/run` was run in a fresh clone of commit 2baedac with an empty build folder and
an empty HOME. The unit tests passed (411 passed, 8 known failures), the flow built the
start in 380 s and the tool finished it with exit status 0. The stream step then
stopped, because a command-line `ADDITIONAL_GDS` replaced the macros' layouts
(fixed in `tests/cases/tool/stream.sh`); the rest of the chain (`core-small-judge-start`,
`core-small-tool-judge`, `core-small-tool-replay`) was run by hand in the same clone
with the fixed stream script and the judged-start dependency added to the make rule.
The stages' code is that of commit 2baedac. The later via fix (no joints below minimum
width between a new via and another via of its net) and the later antenna changes
were not in this run.

| stage | seconds | router seconds | records applied | undone |
| --- | --- | --- | --- | --- |
| antenna | 114 | 372 | 18 | 0 |
| vias | 673 | 0 | 108,746 | 25 |
| fill | 120 | 0 | 28 | 0 |
| closing | 1,598 | 0 | 0 | 0 |

Closing's time is the kit deck on the whole block (fill covers more than half of it),
flat and on one core, for the start and the finished block at once.

Judged by signoff, the kit's antenna deck and the endpoint tables, against the judged
start:

| figure | start | finished |
| --- | --- | --- |
| OpenROAD antenna checker, violating nets | 15 | 1 (`req_ready`) |
| kit antenna deck markers | 38 | 0 |
| metal density markers | 7 global minimums | 3 (M2.j, M3.j, M4.j) |
| double-cut share of signal vias | 0% | 86.9% |
| setup WNS slow / hold WNS fast | +0.973 / +0.043 ns | +0.993 / +0.041 ns |
| endpoints newly failing, setup TNS cost | | 0, 0.000 ns in every scene |
| slew, capacitance, fanout violations | 0 | 0 |
| router DRC markers | 0 | 4 |
| KLayout DRC markers, density aside | 0 | 6 (M2.a) |
| diodes | 0 | 15, 81.6 um2 (limit 5,702.7 um2) |
| placement, equivalence | pass | pass |

The 4 router markers are the joints that the later via fix forbids. The 6 M2.a markers
were not seen by closing's own deck run (`finish/drc/pass1/now.lyrdb` holds no M2.a),
so the layout the tool writes for its windowed DRC does not reproduce these places as
the flow's stream does; the cause is not found yet. Of the single vias left, 9,999 are
blocked by a neighbour, 4,817 by the pin, 1,594 by a rule, 15 are dont-touch and 1 is
under a macro. Fill left Metal2 and Metal3 for want of space and Metal4 for timing.

## Second rehearsal, commit 4572d8a

`.ci/run` ran in a fresh clone of commit 4572d8a with `env -i`, an empty HOME and an
empty build folder, beside a full-core run on the same machine. It passed (exit 0) in
44.4 minutes: the flow built the start in 400 s, then the unit tests (491 passed),
the start's judge and the tool ran side by side, the finished block was streamed,
judged and replayed, every bar was met or listed, and all 5 faults were caught
(47 s). Since the first rehearsal, closing runs the kit's main deck in tiles
(`runs/closing-drc.md`), via and fill records name their coupled nets, and fill
keep-outs count hold slack on clock-path nets only (`runs/fill-keepouts.md`).

| stage | seconds | router seconds | records applied | undone |
| --- | --- | --- | --- | --- |
| antenna | 118 | 223 | 18 | 0 |
| vias | 814 | 0 | 108,237 | 25 |
| fill | 128 | 0 | 28 | 0 |
| closing | 186 (deck 72) | 0 | 0 | 0 |

| figure | first rehearsal | second rehearsal |
| --- | --- | --- |
| OpenROAD antenna / kit deck | 1 / 0 | 1 / 0 |
| metal density markers | 3 (M2.j, M3.j, M4.j) | 2 (M2.j, M3.j) |
| Metal2 / Metal3 / Metal4 density | 26.2 / 28.4 / 29.1% | 28.6 / 31.6 / 36.0% |
| double-cut share | 86.9% | 86.5% |
| router / KLayout DRC markers | 4 / 6 (M2.a) | 0 / 0 |
| hold WNS fast (start 0.0433 ns) | 0.041 ns | 0.041 ns |
| endpoints newly failing, setup TNS cost | 0, 0.000 ns | 0, 0.000 ns |
| changed nets named by no record | not counted | 0 |
| one pass, reroutes excluded | 41.7 min | 20.8 min |
| replay | 108,792 identical | 108,283 identical |

    | router and KLayout DRC markers (density aside): no more than the start's (0) | 0 | yes |
    | one pass within 40 minutes, reroutes excluded | 20.8 min | yes |
    | density markers on metal layers: 0 | 2 | no, listed |

The via stage now refuses the joints behind the router's markers, which also removes
the places of the six M2.a markers, and 509 fewer swaps are made (108,237 against
108,746). Closing's tiled deck found no new marker in 72 s. The replay of 108,283
records took about 10 minutes of the CI run, beside the judge of the finished block. Left: the antenna on `req_ready` (its
only candidate, a diode, did not clear it), Metal2 and Metal3 global density
(`no_space`), and 16,935 single vias (10,059 `neighbor`, 5,211 `pin`, 1,649 `rule`,
15 `dont_touch`, 1 `macro`).

## Third rehearsal, commit ab4e53b

The same `.ci/run` on commit ab4e53b, whose via editors replay one record at a time
without the batch machinery, passed in 43.7 minutes with the machine otherwise idle.
The finished block is the one of the second rehearsal (digest `c7d1d9366dd81e0f`), and
every bar came out the same. The replay took 3.4 minutes (about 10 before). The via
stage took 968 s against 814 s; its batches were timed in about the same time, and the
extra time lies between them, in the stage's own application. This was not looked
into further.

    | one pass within 40 minutes, reroutes excluded | 24.2 min | yes |
    | replay on the same block: every record applies, identical result | 108283 applied, 0 rejected | yes |

The placement of the core-small start built in this rehearsal was in
`runs/core-small-placement.png` (since replaced by the reduced block's), the flow's own `final_placement.webp.png` reduced with
`convert IMAGE -resize 1000x -colors 32 -strip PNG8:runs/core-small-placement.png`.

## Fourth rehearsal, commit 8ddb6fb

`.ci/run` passed in 33.5 minutes on an otherwise idle machine, with the same finished
block (`c7d1d9366dd81e0f`) and the same bars. The stages took 107 s (antenna, 221 s of
router calls apart), 657 s (vias), 88 s (fill) and 161 s (closing); one pass 16.9
minutes. The via stage's 968 s in the third rehearsal was therefore not a lasting cost
of the faster replay.
