# Release 2.0: runs

Release 2.0 is commit `1dcecfb`. The runs below were made from clean clones (`git clone` of the repository, the
commit checked out, `build` a link to an empty folder) on one machine of 15 cores, shared by all of them.

| clone | commit | targets | result |
| --- | --- | --- | --- |
| L2 | `cf6db97` | `make l2-all` | start, baseline and reference built and judged, figures equal to `runs/l2-start.md` |
| L2 | `cf6db97` | `make l2-tool-finish` | 20,466 s, exit 0 (`runs/l2-finish.md`) |
| release | `1dcecfb` | `make l2-bars`, with the L2's build copied | 19:48 to 20:31 UTC; judged, replayed (identical), correlated (0.000 ps); exit 1 only because the clone's known-issues list did not yet name the L2's six missed bars |
| core | `cf6db97` | `make core-start core-tool-finish` | 708 s and 4,756 s; the core's finish has the first release's 39 diodes |
| core | `cf6db97` | `make core-drop-synth core-drop-compare` (stopped after the start's judge) | ECO version 1's drop start, judged at -11.305 ns (`runs/core-drop-start.md`) |
| release | `42d542e` | `make core-drop-compare`, `core-drop-tool-finish` | version 3's start judged with 12 open clock nets; the tool refused it as input (exit 2); stopped |
| release | `1dcecfb` | `make core-drop-start` | 1,015 s, version 4 of the ECO |
| release | `1dcecfb` | `make core-drop-compare` beside `make core-drop-tool-finish` | 31 minutes; 5,981 s |
| release | `1dcecfb` | `make core-drop-bars` | stopped at `core-drop-tool-replay` (78 records rejected); correlation and bars then run by hand with the same command lines |

The core's start and finish were copied from the core clone into the release clones' build folders; the core's
sources, flow and tool are the same at `cf6db97` and `1dcecfb`, and their stages reported "up to date". The
commits after `1dcecfb` change the drop's frozen-check configuration (`signoff/core-drop.toml`, generated except
list, and its generator `tests/cases/core/eco/frozen_except.py`), documents and run records only.

The unit tests (`python3 -m pytest -q tests/unit`) passed at `7a49f3d`: 578 tests, 19.6 minutes with the
machine loaded. `.ci/run` passed in a fresh clone of `66de32a` with an empty HOME (`env -i HOME=$(mktemp -d)
PATH=... bash .ci/run`): 578 unit tests, 8 of 8 faults caught, core-small's bars met or listed, in 39.1 minutes
beside the drop's judge and the L2's tool run (load about 15 to 25 on 15 cores).

## What each run decided

* ECO version 1 failed setup by 11.3 ns; the cause was the new cells packed into a few bins from their seeds, and
  the fix (global placement of the new cells) brought the placement estimate to +0.018 ns and the routed nets
  to 1.06 times their half-perimeter.
* The tool refused version 3's start (12 clock nets without parasitics); the cause was the ECO comparing signal
  nets only, fixed in `1dcecfb`.
* The finished drop (`runs/core-drop-finish.md`) met 12 bars and missed 7; the shorts from replayed antenna
  records (review row U4) are the release's most serious open defect.
