# Pass time on the L2: what grows faster than the block

Release 2.0 took 120.6 minutes for one pass over the L2 without the router (antenna 2,564 s, vias 2,875 s, fill
872 s, closing 927 s; 12 threads, load 12 to 15) and 3.6 hours in 22 antenna router calls. The L2 has 1.84 times
the core's cells, 1.73 times its nets, 1.75 times its die area and 1.8 times its signal vias, while its via stage
took 3.3 times as long. Each stage was profiled with Python's cProfile on the coordinator
(`tools/probes/profile/profile_main.py`, one `.pstats` a stage, kept in the build folder), with the CPU time of
the coordinator and its child processes, the machine's load and the peak memory beside the elapsed time. Every
run here used `threads = 4`. The machine was shared with up to seven other workers, at a load average of 12 to
39 on 15 cores during the stage runs below, which stretches elapsed time; CPU times and call counts compare
better.

## What grows, and why

**The via stage's antenna check.** After the search, `check_antennas -net` ran once for every net with a
standing record. One such call walks the whole block, so the check grows with the nets checked times the block:
7.8 ms a net on the core and 12.6 ms on the L2 (one thread, load 3 to 6), 186 s and 1,046 s in release 2.0. One
`check_antennas` on the whole block takes 14 s on the core and 38 s on the L2 at one thread (8.6 s on the L2 at
four), and its report lists exactly the failing nets. More than 500 nets are now checked in one whole-block run.
On 3,275 nets of the L2 start (its 315 failing nets and 3,000 drawn at random) both ways gave the same verdict
for every net. The stage's antenna part then took 55 s on the L2 start, where 318 nets still fail because the
antenna stage did not run first, and 45 s on the core.

**The via stage's memory.** The second search round screened every placement and metal option of the blocked
vias in one call. On the L2 the coordinator grew to 9.7 GB there and the kernel's OOM killer stopped the run
(`dmesg`, 23:35, the first profiling run). The screen now takes 200,000 candidates at a time, whose verdicts do not
depend on each other; the tiny block's via tests pass with parts of 7. The L2's via stage then peaked at
4.7 GB and the core's at 3.0 GB.

**The fill editor.** Every fill record is checked against the block as it stands, and each check asked a
region of drawn metal, blockages or filler near the record what the grown filler touches. KLayout merges both
regions first, which does not change what touches but took 466 s in 1,944 calls of the fill-only L2 run. The
regions are now read shape by shape. Over the release's 167 L2 fill records these tests took 65 s instead of
168 s, with the same answer in all 850 tests (578 of them hits, with the filler grown to its full search reach).
The editor also joined each layer's wire and pin rows again for every record (8.8 s in that run), and the
joined rows are now kept until a table grows. Building the drawn region near each record (`drawn_near`, 0.6 s
a record) is the larger part left; a strip index on the rows did not shorten it (46 s and 49 s over the 167
records), so it was dropped.

| fill stage, fill only on the L2 start (4 stage-end passes) | before | after |
| --- | --- | --- |
| load at start and end | 32.0, 28.3 | 39.1, 11.6 |
| elapsed | 3,527 s | 3,043 s |
| coordinator CPU | 1,823 s | 1,535 s |
| record checks (`FillEditor.apply`) | 915 s | 693 s |
| touch tests | 466 s | 212 s |
| timing (`try_changes`, `stage_end`) | 1,021 s, 825 s | 949 s, 699 s |

**Closing.** The deck's tile runs are the bulk and grow with the die. After the via stage alone (same code,
four lanes, load 29 to 32) closing took 740 s on the core (24 tiles, 48 runs, the DRC 487 s) and 1,965 s on the
L2 (54 tiles, 108 runs, the DRC 1,460 s, of which the runs 1,281 s of waiting). Around the runs, three steps grew
faster than the block on the L2:

| step (L2) | before | after |
| --- | --- | --- |
| windows: merge of 565,000 record boxes before deciding on a whole-chip check | 147 s | 1.5 s (whole-micron cover, 99.8% of the chip) |
| records mapped to the markers when there are none | 62 s | 0 |
| end and start markers compared pair by pair (10,752 each, fill run) | 60 s | a set lookup |
| filler tested against merged drawn metal (finished L2 block) | 263 s | 124 s |

Where the boxes' whole-micron squares cover more than half the chip, the exact area does too, so the whole chip
is checked as before without the merge; otherwise the merge runs as before. The marker comparison looks up rule
and box, which is the same test at zero tolerance. On the release's finished L2 block the filler check found
the same (empty) set both ways, and a filler planted on a wire of each metal layer was found on all seven. One
deck run on four tiles together took 169 s of CPU against 56 s for one tile, so larger tiles would save about a
quarter of the deck's time; that was not changed. The fill-only run's closing took 2,688 s, 2,160 s of it in
the deck runs.

