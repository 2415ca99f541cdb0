# Release 2.1: runs

Release 2.1 is commit `d573f22` (version 2.1.0). Each block was run in its own fresh clone of that commit (`git
clone` of the repository, the commit checked out, `build` a link to an empty folder outside the checkout), all
three on one machine of 15 cores and 47 GB, from 05:59 UTC. The load average was logged every minute; the
three runs overlapped, so every time below is a time on a shared machine. No stage was measured alone on a quiet
machine in this release, so the times cannot be set beside such a measurement (listed in the known issues).

| clone | targets | result |
| --- | --- | --- |
| `core` | `make core-start`, then `core-all` beside `core-tool-finish`, then `core-bars` | built, finished and judged; every bar met or listed except the pass time (60.3 minutes) |
| `drop` | the core's start copied from `core`; `make core-drop-start`, `core-drop-compare`; the core's finish copied from `core`; `make core-drop-tool-finish`, `core-drop-bars` | start and baseline rebuilt and judged as frozen; the tool stopped by hand in the antenna stage after 3 hours 4 minutes; not judged |
| `l2` | the L2's start, baseline, reference and judges copied from release 2.0's build; `make l2-compare`, `l2-tool-finish` | stopped by hand in the antenna stage after 3 hours 49 minutes; not judged |

Copied stages were taken only where every input digest matched, and `make` reported them up to date.

## The core

`make core-start`, then `make core-all` beside `make core-tool-finish`, then `make core-bars`, in the clone
`core` with an empty build folder.

| target | from | to (UTC) | seconds | load (1-minute average) at start and end |
| --- | --- | --- | --- | --- |
| `core-start` (synthesis to the routed start) | 05:59 | 06:15 | 952 | 0.3, 5.3 |
| `core-all` (baseline, reference, three judges, comparison) | 06:15 | 07:24 | 4,111 | 5.3, 11.1 |
| `core-tool-finish` | 06:15 | 07:59 | 6,237 | 5.3, 8.4 |
| `core-bars` (stream, judge, replay, correlation, bars) | 07:59 | 08:22 | 1,396 | 8.4, 13.2 |

The rebuilt start writes a DEF identical line for line to the frozen start of release 2.0 (both written by
`write_def` from their databases and compared with `diff`), and its judged figures are those of
`runs/core-start.md`: setup WNS +0.1659 ns at the slow corner, hold WNS +0.0955 ns at the fast corner, 50
OpenROAD antenna nets and 34 deck markers. The baseline (+0.1092 ns, 133 diodes, 723.95 um2) and the reference
(+0.1849 ns, 42 diodes) are those of release 1.0.

The tool's run, from its report (`build/core/finish/report.txt`), 12 threads and 4 timing workers, the load
averaging 15.8 over the run (at most 35.8):

| stage | seconds outside the router | router calls, seconds | applied | undone |
| --- | --- | --- | --- | --- |
| antenna | 2,212.3 | 10, 2,524.7 (slowest 417.8) | 58 (17 diodes, 36 layer jumps, 5 reroutes) | 265 |
| vias | 675.4 | | 92,641 | 0 |
| fill | 357.9 | | 92 | 0 |
| closing | 372.9 | | 0 | |
| pass | 3,618.5 (60.3 min) | 2,524.7 | | |

The antenna stage ranked 45 nets, as in release 1.0: the start's worst setup slack (+0.166 ns) is below
`timing.screen_margin_ns` (0.3 ns), and a net is ranked when it or a neighbour has a setup slack below that
margin. What changed is the measurement of the antenna stage's timing policy: every candidate of a ranked net is
now measured alone, 305 records in 319 probes, in nine trial rounds (seven of 158 to 266 s, two of 68 and 73 s)
besides their router calls; the judge took 1,796.5 s of the pass. No candidate broke an endpoint and no TNS was spent in any scene. In
release 1.0 (`runs/release-1.0.md`) the stage took 248.4 s outside the router and 980.9 s in it, with 230 records
undone; here 2,212.3 s and 2,524.7 s in 10 calls, with 265 undone. The via stage (435.6 s in release 1.0, 675.4 s
here), fill (197.9 s, 357.9 s) and closing (240.3 s, 372.9 s) also took longer; release 1.0's run shared the
machine too (load about 20 while both clones were in their flows), and the cause of these three was not traced.

Judged (`build/core/judge/bars.md`):

| figure | start | stock baseline | finished |
| --- | --- | --- | --- |
| OpenROAD antenna nets / deck markers | 50 / 34 | 0 / 0 | 1 / 12 (`test_mode`, dont-touch) |
| metal density markers | 7 | 4 | 0 |
| double-cut share of signal vias | 0% | 0% | 88.31% |
| setup WNS / TNS, slow | +0.1659 / 0 ns | +0.1092 / 0 ns | +0.1374 / 0 ns |
| hold WNS, fast | +0.0955 ns | +0.0956 ns | +0.0926 ns |
| endpoints that passed and fail | | 0 | 0 |
| slew, capacitance, fanout violations | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| router and KLayout DRC markers (density aside) | 0 | 0 | 0 |
| diodes | 0 | 133, 723.95 um2 | 17, 92.53 um2 |
| placement, equivalence | | | pass, pass |
| replay of the change list on the start | | | 92,791 applied, 0 rejected, identical |

The tool's timing workers equal the judge's sessions on every endpoint of the start and of the finished block in
every scene (1,906 and 1,907 setup checks, 1,902 hold checks, largest difference 0.000000 ps).

