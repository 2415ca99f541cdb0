# Antenna trials on the drop: held parasitics after an undo

In release 2.0 none of the drop's own antenna records stayed, 42 of its 45 leftovers named
`u_core.u_icache.ways.u_way0.data.u_sram/A_ADDR[9]` at -0.0056 ns, and the batch after a trial
with rejections found thousands of changed nets that no record names (7,146 on the drop, 10,839
in one batch on the L2). Both come from the same fault in the judge, and the drop shows a second
effect that the fault hid.

## Cause

A trial batch is timed, then the stage asks for net criticality (the slacks after), then it undoes
the batch and asks again. When the trial rejected a record, the first question brought the workers
to the database by a full extraction, with every record of the batch still applied, and that
resynchronization emptied the judge's set of records held by the workers. The undo then called
`forget` on records that the judge no longer counted as held, so nothing marked the workers as out
of step, and the second question read nothing. The workers kept the wires of the whole undone
batch. The next trial was compared with that state: its "before" tables were the undone batch's,
an endpoint the undone batch had broken was excused wherever the new batch did not make it worse,
and every net the undo had restored came back as a changed net that no record names.

The release logs show the sequence. On the L2, the batch with 106 of 132 records rejected is
followed by one extraction (the slacks after) and none after the undo:

    16:22:52 timing: 132 records, 106 rejected, 24 probes, 215.6 s
    16:23:11 extraction 14 (blind): 19.3 s
    16:29:48 extraction 15 (blind): 20.5 s
    16:30:00 WARNING timing: 10839 changed nets are named by no record (first _00000_)
    16:30:19 timing: 34 records, 0 rejected, 0 probes, 55.8 s

On the drop the same happens after the first and the third trial (138 and 3,150 such nets), and
never after a trial without rejections, where the undone records were still counted as held. Of
the drop's other 3,858 unnamed nets, 3,857 were counted while the core's list was replayed (647
for antenna, 1,694 for vias and 1,516 for fill records), and one in a batch of the fill stage.

## Proof on the drop's start

A script loaded the drop's start in the tool's judge (`Judge.start` on the settings of
`tests/cases/core/core-drop.trefoil.toml`), applied the nine replayed records that the release run
kept and undid its 24 rejected ones as that run did, then applied the release run's first two
trial batches (`A000293` to `A000337`, `A000338` to `A000381`) through their editors, called
`try_changes`, `criticality`, undid the batch, called `forget` and `criticality`, as
`Stage.run_batch` does. After each step a second judge was started on the same database (fresh
sessions, the tool's own extraction), its tables compared with the workers', and the workers'
held sections compared with a fresh extraction.

| after the first trial's undo | workers | fresh sessions |
| --- | --- | --- |
| `A_ADDR[9]` setup, func/slow, release code | -0.012635 ns | +0.009915 ns |
| setup TNS, func/slow, release code | -24.461 ns | -23.867 ns |
| endpoint slacks that differ, release code | 14,893 (largest 0.231 ns) | |
| held sections that differ from a fresh extraction, release code | 6,447 nets | |
| `A_ADDR[9]` setup, func/slow, fixed | +0.009915 ns | +0.009915 ns |
| endpoint slacks that differ / held sections that differ, fixed | 0 / 0 | |

The second batch then reproduced the release log exactly with the release code (138 changed nets
named by no record, 131 of them coupled, 44 records, 0 rejected), although fresh sessions put
`A_ADDR[9]` at -0.006567 ns with that batch applied. With the fix the same batch found no unnamed
net and rejected 44 of 44 records. Before each trial the fixed workers and fresh sessions agree
on every endpoint slack of every scene.

## What the endpoint's loss is

The release run's -0.0056 ns is the first violation of the chosen batch (`A000426` to `A000465`),
which was timed on workers in step with the database and rejected all 40 records. That reason is
the batch's, stamped on every record the isolation rejected. Those candidates were chosen because
their trial (the second batch above) had passed against the drifted state.

The loss itself is real. Fresh sessions give, for `A_ADDR[9]` in func/slow from +0.009915 ns:

| state | setup slack |
| --- | --- |
| first trial batch applied / its members without the router's other nets | -0.012651 / -0.012481 ns |
| second trial batch applied / its members without the router's other nets | -0.006567 / -0.005294 ns |
| the second batch's router record alone (`A000381`, 30 nets, the core clock's root tree among them) | +0.008756 ns |
| single members: reroute `net5775`, diode `net5835`, reroute `net5974`, diode `clk_func` | +0.010234, +0.011100, +0.009925, +0.010021 ns |
| single members: diode `net6614`, diode `clk_test` | +0.009861, +0.009856 ns |

Halving the second batch's members in fresh sessions ends at one record: the diode on `net6344`
(`A000358`) alone puts the endpoint at -0.009800 ns, a loss of 19.7 ps, because the net lies on
its data path, while the diode on `net6342` beside it (`A000357`) alone gains 6.6 ps. Most other
members alone leave the endpoint within 0.1 ps or improve it.

The endpoint's start slack (+0.0102 ns) is below the setup margin, so its limit is the start slack
itself and any loss is a violation. The router's record of other nets includes the core clock's
root nets in every call, and alone it costs the endpoint 1.2 ps.

