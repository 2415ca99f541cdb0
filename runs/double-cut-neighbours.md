# Double cuts that need a neighbouring wire moved

The via stage left 12,256 single vias on the full core at 88.3%, and 7,403 of them
with the blocker `neighbor`. Every earlier method moved only the via's own net. The
neighbour pass (`trefoil/stages/vias_neighbours.py`, described in the via stage's
reference under "Neighbour reroutes") removes the blocker instead. It plans a pair
for each blocked via with the nearby movable wires taken out of the shape index,
draws the planned pairs into their nets, reroutes the blocking nets around them in
one router call per batch, keeps the call as one `reroute` record, times it, and then
runs the ordinary search over the planned vias and over every single via on the
moved nets.

## What 95% needs on the core

The last full core run (`finish` of the clean-checkout rehearsal) counted 104,873
signal and clock vias and left 12,256 single. At 95% at most 5,243 may stay single,
so 7,013 more must be doubled. The leftovers that no reroute of another net can
clear (pin 4,152, rule 663, macro 12, dont-touch 26) are 4,853 vias, 4.63% of the
total, which leaves room for 390 others. The 7,403 `neighbor` vias split by what
their cheapest variant met:

| cut layer | another net's wire or via | a cell's own shape (obstruction or unconnected pin) |
| --- | --- | --- |
| Via1 | 22 | 3,305 |
| Via2 | 3,533 | 0 |
| Via3 | 270 | 0 |
| Via4 | 273 | 0 |
| all | 4,098 | 3,305 |

Doubling every one of the 4,098 net-blocked vias would leave 8,158 single, 92.2%.
The bar therefore also needs about 2,900 of the Via1 beside cell shapes or on
crowded pins, where no wire of another net is in the way. The plan counts a
Via1 whose cheapest variant meets a cell shape as blocked too, since another
placement can be blocked by a Metal2 wire alone.

## Runs

Every run used `build/h1/*.trefoil.toml` (copies of the test cases' settings with the
output in the build folder, six threads, four workers) on a shared machine whose load
stayed between 8 and 15 on 15 cores, so the times are upper bounds.

| run | block, stages | batch | result |
| --- | --- | --- | --- |
| 1 | core-small, vias | 400 nets | call 1 undone: moved nets that already failed the antenna check before the stage were taken as new failures |
| 2 | core-small, antenna and vias | 400 nets | calls 1 and 2 undone, each for one rerouted net in new antenna violation (`net8188`, `_00888_`), 7 to 8 min each; stopped |
| 3 | core-small, vias | 30 nets, 2 calls | finished, closing and replay below |
| 4 | core, antenna and vias | 800 nets | calls 1 and 2 (964 and 965 nets moved, 0 router markers, 2.5 min of detailed routing each) undone, each for one net in new antenna violation whose old wire could not go back alone; stopped |
| 5 | core, vias | 800 nets | calls 1 and 2 kept, then a crash: call 3 tried to draw a pair on a net that call 1 had moved unasked (`Rejected: via moved`) |
| 6 | core, vias | 800 nets, 3 calls | all three calls kept, 89.35% at the end of the stage; closing undid all three reroutes for seven new M2.b and M3.b markers |

The fixes between runs were: moved nets that fail the antenna check and were not
checked before the call are checked again with the call undone (after run 1); nets
that the antenna stage repaired are never moved, batches go to 250 and then 800 nets
(after run 2); a moved net in new antenna violation gets its old wire back together
with every moved net whose new wire comes within spacing of an old wire put back
(after run 4); vias on nets that an earlier call moved leave the plan (after run 5).

The antenna stage of run 4 took 30 minutes under the machine's load, so the last core
run starts the via stage from the routed block as it stands, without antenna repair.
Its before figures are those of the same run before the pass (the records made by
the main search, less the 25 that the antenna check undid in run 3).

## Core-small (run 3)

The pass found 10,002 single vias blocked by another owner's shape and planned a pair
whose only blockers are movable wires for 5,825 of them in 84.5 s. Two calls of 30
nets were made:

    vias: neighbour batch vias01, 25 vias, 29 nets: V108271 moved 225 nets, 23 vias doubled, 1516 of 1774 new vias doubled
    vias: neighbour batch vias02, 27 vias, 30 nets: V109811 moved 117 nets, 25 vias doubled, 774 of 877 new vias doubled

| cut layer | single before the pass | share | single after | share |
| --- | --- | --- | --- | --- |
| Via1 | 10,217 of 59,614 | 82.86% | 10,195 of 59,615 | 82.90% |
| Via2 | 5,319 of 51,368 | 89.65% | 5,291 of 51,426 | 89.71% |
| Via3 | 909 of 10,505 | 91.35% | 902 of 10,596 | 91.49% |
| Via4 | 434 of 3,637 | 88.07% | 436 of 3,664 | 88.10% |
| all | 16,879 of 125,124 | 86.51% | 16,824 of 125,301 | 86.57% |

| blocker | last full run (antenna first) | run 3 |
| --- | --- | --- |
| neighbor, another net | 6,009 | 5,932 |
| neighbor, a cell's own shape | 4,050 | 4,024 |
| pin | 5,211 | 5,202 |
| rule | 1,649 | 1,650 |
| macro, dont_touch | 16 | 16 |

The 48 planned vias cost 342 moved nets, whose 2,999 earlier doubles were replaced by
2,651 new single vias of which 2,290 were doubled again. The router moved about six
nets for each one asked for. The stage took 1,451 s, of which 425.5 s were router calls
(1,025.6 s without them). The stage end and closing found no suspect and no new
endpoint below its limit, and the closing DRC found no new marker (16 tiles, 1,024
markers at the start and at the end). Both reroutes passed the judge. Nothing was
undone in closing.

