# Replayed records that short other nets: the net check and closing's router check

On the release's drop run, `finish --replay` wrote the wires that the core's antenna records carried, and three of
them (diodes `A000001`, `A000280` and `A000284`) shorted nets that the drop's ECO had rerouted: 6 shorts and 21
router markers on the finished block, where the start had none (`runs/core-drop-finish.md`). Replay checked a
record's own net and site only, and closing's deck has no rule between nets.

Two checks were added. Every wire that a replayed record writes, and the pins of its diode, are held against the
other nets in the shape index before the record is kept (`illegal: metal short`, `illegal: metal spacing`). Closing
runs the router's own check (`drt::check_drc`) over the applied records' area against the start's markers, and undoes
the records that a new marker names. Both are described in the reference manual (Replay, "Shapes against other
nets", and Closing). All runs below were made on a machine shared with other jobs (load 25 to 33 on 15 cores), with
4 router threads and copies of the settings pointing at the release's data (`/var/cache/r2/rel2-build`, read only).

## Closing's router check on the release's finished drop

`tools/probes/geometry/router_closing.py` runs closing's check (`closing.router_markers`) with the drop's start as the
start, the release's finished block (`core-drop/finish/core-drop.odb`) as the block now, and the finished list's
101,959 applied records. The records span the whole block, so both checks covered all of it.

| figure | value |
| --- | --- |
| router markers at the start / on the finished block / new | 0 / 23 / 23 |
| new markers mapped to an applied record | 16 |
| new markers with no applied record (left with their rule) | 7 |
| time, both checks side by side with 4 threads each | 376 s (227 s in an earlier run at lower load) |

| new markers | nets | record at fault |
| --- | --- | --- |
| 7 Short/Metal3 | `net5588` with `_05948_` (4) and `u_core.u_pipeline.wb_load_word[24]` (3) | `A000001` |
| 6 Short/Metal5 | `u_core.lookup_address[28]` with `_05212_` | `A000280` |
| 3 Short/Metal5 | `net5535` with `_08742_` | `A000284` |
| 5 Short/Metal4 | `net5976` with `net9043` | none applied |
| 2 Short/Metal5 | `net5870` with `net9217` | none applied |

The check fails the block as signoff's routing check did (it lists 21 places for the same nets and layers), and
in a finish closing would undo the three diodes. `net5976` and `net5870` are the nets of
the core's `A000265` and `A000260`, which the drop's run applied and then undid as refused by the timer. Their
later records on the same nets (`A000288`, and `A000286` then `A000292`) each expect the wire that the one before
wrote and were refused in the same timing call. The refused records are undone in the order of the verdicts, so
each net's wire goes back to the state before the last of them, a wire that a refused record wrote.
That is read from the code and the records' digests (the finished wires differ again, by the via stage's second
cuts), not traced on the run. With the net check, `A000265` and `A000260` are rejected when applied, so the chain
does not start.

The first version of the mapping dropped the escapes from the router's net names and missed `A000280`
(`u_core.lookup_address\[28\]`); fixed before the figures above.

## The core's list replayed with the net check

`bin/trefoil replay` of `core/finish/changes.jsonl` (92,845 applied records) through
`tools/probes/geometry/netcheck_replay.py`, which prints the check's totals and plans the list before it applies
(`base.plan_listed`). Without the plan, the records of one router call are held against each other's old wires:
on the core's own start 11 antenna records were rejected (`A000241` on `clk_test`'s old wire, which `A000242`
replaces next, and 10 more of the same kind), and 527 records in all with their dependants. With the plan a
meeting with a wire that a later record replaces exactly as it stands is waived, and that record's new wire is
checked in turn.

| run | applied / rejected | rejected by the net check | records screened / shapes | net check | replay |
| --- | --- | --- | --- | --- | --- |
| core start, before (802ad9b) | 92,845 / 0 | | | | 571 s |
| core start, planned | 92,845 / 0 | 0 (33 meetings waived) | 102 / 3,765 | 1.3 s | 536 s |
| core start, unplanned | 92,318 / 527 | 11 | 95 / 3,372 | 1.1 s | 568 s |
| drop start, before (802ad9b) | 75,406 / 17,439 | | | | 536 s |
| drop start, planned | 75,031 / 17,814 | 19 (9 meetings waived) | 47 / 1,536 | 1.0 s | 415 s |
| drop start, unplanned | 75,031 / 17,814 | 19 | 47 / 1,536 | 1.4 s | 471 s |