## Fix

The judge now keeps, after each full extraction, every record applied in the database as held by
the workers, and it checks the records' status before each question: a held record that is no
longer applied puts the workers out of step, whether or not the caller forgot it. The other
changes make a trial's figures those of the state it claims to time:

- A trial of at most 500 reroutes, layer jumps and diodes, each on nets of its own, times every
  probe that hides some records on an extraction of the block with those records undone (they
  are applied again at once). Before, the sections came from the extraction of the whole batch,
  and a net beside several records, such as the nets of `A_ADDR[9]`'s path, carried every
  neighbour's change as soon as one of them was shown.
- In the other trials a net whose own wire a record moved follows that record alone. Before, a
  member was shown with the router's other nets whenever it lay beside one of them (34 of the
  second batch's 43 members do).
- A record rejected on its own probe carries that probe's worst violation as its reason, instead
  of the batch's first one.
- A trial's refused records are undone before the slacks after are read, so a kept member's cost
  no longer includes its refused neighbours.

The release run's second trial batch, timed again from the same state:

| method | kept | rejected on their own probe | rejected when the 24 probes were spent |
| --- | --- | --- | --- |
| release code, workers holding the undone first batch | 44 | 0 | 0 |
| workers in step, sections of the whole batch | 0 | 44 in all | |
| workers in step, exact probes | 20 | 4 | 20 |

With exact probes the four records rejected on their own probe are the diodes on `net6344` (the
endpoint's own path) and `clk_test`, and the reroute of `net5779`, each with the slack its own
probe found. The trial took 454 s against 348 s, for one extraction of 8 to 10 s for each probe
that hid records. After the trial and the undo the workers and fresh sessions agree on every
endpoint.

## Before and after on the drop

`bin/trefoil finish` ran on the drop's start with `--stages antenna` and no replay, with the
settings of `tests/cases/core/core-drop.trefoil.toml` and `run.threads = 6`, on the judge of
commit `f1eb1e9` (workers in step, moved nets following their movers, own-probe reasons, refused
records undone first, but sections of the whole batch), on a machine at a load of 20 to 27. The
release run had replayed the core's list first, which left nine antenna records applied and the
wires described below.

| figure | release 2.0 | this run |
| --- | --- | --- |
| trial batches, records / rejected | 45 / 45, 44 / 0, 42 / 41, 2 / 0 | 54 / 49, 53 / 48, 51 / 42, 3 / 3 |
| changed nets named by no record, in the stage | 3,288 | 0 |
| trials after which the workers still held the undone batch | 2 of 4 | 0 of 4 |
| first batch of chosen candidates, records / rejected | 40 / 40 | 9 / 1 |
| antenna records kept | 0 of the stage's own | 0 when stopped |

The run was stopped after 2 h 15 min, in its twelfth router call, so it wrote no report or
change list. The trials refused every candidate of every other net it planned. The eight nets
with a candidate that passed its trial (`net5588`, `net5707`, `net5708`, `net5754`, `net5827`,
`net7363`, `net7394`, `u_core.u_pipeline.lane_data[8]`) went into one batch, which refused one
of its nine records. From then on the stage requeued them in halves, which it does when only the
router's record of other nets fails (`nets the router moved cost timing`): batches 7 and 8 were
halved, and batch 11 (`net5707` alone) again refused one of its two records. One call was undone
for router markers. Every router call of the run moved the core clock's root nets
(`clknet_0_u_core.core_clock`, `clknet_1_1_2_u_core.core_clock_regs`, `clknet_2_0_0` and
`clknet_2_1_0_u_core.core_clock_regs`, `delaynet_0_core_clock` to `delaynet_5_core_clock`),
batch 11 among them with 15 nets moved for one net routed. The stage would have gone on halving
down to single nets and then refusing each of them in the same way, so the count of cleared nets
and the leftovers' blockers were not reached. This run predates the exact probes, which keep 20
of the 44 records of the release run's second trial where this method keeps none.

## Not done or not checked

- The probe budget of 24 updates still rejects the records that were not yet shown (20 of 44
  above). Via swap and fill batches are not probed exactly.
- The replay of the core's list on the drop undid its rejected antenna records in list order, so
  two nets kept the wires of a rejected diode (`net5870` at the digest `d15fdc0792760918` written
  by `A000286`, `net5976` at `be2ec4018c953e45` written by `A000265`), and the later records
  expect exactly those digests. These wires cost `A_ADDR[9]` 0.26 ps, which the antenna stage
  end blamed on the nine replayed records. They are also the two shorts of the finished drop
  that no record explained: `A000265`'s wire has a Metal4 point at (1032.960, 360.360) um, where
  `net5976` shorts `net9043`, and `A000286`'s wire a Metal5 segment through (1574.400, 304.080)
  um, where `net5870` shorts `net9217`. The replay is not changed here.
- The router moved the core clock's root nets in every call whose result was timed (10 on the
  core, 5 in the release run on the drop, 11 in the run above). A kept batch needs its router
  record kept too, so where an endpoint's limit is its start slack and the router record costs
  it, as on the drop, the stage cannot keep any router call. This is not changed here.
- The L2 was not run again.
- The script of the probes above is not part of the repository.