The change list (110,585 applied records, two of them `reroute` records of the stage)
was replayed on the same start: `replay: 110585 applied, 0 rejected`, and
`tools/same_block.py` gave `same_block: identical (bdf7161199861e7b)`.

## Core (run 6)

The pass found 7,408 blocked vias and planned a pair for 4,302 of them (80.5 s).

    vias: neighbour batch vias01, 845 vias, 800 nets: V092420 moved 527 nets, 308 vias doubled, 3177 of 3465 new vias doubled
    vias: neighbour batch vias02, 742 vias, 800 nets: V095906 moved 692 nets, 409 vias doubled, 4638 of 5106 new vias doubled
    vias: neighbour batch vias03, 705 vias, 800 nets: V100954 moved 707 nets, 415 vias doubled, 4543 of 5009 new vias doubled

Each call left one or more nets in new antenna violation, and each time the put-back
found a closed set of nets to give their old wires (994 nets over the three calls), so
no call was undone. The router reported no marker after any call. Every reroute passed
the judge, the antenna check of the stage undid nothing and the stage end found no
suspect.

| cut layer | single before the pass | share | single at the end of the stage | share |
| --- | --- | --- | --- | --- |
| Via1 | 7,585 of 48,224 | 84.27% | 7,351 of 48,232 | 84.76% |
| Via2 | 4,031 of 43,543 | 90.74% | 3,305 of 44,099 | 92.51% |
| Via3 | 346 of 6,921 | 95.00% | 340 of 7,465 | 95.45% |
| Via4 | 295 of 5,988 | 95.07% | 267 of 5,955 | 95.52% |
| all | 12,257 of 104,676 | 88.29% | 11,263 of 105,751 | 89.35% |

| blocker | last full run (antenna first) | end of the stage, run 6 |
| --- | --- | --- |
| neighbor, another net | 4,098 | 3,322 |
| neighbor, a cell's own shape | 3,305 | 3,115 |
| pin | 4,152 | 4,116 |
| rule | 663 | 674 |
| macro | 12 | 10 |
| dont_touch | 26 | 26 |

The 1,132 doubled planned vias cost 1,926 moved nets, whose 12,097 earlier doubles
were replaced by 13,580 new single vias, of which 12,358 were doubled again. The
routes added 1,075 vias. The stage took 1,659 s, of which 677.5 s were the three
router calls (981.5 s without them, 259.9 s of which were planning and the pass's
own bookkeeping).

Closing then ran the kit's deck in windows around the records and found seven new
markers (24 tiles, 8 markers at the start, 15 after the stage):

    closing DRC: 24 tiles, 48 runs, 8 markers at the start, 15 now, 7 new, 103.7 s
    closing pass 1: 13634 edits
    closing DRC: 24 tiles, 43 runs, 8 markers at the start, 8 now, 0 new, 113.1 s

The markers were Metal2 and Metal3 spacing (M2.b, M3.b). Closing mapped them to 84
via records (64 for M2.b, 20 for M3.b). Some of these were records on nets that a
reroute later redrew, on which every reroute depends, so the undo took all three
reroute records and the 13,550 records that depend on them. The finished block keeps
92,278 via records, 88.16% of the start's 104,676 vias, below the 88.29% that the
main search alone reached in the same run. Which shapes make the seven markers was
not found in the time. The router's own check reported none, and the screen passed
every pair against the moved wires, so the likely sources are the put-back (which
checks the widest narrow-wire spacing, not the deck's rule by run length) or the
router's wires themselves against the deck's spacing.

The change list of run 6 replayed on the same start with `replay: 92278 applied, 0
rejected` and `same_block: identical (fc03f226d57198e7)`. Its reroute records were
undone by then, so this replay applies none of them. Only run 3's replay applies
reroute records of the via stage.

## What limits the share

On the core the pass doubled 1,132 of the 2,292 planned vias that it sent to the
router and took the stage from 88.29% to 89.35%. Even were closing to keep all of it,
95% needs 5,789 fewer single vias than the 11,263 left, and only 3,322 of those are
blocked by another net's wire. The rest are Via1 beside a cell's own shapes (3,115) or
on crowded pins (4,116), where no wire of another net is in the way, and the
dont-touch, macro and rule cases (710). The best figure of the method is therefore
about 92% if every net-blocked via were cleared, and 89.35% as measured before
closing. Three more things limit it as built. Each router call of 800 nets moved about
1.2 nets for each one asked for and replaced their doubles with single vias, of which
the search doubles about 90% again. Before the put-back, all four calls of 400 or 800
nets were undone for a single new antenna violation each. And the seven new deck
markers in closing undo the reroutes as a whole, because a reroute depends on every
earlier record of its nets.

## Not run

The whole `finish` (fill) was not run with the pass on either block. The cause of
the seven closing markers of run 6 was not found. Core-small was
not run again with larger batches after the fixes, and the core was not run with the
antenna stage first after them. The signoff judge was not run on any of these blocks.
The second method of the task (a pin-blocked Via1 at another access point with the
Metal2 landing redrawn) was not built.

## In release 1.0

Since closing undid the whole gain on the core and the finished share came out below the
main search's, the pass is off by default (`vias.neighbour_reroute`, with
`vias.neighbour_nets_per_call` and `vias.neighbour_calls` for its batches), and neither
test block's settings turn it on.