On the core start the planned replay gives the block of the replay before the change (digest `92b6a0438a3285a7` in
both). The shape index is built at the first antenna record (24 s to 39 s), where the via records built it before, so
the check adds its own second or so. Replay times move by a minute either way with the machine's load. The
unplanned core run was made with an earlier version that also held spacing to supply straps and non-default rules
(`A000009`, 0.28 um from `VDD` on Metal1 where the table gives 0.36 um); both were taken out because the router's
check passes them.

On the drop's start 19 antenna records are rejected with `illegal: metal short`, all shorts with nets that the
ECO rerouted or added (`eco_net_293`, `net9043`, ...) and the three at fault among them:

    net check: A000001 rejected, metal short to net u_core.u_pipeline.wb_load_word\[24\] on Metal3 at [1836860, 377900, 1864900, 378100] (0 against 210 dbu)
    net check: A000280 rejected, metal short to net _05212_ on Metal5 at [1159580, 395960, 1171200, 396160] (0 against 210 dbu)
    net check: A000284 rejected, metal short to net _08742_ on Metal5 at [1616540, 363200, 1690180, 363400] (0 against 210 dbu)

The other 16 (`A000008`, `A000241`, `A000257`, `A000258`, `A000260`, `A000265`, `A000267` to `A000270`,
`A000273` to `A000276`, `A000281`, `A000282`) were refused by the timer in the release's drop run, so they never
stayed there, but a plain replay applied them. Against the replay before the change, 375 more records are
rejected:

| records newly rejected | antenna | vias | fill |
| --- | --- | --- | --- |
| `illegal: metal short` | 19 | 81 | |
| `illegal: metal spacing` / `metal notch` | | 15 / 1 | |
| depends on a rejected record | 3 | 255 | |
| `illegal: keep-out of net clk_func` | | | 1 |

The via records were rejected by the via stage's own screen against the block as it now stands, without the
rejected antenna records' wires; which shapes they meet was not traced.

The two replayed blocks were then put through closing's router check with the probe of the first section (start:
the drop's start; records: each replay's `changes.jsonl`):

| replayed block | router markers, start 0 | records the markers map to | markers with no record | check |
| --- | --- | --- | --- | --- |
| before the change | 174: Short on Metal2, 3, 4, 5 (17, 84, 27, 44), 1 Metal Spacing on Metal3, 1 Cut Short on Via4 | 21: the 19 above, `A000288`, `A000292` | 20 | 150 s |
| with the net check | 0 | | | 166 s |

## A planted short

`tools/probes/geometry/netcheck_planted.py` adds a Metal2 jog to net `mid` of the routable unit block, once across
net `out`'s Metal2 and once 0.1 um from it. Replay rejects the first with `illegal: metal short` and the second
with `illegal: metal spacing`, and leaves the block as it was. With the short written as a stage writes it,
closing's router check finds one new `Short/Metal2` marker between `mid` and `out` over a box of 32.6 by 17.3 um
and undoes the record.

## A finish of the CI block

`bin/trefoil finish` on core-small (the CI build's start, 4 threads, commit `61b3b0f`) ended with status 0 in
2,489 s. Closing's router check found no marker at the start and none at the end over the whole block, in 118.7 s
of closing's 630 s; the deck's pass took 371.5 s. From `report.txt`:

    Closing router check
    pass  box          start markers  markers  new  seconds
    1     whole block  0              0        0    118.7

The unit tests (597) pass; `tools/faults/plant.py --only F009` catches the new fault row.

## Not done

The replay loop (`apply_listed`) is not changed here, so `bin/trefoil replay` and `finish --replay` run unplanned
until it calls `base.plan_listed` on its list; the planned figures above come from the probe. No `finish
--replay` was run on the drop with the checks, and signoff was not run on a replayed block.
