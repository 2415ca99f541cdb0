# trefoil-dfm

trefoil-dfm is a post-route finishing tool for IHP SG13G2 blocks. It repairs
antenna violations, doubles via cuts and inserts timing-aware metal fill on a
routed, extracted block, judges every change with OpenSTA at every mode and
corner, and writes the finished DEF, a replayable change list and a report with a
reason for everything it leaves behind. It is written in Python and Tcl on
OpenROAD.

The specification is `doc/reference.rst`, the review table
`doc/design_review.rst`, and the core test block's specification
`doc/core.rst`.

## Use

    bin/trefoil check  SETTINGS.toml
    bin/trefoil finish SETTINGS.toml [--stages antenna,vias,fill]
    bin/trefoil replay SETTINGS.toml CHANGES.jsonl

## Tests

Test command: `make ci`

`make ci` runs the unit tests, takes the small core test block (core-small)
through the stock flow, judges its start, runs the tool on it end to end, judges
the result, and plants the listed faults in copies of the tool and its settings.
It needs OpenROAD, OpenSTA, Yosys, KLayout, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, the IHP SG13G2 kit and signoff on the PATH or in
`$FLOW_HOME` and `$PDK_ROOT`.

Full-size runs are make targets run outside CI:

| target | result |
| --- | --- |
| `make core-all` | start, baseline and reference of the core, each judged |
| `make core-tool` | the tool on the core start, judged |

## Test block: core

The core test block (`tests/cases/core`) is an in-order RV32IM pipeline with split
instruction and data caches and a bus interface on the core clock divided by two,
specified in `doc/core.rst`. `cpu_core_full` has ten kit SRAMs and
`cpu_core_small`, the CI configuration, has two. Both go through the stock
OpenROAD-flow-scripts flow for ihp-sg13g2 with the settings in
`tests/cases/core/flow`, and are judged by signoff, the kit's KLayout antenna deck
and an endpoint table timed in a fresh OpenROAD session for each mode and corner
(`tools/judge`).

| target | result |
| --- | --- |
| `make core-start` | synthesis to clock tree, then the start: routed without antenna repair, filler cells, no density fill |
| `make core-baseline` | the start's routed database through the stock post-route antenna loop, filler cells and density fill |
| `make core-reference` | the clock-tree database through the whole stock finishing, antenna repair at global route included |
| `make core-judge-start` (`-baseline`, `-reference`) | signoff's timing, antenna, routing, placement, equivalence and DRC checks with density, the antenna deck, the endpoint table and a summary |
| `make core-all` | every full-size result and its judgement, from committed files |
| `make core-tool` | the tool on the core start, streamed through the flow's last stages, judged, and replayed on the start |
| `make core-bars` | the acceptance bars of the finished core against the start and the baseline |
| `make core-small-bars` | the same for core-small, without a baseline (what CI runs) |

Each flow stage keeps a digest of its inputs in `stage.json` beside its results and
runs again only when that digest changes. Both blocks run at 11.7 ns (core clock)
and 23.4 ns (bus clock) in the func and test modes.

## Status

The core's figures come from the frozen start (inputs digest
`c8a25a2160271d2e...`, `runs/core-start.md`), rebuilt identically from a clean
checkout of commit 199e48e with `make core-all` in 34 minutes
(`runs/core-clean-rebuild.md`).

| result | setup WNS slow | hold WNS fast | antenna nets (OpenROAD / deck) | metal density markers | double-cut vias | diodes |
| --- | --- | --- | --- | --- | --- | --- |
| start | +0.166 ns | +0.095 ns | 50 / 34 | 7 | 0% | 0 |
| stock baseline | +0.109 ns | +0.096 ns | 0 / 0 | 4 | 0% | 133, 724 um2 |
| stock reference | +0.185 ns | +0.096 ns | 0 / 0 | 4 | 0% | 42, 229 um2 |

On core-small, in a CI rehearsal of commit 2baedac judged by signoff
(`runs/core-small-finish.md`), the tool took the OpenROAD antenna checker from 15
violating nets to 1 and the kit deck from 38 markers to 0 with 15 diodes (81.6 um2
against a limit of 5,702.7), doubled 86.9% of the signal vias, left three global
metal density minimums, made no endpoint fail in any scene (setup TNS cost 0.000 ns
everywhere), kept slew, capacitance and fanout clean, and replayed all 108,792
records to an identical block. It added 4 router and 6 KLayout DRC markers, and one
pass took 41.7 minutes. `tools/bars.py` finds every bar met or listed below.