**What still grows: the judge.** Like with like, the via stage now takes 1,360 s on the core and 2,644 s on the
L2 (1.94 times, for 1.8 times the vias; load 29 to 34, four threads, the same code). Its own parts grow with
the vias (screen 1.79 times, shape index joins 1.71, wire rewrites 1.90). The timer does not: `try_changes` grows
2.46 times (420 s to 1,033 s) in 12 calls instead of 9, each with a full extraction of the block (2.41 times),
and `Judge.deltas` 3.62 times (67 s to 242 s, 0.72 ms to 1.56 ms a record) because a record's coupled nets are
more on the L2's long channel wires. The antenna stage outside the router, 2,486 s on the L2 against 613 s on
the core, is the same cost: about 60 to 110 s of extraction and timing after each of its 22 router calls.

| via stage, L2 | release 2.0 | this branch |
| --- | --- | --- |
| threads, load | 12, 12 to 15 | 4, 28.6 to 33.8 |
| elapsed | 2,875 s | 2,644 s |
| coordinator CPU | not recorded | 1,891 s |
| antenna check | 1,046 s | 55 s (318 failing nets rechecked one by one) |
| peak memory | not recorded (9.7 GB when stopped, first run here) | 4.7 GB |
| applied swaps | 158,434 | 158,243 (start without antenna repair) |

## Like with like

The same code on the core and the L2 starts, `finish --stages vias`, four threads, one after the other on the
shared machine (`build/prof/*/stages.tsv`, report.txt's run-time part):

| part | core | L2 | L2 / core |
| --- | --- | --- | --- |
| load at start and end of the via stage | 29.8, 29.4 | 33.8, 28.6 | |
| via stage, elapsed | 1,360 s | 2,644 s | 1.94 |
| via stage, coordinator CPU | 1,010 s | 1,891 s | 1.87 |
| via stage, child processes' CPU (extraction, timing workers) | 552 s | 1,172 s | 2.12 |
| swaps applied | 92,419 | 155,523 | 1.68 |
| closing, elapsed | 740 s | 1,965 s | 2.66 |
| closing, child processes' CPU (deck runs, timing workers) | 1,172 s | 3,165 s | 2.70 |
| pass (vias and closing) | 35.0 min | 76.8 min | 2.19 |

## The router's slow pass

Every router call of the L2's antenna stage routes the whole die in detailed routing. It starts with 34 to
49 violations even for one net (32 Metal1 and 2 Metal2 spacing markers on pins whose connections the router
draws again, the nets that the worker reports as rewritten), so no call stops after its first passes and every
call reaches a fourth pass. With the second pass at or below about 100 violations the router picks its
"guides tiles" pass. That pass makes one worker for the union of the original global-route guides under each
marker, merging boxes of one direction that touch, and runs each worker on one thread. The global router's
guides on the L2's channel nets are single boxes up to 1,390 um long (240 of batch004's 1,404 guides are longer
than three gcells), so the unions became channel-sized workers: 2,127, 2,656, 810 and 831 s in batch003, 004,
010 and 012 (CPU equal to elapsed, peak memory 7.5 GB), 6,424 s of the 12,389 s that the 22 calls took.

The router worker now cuts every guide longer than 7 gcells at gcell lines before detailed routing. The guide
preprocessor merges the pieces again for routing, so the earlier passes are unchanged; the guides-tiles pass gets
workers near each marker. The worker returns each net's guides as they were. batch004's request was run again
with `tools/probes/profile/replay_route.py` on the L2 start (the call's own copy of the block was deleted after
it, so the other batches' edits are missing), four threads, both runs side by side at a load of 25 to 35:

| batch004 on the L2 start | guides as routed | guides cut at 7 gcells |
| --- | --- | --- |
| violations after passes 0, 1, 2 | 1,212, 92, 71 | 1,212, 92, 71 |
| guides-tiles pass, elapsed (CPU) | 1,533 s (1,691 s) | 19 s (25 s) |
| detailed routing | 2,497 s | 1,012 s |
| whole call | 2,668 s | 1,225 s |
| violations at the end, nets moved (asked for) | 0, 94 (56) | 0, 102 (56) |

The report now lists every router call with its time, passes and slowest pass, and gives by stage the router's
calls, seconds, slowest call and slowest pass beside the pass time, with the threads, CPU seconds and load
average.

## Not done or not checked

- No full pass of the L2 or of the drop was run with these changes, so neither pass time is measured. From the
  figures above the L2's pass stays well over 40 minutes: the antenna stage outside the router (2,486 s) alone
  is over, and it is the timer's cost per router call. The drop's via stage spent 141 s in the antenna check,
  so its 52.2 minutes lose about 2 minutes there.
- The fill stage was measured on the L2 start alone, where fill ran four stage-end passes over 80 to 90
  suspects; that run is not the release's fill stage. The closing changes were checked on the release's
  finished L2 block, not in a closing run.
- The cut guides were tried on one reconstructed call. The moved nets differ (102 against 94), so a call's
  outcome can differ from the release's; the antenna stage judges whatever moves, as before.
- The router's 34 to 49 violations at the start of every call and its whole-die passes (about 2.5 minutes a
  call, with a minute of pin access) were not addressed.
- Noticed and not traced: closing's deck gives different markers for the same start tile in a run with fill
  and in one without (tile 0 of the L2 start: 2,682 markers, most of them off-grid, against 606), and keeps
  10,752 of them at the start after fill (as in release 2.0) against 8 after the via stage alone. Both runs
  found 0 new markers.
