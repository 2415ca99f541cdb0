# Full core: first run of the tool

The tool ran on the frozen core start (`runs/core-start.md`) from a worktree of commit
2baedac, with `tests/cases/core/core.trefoil.toml` (four timing workers, four threads),
started at 12:29. Its log is `build/core/finish/trefoil.log`. The stages ran as follows,
with the timer's verdicts:

| stage | start | end | minutes | records timed, rejected | stage end |
| --- | --- | --- | --- | --- | --- |
| antenna | 12:29:34 | 12:42:24 | 12.8 (router calls included) | 59, 0 | no endpoint below its limit, no scene outside the ledger |
| vias | 12:43:30 | 12:50:07 | 6.6 | 93,003, 0 | the same |
| fill | 12:50:09 | 12:54:42 | 4.6 | 92, 0 | the same |
| closing | 12:54:42 | not ended | | | timing as above at 12:55:53, then the kit deck |

Closing timed the block at 12:55:53 and found no endpoint below its limit and no
scene outside the ledger, then started the kit's main deck on the whole block (flat,
one core each for the start and the finished block). The deck had not ended after 60
minutes, when this record was written, so the finished database, the change list and
the report had not been written, and the finished block has not been streamed,
judged or replayed. The run goes on in the background (`build/lead/core_tool.sh`,
which streams, judges and replays once the tool ends).

The run's own figures for the antenna, via and fill stages are in its log only; the
acceptance bars for the full core are therefore not judged yet. What was seen:

- The antenna stage timed 59 records (diodes, layer jumps and reroutes) and kept
  them all; a separate run of the later antenna code on the same start left one net
  (`test_mode`, dont-touch) and lost 93 ps of setup WNS at the slow corner, still
  above the margin.
- The via stage timed 93,003 swaps in eight batches, each batch by one extraction and
  one partial update in every worker (6 to 11 s a batch), and none was refused.
- Closing's deck run is the cause of the run-time miss: the three stages took 24
  minutes together, router calls included.
