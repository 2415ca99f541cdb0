# Replay of a replaying run's list

`trefoil replay` of the drop's finished change list (release 2.0, a run that began with
`finish --replay` of the core's list) on the drop's start rejected 78 of 101,959 records, so
the list did not give back the finished block. From `build/core-drop/replay/replay.json` of
the release run:

| reason | records |
| --- | --- |
| `via moved` | 32 |
| `depends on rejected ...` (records on those below) | 18 |
| `illegal: metal short` | 15 |
| `illegal: M2Fil.c`, `M3Fil.c`, `M4Fil.c` | 3, 2, 3 |
| `illegal: metal spacing` | 3 |
| `illegal: Via1 SPACING ADJACENTCUTS` | 1 |
| `wire changed: net6766` | 1 |

## Cause

All 32 `via moved` records are the drop's own via swaps on two nets, `net5870` (19) and
`net5976` (13). Both nets carry a chain of replayed antenna diodes from the core's list
(`A000260`, `A000286`, `A000292` on `net5870`, the later ones depending on the earlier,
and `A000265`, `A000288` on `net5976`), which applied on the drop and were then refused
by the timer as a batch (`replay: func/slow setup at u_core.u_icache.ways.u_way0.data.u_sram/A_ADDR[9]
is -0.0092 ns against 0`). `replay_stage` undid the refused records in list order. Each
wire editor's undo puts back the wire that the net had just before its own record, so
undoing `A000260` put back the start's wire and undoing `A000286` and `A000292` after it
put back the wire that `A000286` had left. The diodes went, but `net5870` kept the core's
wire after `A000286` and `net5976` the core's wire after `A000265`. No record of the list
holds those wires.

The records show it. The start's wire digests (`tools/probes/replay/wire_digests.py` on
`6_final.odb`) are `365c0a74881fb28e` for `net5870` and `cd0ac0193274e6d6` for `net5976`,
the `expect` of `A000260` and `A000265`. Every one of the 32 vias is on the recorded wire
after `A000286` (19 of 19) or after `A000265` (13 of 13), where the vias stage found and
doubled them, and none is on the start's wire, where the replay looked for them. The other
46 rejections lie in the same places: the 20 via records that failed a rule at x 1,562 to
1,583 um and y 250 to 440 um, inside the extent of `net5870`, the 18 records that depend on
them, and 8 fill records, each in a window that holds one of the two nets. They were
placed in the finish beside the core's wires and checked in the replay against the
start's.

`tools/probes/replay/left_wires.py` wrote a copy of the drop's list with one more antenna
record, `A000471`, a `reroute` that takes both nets from the start's wire to the wire that
the list-order undo left, placed after the antenna records. Replayed on the drop's start
with the release code (`bin/trefoil replay` with a copy of `core-drop.trefoil.toml` that
points at the release build, 4 threads):

    replay: 101960 applied, 0 rejected
    same_block: identical (6e5b74ed60116e01), 101960 records applied

so the two wires are all that the list lacked. The judge's two shorts on the finished drop
that were not traced to a record (`net5976` to `net9043` on Metal4 at 1,032.960 by 360.360
um, `net5870` to `net9217` on Metal5 at 1,574.400 by 304.080 um) lie on segments of those
two recorded core wires, drawn where the drop's ECO had rerouted other nets.

The order of the list was checked and is not a cause: a replayed record is added to the
list when it applies at the start of its stage, before the stage's own records, and every
record follows the records it depends on. Closing undid nothing on the drop. The ids
showed one collision that does no harm to replay: the drop's own first antenna record
took `A000293`, the id of a record that the core's list holds as undone.

## Fix

`replay_stage` (`trefoil/cli.py`) now rejects, with every record that the timer refused,
each replayed record of the stage that depends on one of them (`replay: depends on
rejected ID`), which the timer had accepted and is told to forget. It undoes them latest
first, and then checks that every net named in a rejected record's `expect` is back to the
wire that the chain's first record expected, unless a record that stays has changed it
since. A wire that is not put back stops the run with status 3. A `finish --replay` run
now numbers its own records above every id of the list it replays (`ChangeList.reserve`).
No stage or editor was changed.

`tools/probes/replay/refused_chain.py` runs the case on the tiny block: two layer jumps
on net `mid`, the second standing on the first, replayed by `replay_stage` against a
stand-in timer, and the run's own list then replayed on the same start with
`apply_listed`.

| case | release 2.0 (`1dcecfb`) | fixed |
| --- | --- | --- |
| both refused: `mid` after the stage | the first record's wire | the start's wire |
| both refused: the run's list replays to the same block | no | yes |
| first refused only: second record | applied, its wire gone | rejected (depends on rejected A000001) |
| first refused only: the list replays | A000002 rejected | nothing rejected, same block |
| an undo that leaves the first record's wire | not noticed | status 3: `replay: undoing A000001 and the records after it did not put back the wire of mid` |

## On the drop with the fix

The drop was finished again with the fixed tool, `bin/trefoil finish
build/probe/core-drop-noreroute.trefoil.toml --replay build/core/finish/changes.jsonl`, with
a copy of `core-drop.trefoil.toml` that points at the release build's start, uses 4
threads and sets `antenna.reroute = false`, so that the antenna stage makes no router
call. Those settings make a different run from the release's, but the list of any run
must replay on its own start. As in the release run, the timer refused 24 of the 33
antenna records replayed (`timing: 33 records, 24 rejected, 24 probes, 278.9 s`), the two
chains among them, and the put-back check passed for every net they named.

The finish ran to its end with status 0 (antenna 9 applied, all of them replayed, vias
101,817 applied, fill 117 applied, closing undid nothing). Its list held 101,943 applied
records. `bin/trefoil replay` of that list on the drop's start, with `--output` another
folder:

    replay: 101943 applied, 0 rejected
    same_block: identical (4ee03e5515624edd), 101943 records applied

| list replayed on the drop's start | applied | rejected | same block |
| --- | --- | --- | --- |
| release 2.0 drop finish | 101,881 | 78 | no |
| the same with the two left wires added (probe) | 101,960 | 0 | yes (6e5b74ed60116e01) |
| drop finished by the fixed tool, no antenna reroutes | 101,943 | 0 | yes (4ee03e5515624edd) |

## Not run

The drop was not finished again with its own settings (antenna reroutes on), so the fixed
tool's full list for the drop and its judged figures do not exist yet, and the release
list still misses the replay bar. The left-wires probe shows what
the release list lacked, not the list the fixed tool would write.