The stock baseline costs no setup TNS in any scene, so the tool must cost none
either. The tool's own extraction and timing equal signoff's on every endpoint of
the core start in every scene (`runs/correlation-core.md`). The full-size finished
core is recorded in `runs/core-finish.md`.

## Known issues

Each item names the bar or part it concerns. A key in backquotes (`block:bar`) marks
a missed acceptance bar that `tools/bars.py` accepts as listed.

- Double-cut share (`core:double_cut`, `core-small:double_cut`). The via stage
  doubles 86.5% of signal vias on core-small against the bar of 95%, after three
  attempts: the kit's double-cut vias in place (63% to 76% on the first blocks),
  generated two-cut pairs on the line of the router's cut with their own minimal
  metal (82%), and pairs beside the cut or moved within the pin (86.5%). What is
  left needs a neighbouring wire moved: Via1 on cell pins ringed by other pins
  and obstructions (the pair needs 0.62 um of Metal1), and vias whose pair fits on
  each metal layer but never in one placement. Every single via is reported with
  its blocker (`doc/stage-vias.rst`).
- Antenna leftovers (`core:antenna_openroad`, `core:antenna_deck`,
  `core-small:antenna_openroad`, `core-small:antenna_deck`). On the core one
  violating net is left: `test_mode`, which is dont-touch, and the stock baseline
  put a diode on it only after the flow lifted the flag. On core-small one net
  (`req_ready`) kept its violation after its only candidate, a diode, passed
  timing without clearing it. Both are reported with their blockers.
- Metal density (`core-small:density_metal`). On core-small the fill stage leaves
  Metal2 to Metal4 below the deck's 35% global minimum: Metal2 and Metal3 for want
  of space beside the cells' own metal, Metal4 because of the keep-outs of
  hold-critical nets. Each is reported with its blocker.
- TNS bar on core-small (`core-small:tns_cost`). CI builds no stock baseline for
  the small block, so the TNS bar against the baseline is judged on the full core
  only.
- Run time (`core-small:run_time`, `core:run_time`). Closing runs the kit's main
  deck flat on one core on the whole block once fill covers more than half of it:
  1,598 s on core-small, so one pass there takes 42 minutes without reroutes
  (`runs/core-small-finish.md`). On the full core the deck had run for over an
  hour when this was written (`runs/core-finish.md`). Running only the deck's
  back-end tables in tiles on several cores is the next step.
- DRC (`core-small:drc`, `core:drc`). In the core-small rehearsal the finished
  block had 4 router markers and 6 KLayout M2.a markers where the start had none.
  The router markers are joints between a new via's metal and another via of its
  net narrower than the minimum width, which the via stage now refuses (a later
  change, not yet run end to end). The M2.a markers were not seen by closing's
  own deck run, so the layout the tool writes for its windowed DRC differs from
  the flow's stream at those places; the cause is not found yet.
- Front-end density. The kit deck's Activ (AFil.g) and GatPoly (GFil.g) density
  rules fail on the start, the baseline and the reference alike, since the stock
  fill covers metal layers only. The tool writes Activ and GatPoly filler as a
  GDS overlay (`<block>.frontend_fill.gds`) that the streaming step merges;
  `trefoil replay` does not write that overlay yet.
- Coupling neighbours. The via and fill stages name only part of the nets whose
  parasitics extraction changes in `affected_nets`. The judge still blames a
  failure on the records whose nets couple to the failing net, so nothing goes
  untraced, but the records are incomplete.
- Worker protocol. Six unit tests written against the first protocol table fail
  and are kept as known failures (`tests/known_failures.txt`): the workers as
  built load a flat database and take partial SPEF reads. Two via-stage tests
  fail because the stage now doubles a flop clock pin via and registers a
  `via_redraw` editor that its description does not state yet.
- Core size. The full core has 17,097 standard cells against an estimate of about
  30,000, and core-small has 20,069, more than the full core, because its
  register file and tags are flip-flops. Neither was padded or cut.
- The core's bench does not reach signoff's mutants bar of 85% (25 of 30 caught on
  core-small, 22 of 30 on the full core, in a run on copies of the configurations).
  The survivors are illegal decodes that the programs never execute, guards with
  no effect at the ports, and replacement choices that change only refill order.
- CI time. `make ci` took about 80 minutes in a rehearsal on this machine (unit
  tests 2, flow 6, judge of the start 5, the tool on core-small 42, streaming and
  judging the finished block 6, replay 10, faults 10), against an aim of twenty
  minutes. Most of it is closing's whole-block deck run.
- Not built: the L2 slice test block, and a run of `finish --replay` on a core
  netlist drop of a few hundred changed cells (the second release).
