# Full core: the tool from a clean checkout

`make core-bars` ran in a fresh clone of commit 74b181b with an empty build folder
(`/var/cache/clean-core-tool`, 15:21 to 16:23, 62 minutes of wall time). It built the
core start through the stock flow, ran `trefoil finish` on it with
`tests/cases/core/core.trefoil.toml` (four timing workers, twelve threads), streamed
the finished block through the flow's last stages with the front-end overlay, judged
start, finished block and stock baseline with signoff, the kit's antenna deck and the
endpoint table, replayed the change list on the start, and checked the acceptance bars.

The start came out with the stage digest of the frozen start (`548ae648...`), and its
judged figures equal those of `runs/core-start.md` line for line (run times aside).

## Stages

| stage | minutes | reroutes (min) | records applied | undone | rejected |
| --- | --- | --- | --- | --- | --- |
| antenna | 2.8 | 5.1 (3 router calls) | 59 (18 diodes, 38 layer jumps, 3 reroutes) | 0 | 0 |
| vias | 8.5 | | 92,617 | 0 | 0 |
| fill | 3.8 | | 92 | 0 | 0 |
| closing | 4.9 | | 0 edits in its one pass | | |

The whole `finish` took 25.7 minutes, 20.0 without reroutes. Closing timed the block
(22 s), ran the kit's main deck on the whole chip in tiles, found no new marker, and
ended after one pass. Before the deck was tiled, this pass had not ended in an hour
(the first run of this record, commit 2baedac; `runs/closing-drc.md`).

## Judged

| figure | start | finished | stock baseline |
| --- | --- | --- | --- |
| OpenROAD antenna checker, violating nets | 50 | 1 | 0 |
| kit antenna deck, markers | 34 | 12 | 0 |
| density markers (metal, Activ) | 8 | 0 | 5 |
| double-cut share of signal vias | 0% | 88.3% | 0% |
| setup WNS func/slow | +0.1659 ns | +0.0932 ns | +0.109 ns |
| hold WNS func/fast | +0.0955 ns | +0.0928 ns | +0.096 ns |
| endpoints failing, any scene | 0 | 0 | 0 |
| router and KLayout DRC markers, density aside | 0 | 0 | 0 |
| diodes | 0 | 18, 98.0 um2 | 133, 724.0 um2 |
| placement, netlist equivalence | pass | pass | pass |

The one violating net left is `test_mode`, which is dont-touch; its 12 deck markers
(Ant.b on Metal5, TopMetal1 and TopMetal2, at `u_core.u_clock_mux/S`) are those of the
one net. The report gives it with the blocker `dont_touch`, as it does its single vias.
Every metal layer ends at or above 26% (TopMetal) and 36% (Metal1 to Metal5) global
density, and the front-end overlay takes Activ from 28.1% to 36.0%.

    | double-cut share of signal vias: at least 95% | 88.31% | no, listed |
    | one pass within 40 minutes, reroutes excluded | 20.0 min | yes |
    | replay on the same block: every record applies, identical result | 92768 applied, 0 rejected | yes |

Every other bar is met. 12,257 items are left in the report with their reasons: 12,256
single vias (7,403 `neighbor`, 4,152 `pin`, 663 `rule`, 26 `dont_touch`, 12 `macro`)
and the antenna on `test_mode`.

## Timing correlation and parasitics

The tool's own extraction and workers were compared with signoff's timing of the
finished block (`tools/probes/timing/correlate.py` on `core.odb` against the judge's
`timing/` folder): 1,907 setup and 1,902 hold checks a scene, largest difference
0.000000 ps in func/slow, func/fast, test/slow and test/fast, none unmatched. At every
stage end the workers' state, built from partial SPEF reads, was compared with a fresh
full extraction: no net apart, largest slack difference 0 in every scene (report,
`parasitics.stage_ends`). 19,795 nets changed in extraction without a record naming
them (all in via and fill batches); the judge owned them through coupling, and no
failure was left untraced.

## Replay

`trefoil replay` of the 92,768 applied records on the start took 8.5 minutes, applied
every record and gave the same block digest (`df66f9370b1a89bc`).

Not judged in this run: the fill and via records' naming of coupled nets as changed
after this commit (see the commit that follows it), and a later commit's code on the
full core.

## Second run, commit 4572d8a

The same target ran again from a fresh clone of commit 4572d8a, in the same build
folder: the flow stages and the judgements of the start and the baseline were taken
as they were, because their input digests had not changed, and the tool, the stream,
the judgement of the finished block, the replay and the bars ran anew (45.7 minutes,
beside a CI rehearsal on the same machine). Since the first run, via and fill records
name their coupled nets, and fill keep-outs count hold slack on clock-path nets only.

| stage | minutes | reroutes (min) | records applied |
| --- | --- | --- | --- |
| antenna | 3.6 | 6.1 | 59 |
| vias | 10.2 | | 92,617 |
| fill | 3.5 | | 92 |
| closing | 5.2 (deck 3.6, 30 tiles, 60 runs) | | 0 edits |

Every judged figure of the first run came out the same: 1 / 12 antenna (`test_mode`),
0 density markers, 88.3% double-cut, setup WNS +0.0932 ns slow, hold WNS +0.0928 ns
fast, no endpoint failing, TNS cost 0.000 ns, no DRC marker, 18 diodes. One pass took
22.4 minutes without reroutes, against 20.0 in the first run, with the machine shared.
Metal4 ends at 37.6% (37.0% in the first run) with 326 keep-out nets. The judge counted 2 changed
nets named by no record, against 19,795 in the first run. The replay applied all 92,768
records to an identical block. The closing deck's start carries 4,096
`metal1_pin_Offgrid` points at the ten macros' pin corners, none new.

The change list of this run was replayed again after the replay of via records was
made faster (commit ab4e53b, in a fresh clone, on the same start): all 92,768 records
applied to an identical block (`99529e751c9a1d58`) in 3.0 minutes, against 8.5.
