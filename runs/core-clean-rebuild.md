# Core rebuilt from a clean checkout

`make core-all CORE_CORES=6` was run in a fresh clone of commit 199e48e with an empty
build folder, on the shared machine while two other runs were going. It took 33.6
minutes of wall time (127 minutes of CPU):

| stage | time |
| --- | --- |
| core-cts (synthesis to clock tree) | 119 s |
| core-start | 346 s |
| core-judge-start | 231 s |
| core-baseline | 199 s |
| core-judge-baseline | 365 s |
| core-reference and its judgement | about 11 min |

Every line of the three judged summaries (`build/core/judge/RESULT/summary.md`) equals
the recorded one, run times aside: the start, the baseline and the reference come out
with the figures of `runs/core-start.md`, `runs/core-baseline.md` and
`runs/core-reference.md`. The comparison was a plain `diff` of the summaries with the
run-time rows left out; the databases themselves were not compared byte for byte.