Every bar is met or listed except the pass time: 60.3 minutes against 40, met in release 1.0 (18.7 minutes); release 2.0's
core run, made only to give the drop its change list and never judged against the bars, took 44.0 minutes
(antenna 633.9 s, vias 868.2 s, fill 407.5 s, closing 730.8 s, at a load of 12 to 15). It is a regression, listed in the known issues (`core:run_time`). `make core-bars`
exited 2 for that bar only, since the clone's known-issues list did not yet name it.

## The drop

In the clone `drop`, the core's start was copied from the clone `core` once built (same commit; `make` found the
core's stages up to date by their digests). `make core-drop-start` (1,804 s) rebuilt ECO version 5, and its
database writes a DEF identical line for line to the frozen start of `runs/core-drop-start.md` (both written by
`write_def`, compared with `diff`). `make core-drop-compare` (1,983 s) judged start and baseline with the frozen
figures: start setup -0.9455 / -32.3878 ns on 76 endpoints at the slow corner, hold +0.1013 ns, 50 OpenROAD
antenna nets, 34 deck markers, fanout 4; baseline -0.9761 / -33.8838 ns on 79 endpoints, 132 diodes (718.50 um2),
6 endpoints that pass at the start failing.

Once the core's finish ended, its folder was copied in and `make core-drop-tool-finish` (`finish --replay` of the
core's change list of this release) ran from 07:59 to 11:03, when it was stopped by hand, still in the antenna
stage: the time left could not hold the via and fill stages, closing, the judge and the replay. No drop bar is
judged in this release.

- Replay: 24 of the core's records were rejected by the net check for metal shorts to the drop's new or moved
  nets (review row U4's check, which release 2.0 lacked), and of the 20 replayed records timed before the antenna
  stage 4 were refused by the timer.
- The antenna stage then made 46 router calls (6,114 s of routing in all) and 44 trial rounds (390
  records measured in 430 probes, 2,175 s).
- In 35 of the first 43 rounds, the router's moves of nets that no member lies beside broke one protected
  endpoint, `u_core.u_pipeline.muldiv.u_muldiv.accumulator[31]$_DFFE_PP_/D`, whose start slack is +0.0004 ns,
  below 0 ("the reference breaks", -0.0003 and -0.0006 ns in the lines read), and in 24 rounds a member did. Every call moves the core clock's
  root and delay nets (`u_core.core_clock` restored as dont-touch, `clknet_0_u_core.core_clock` and
  `delaynet_*_core_clock` rewritten; review row U9). From the 22nd call on each call carried the trials of one or two nets.
  Whether the batches shrank because the breaks split them or because the nets left had the longest candidate
  lists was not traced.

## The L2 slice

In the clone `l2`, the L2's start, baseline and reference and their judges were copied from release 2.0's build
(`make l2-all` there, `runs/release-2.0.md`), leaving out everything the tool made. The L2's sources, flow, judge
and settings are the same at `1dcecfb` and at the release commit (`git diff 1dcecfb <release> -- tests/cases/l2
tools/judge signoff/l2.toml designs` is empty), and `make l2-compare` reported every stage up to date by its input
digest in 10 s. `make l2-tool-finish` then ran from 05:59 to 09:48, when it was stopped by hand, still in the
antenna stage, so that the drop's run had the machine: it could not have ended, been judged and recorded within
the time left for the release runs. No L2 bar is judged in this release.

What the run did in 3 hours 49 minutes (the antenna stage from 06:01) (`trefoil.log` and the router calls' own records, kept outside the
repository):

| figure | value |
| --- | --- |
| router calls | 13, 3,656 s in all, each 165 to 403 s of detailed routing (release 2.0: 22 calls of 261 to 2,893 s) |
| trial rounds measured | 10 rounds, 1,164 records in 1,168 probes, 7,005 s of measurement |
| measurement per probe | 4.4 to 7.9 s by round (rounds of 200 or 201 records took 1,134 to 1,265 s) |
| whole-verdict batches of unranked nets | 2 (81 and 78 records, 50 and 45 s) |
| members that broke an endpoint | 1 (hold at the fast corner, `u_arrays.u_data0_high.u_sram/A_ADDR[3]`) |

The router's time per call no longer limits the L2: cutting guides before the router's slow pass (review row U2)
held every call to under seven minutes. The antenna timing policy's measurement does: every candidate of a ranked
net is applied, timed in the four scenes and taken out alone, about 6 s a probe on the L2's 29,324 cells, and a
start that fails setup, as the L2's does, ranks many nets (262 of 315 in release 2.0; this run was stopped before
its report gave the count). The stage spent
more time measuring (1 hour 57 minutes) than routing (1 hour 1 minute), and its trials had not ended. At that
rate the L2 pass cannot meet the 40-minute bar and a run of the whole tool takes longer than release 2.0's 5.7
hours.

## What this release's runs decided

- The core's pass time (60.3 minutes) is a regression against release 1.0's 18.7: the antenna timing policy's
  measurement of each ranked candidate alone added about 1,960 s outside the router on a start that passes every
  scene and spent nothing (review row V1).
- On the L2 the router is no longer the limit (13 calls, none over seven minutes); the policy's measurement is
  (about 6 s a probe, 7,005 s in 10 rounds), and its trials had not ended after 3 hours 49 minutes (V1).
- On the drop, the router's moves of other nets, the clock's root nets among them, broke a protected endpoint at
  +0.0004 ns in most trial rounds, and the router calls came down to one or two nets each (V2, with U9 and U10 of
  the fourth round).
- No block was finished with this release except the core; the L2 and the drop are not judged, and the
  three runs were never measured stage by stage on a quiet machine.

## Not run

`make l2-bars`, `make core-drop-bars` and any stage time alone on a quiet machine. CI ran on the release commit when it
landed and passed in 2,436 s (40.6 minutes, over the 20-minute aim).
