# trefoil-dfm

trefoil-dfm is a post-route finishing tool for IHP SG13G2 blocks. It repairs
antenna violations, doubles via cuts and inserts timing-aware metal fill on a
routed, extracted block, judges every change with OpenSTA at every mode and
corner, and writes the finished DEF, a replayable change list and a report with a
reason for everything it leaves behind. It is written in Python and Tcl on
OpenROAD.

The specification is `doc/reference.rst`, the review table
`doc/design_review.rst`, and the core test block's specification
`doc/core.rst`. Its figures are of the commits named in each section; the current
layouts are those of "The reset's path to the completion enable" below.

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
`cpu_core_small`, the CI configuration, has four (one-way caches of four sets,
its register file in two 2-port SRAMs) and 11,595 standard cells against the full
core's 17,065 (`runs/core-small-reduced.md`, `runs/reset-completion.md`). Both go through the stock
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
| `make core-tool` | the tool on the core start, streamed through the flow's last stages, judged, replayed on the start, and its timing compared with the judge's on the start and the finished block |
| `make core-bars` | the acceptance bars of the finished core against the start and the baseline |
| `make core-small-bars` | the same for core-small, without a baseline (what CI runs) |

Each flow stage keeps a digest of its inputs in `stage.json` beside its results and
runs again only when that digest changes. Both blocks run at 11.7 ns (core clock)
and 23.4 ns (bus clock) in the func and test modes.

## Test block: L2 slice

The L2 cache slice (`tests/cases/l2`, specified in the L2 slice reference) holds
eleven kit SRAMs for data, check bytes and tags, SECDED ECC on 64-bit words, an
8-entry request queue and a memory interface on its clock divided by two, with the
same two modes and clock mux as the core. Its start, baseline and reference are
built and judged as the core's are (`runs/l2-start.md`). The tool's first run on
it is recorded in `runs/l2-finish.md`.

| target | result |
| --- | --- |
| `make l2-start`, `l2-baseline`, `l2-reference` | the three results, defined as the core's |
| `make l2-judge-start` (`-baseline`, `-reference`) | their judgements |
| `make l2-all` | every L2 result and its judgement, and their comparison |
| `make l2-tool` | the tool on the L2 start, streamed, judged, replayed, and its timing compared with the judge's |
| `make l2-bars` | the acceptance bars of the finished L2 against its start and baseline |
| `make l2-tb` | the self-checking bench, 8 runs |

## Test block: core after its netlist drop

The drop is the full core with the base counters (`CORE_COUNTERS`, the core
specification's section "Base counters"), built from the same sources. Its start
is the routed core start with the change brought in as a functional ECO: a patch
computed from both synthesized netlists and proved net by net, the new cells
spread by global placement with every unchanged cell fixed, then legalized and
repaired, the nets whose pins changed routed again, and the routed block repaired
once more on its own extracted parasitics with the nets that repair changed routed
again (`tests/cases/core/eco`, `tests/cases/core/flow/drop_eco.tcl`,
`runs/core-drop-start.md`, ECO version 5). No unchanged cell moves. Its baseline is the core's
stock baseline on that start. The tool finishes it with the core's change list
replayed first (`finish --replay`).

| target | result |
| --- | --- |
| `make core-drop-start`, `core-drop-baseline` | the drop's start and baseline |
| `make core-drop-judge-start` (`-baseline`) | their judgements |
| `make core-drop-tool` | `finish --replay` with the core's change list on the drop's start, streamed, judged, replayed, and its timing compared with the judge's |
| `make core-drop-bars` | the acceptance bars of the finished drop against its start and baseline |

## The reset's path to the completion enable (after release 2.1)

The 5 ns limit on the reset ports ended at the synchronizers' reset pins, because
OpenSTA follows a flip-flop's clear to its output only with preset and clear arcs
enabled, so nothing bounded the bus (memory) reset's path on to the completion
enable. The SDCs now turn those arcs on and disable them on every flip-flop but the
synchronizer's second stage, the flow sets the variable in each OpenROAD stage, and
the judge times the path in every mode and corner and stops where it is not timed
(`runs/reset-path.md`, review row Y1). The drop's ECO reads the block's own SDC again
before each repair and repairs the routed block with the core flow's setup margin
(review row Y2); its further repair rounds stop OpenROAD and are taken back. The drop
was built at `23aedd8` and the other blocks at `2c417b4`, each from committed files in
an empty build folder, and all were judged with the judge of `fc28c4f`.

| start | cells | setup WNS slow | hold WNS fast | reset path slack slow | antenna nets (OpenROAD / deck) |
| --- | --- | --- | --- | --- | --- |
| core | 17,111 | +0.2382 ns | +0.0782 ns | +3.7175 ns | 45 / 36 |
| core-small | 11,628 | +1.2118 ns | +0.0525 ns | +2.8629 ns | 22 / 6 |
| drop | 18,194 | -0.2590 / -0.7951 ns, 7 failing | +0.1009 ns | +3.7177 ns | 46 / 36 |
| L2 | 30,811 | +1.3983 ns | +0.1001 ns | +2.8187 ns | 321 / 3,230 |

Apart from the drop's, no endpoint of these starts fails setup or hold at any corner
in either mode. The drop fails by less than the 0.3829 ns stated before the completion
mend, and by less than the 0.5144 ns of the mend's own start; its stock baseline
fails by 0.2454 ns on 7 endpoints. The core's stock
baseline meets setup by +0.2449 ns and its reference by +0.3521 ns, and neither
makes an endpoint that passed fail; the L2's meet by +1.3731 ns (one net over the
OpenROAD antenna checker, no deck marker) and +1.4586 ns, with the same result. The core start meets
setup by less than the +0.9769 ns stated for the completion mend's start: the
placement changed with the SDC (timing-driven placement sees the new paths), hold
repair after the clock tree put 1,499 delay cells where it had put 978, and the
worst path again runs through one of them (`hold7820`, 0.71 ns) to an instruction
cache address pin, with the repair after global routing reading +0.908 ns on its
estimate. core-small was finished by the tool with every bar met or listed (pass
39.0 minutes, 87.38% double cut, one Metal density marker, replay of 62,182 records
identical, timing equal to the judge's on the start and the finished block). The
core was finished by the tool on its new start (`make core-tool-finish`, exit 0): one
antenna net left (12 deck markers), 88.26% of the signal vias double cut, Metal1 to
Metal5 filled to a density of 0.36 or more and the top metals to 0.26, setup WNS +0.2588 ns at the end with no TNS spent,
and a pass of 65.6 minutes without the router's 80.5 minutes (11 calls) at a load of
20 to 55. Judged (`make core-bars`, exit 0), every bar is met or listed: setup WNS
+0.2588 ns with no endpoint that passed failing and no TNS cost, the reset path at
+3.6580 ns, 20 diodes (108.9 um2), no density marker on the metal layers, 92,596
records replayed to an identical block, and the tool's timing equal to the judge's
on the start and the finished block (0.000 ps).

## Completions at a reset, and the starts' timing (after release 2.1)

The layouts of this section came from the RTL of `c7c2539` and the flow settings of
`488aedc` (core) and `17f7741` (L2) (`runs/reset-completion.md`, review rows X1 to
X4). A completion that the bus (memory) interface registers from a response flag
that falls at once with its reset could mix two responses into a refilled word.
The core (l2) domain now takes a completion only if a copy of the synchronized
reset, sampled at the falling core (l2) clock edge after the registering edge, is
high; otherwise the transfer is issued again after release. The device (memory)
need no longer hold its outputs in reset. The cycles that the specifications give
did not move, and the benches pass with the same cycle counts. `make core-tb-resets` and `make l2-tb-resets` now also sweep a device (memory) that
resets at once across the edge that takes a refill word and (core) an uncached
load: 113 and 54 trials fail on the RTL before the mend, none on the new one.

The starts rebuilt after the reset-crossing change had lost setup. On one machine
the RTL before that change gives its earlier figures exactly (core +0.1659 ns,
L2 -0.2172 ns), so the losses came with the new netlists. On the core, hold
repair had put a 0.99 ns delay cell on the worst path; on the L2, the flow's
estimate of wire capacitance was 1.20 times too low, so repair took the lookup
paths for met. The core's flow now has a setup slack margin of 0.9 ns, and the
L2's its own layer figures with the capacitance raised by 1.2 and a margin of
0.8 ns. Both starts now meet setup by more than they did before the change.

| start | cells | setup WNS slow | hold WNS fast | antenna nets (OpenROAD / deck) |
| --- | --- | --- | --- | --- |
| core | 17,065 | +0.9769 ns | +0.0956 ns | 56 / 36 |
| core-small | 11,595 | +1.0636 ns | +0.0394 ns | 25 / 0 |
| drop | 18,126 | -0.5144 / -4.3882 ns, 30 failing | +0.1013 ns | 60 / 36 |
| L2 | 30,407 | +1.0527 ns | +0.0955 ns | 297 / 1,830 |

Apart from the drop's, no endpoint of these starts fails setup or hold at any corner
in either mode. Before the reset-crossing change the core met by +0.1659 ns and the
L2 failed by 0.217 ns; the drop, an ECO on the core start, failed by 0.946 ns then
and by 0.3829 ns on the `8fe0e88` start.

The core's stock baseline meets by +0.9470 ns and its reference by +1.0002 ns, the
L2's by +1.0810 ns (20 deck antenna markers left) and +1.2251 ns. The
core was finished by the tool of release 2.1 (`make core-tool-finish core-bars`,
bars met or listed): `test_mode` is the one antenna net left, 88.10% of the signal
vias are double cut, every metal layer reaches its density limit, setup WNS ends at
+0.9858 ns with no endpoint that passed failing, all 91,466 records replay to an
identical block, and the pass took 80.0 minutes without the router at a load near
50. core-small's bars are met or listed as before (pass 35.0 minutes). The drop's
and the L2's tool runs were not made. The L2 results were built in clones that read
the raised figures from a copy of the core's `rc.tcl`; the committed flow, which reads
the same figures from the L2's own file, was not run from scratch.

## Reset crossing (after release 2.1)

This section's layouts were replaced by those of the section above. The core's and the L2's RTL were changed after release 2.1 so that a reset of one
clock domain never lets the other sample a mixture of old and cleared values
(commits `9e94474` and `8fe0e88`, review rows W1 to W5, `runs/reset-crossing.md`).
The transfer registers lost their asynchronous reset and clear only at the edges
where they may change, and the registers that the core (l2) domain samples reset
at rising edges of the bus (memory) clock. The cycles that the specifications give
did not move, and the benches pass with the same cycle counts. `make core-tb-resets`
and `make l2-tb-resets` sweep each reset across the clock edges around a transfer
on gate netlists whose flip-flops see it at different times; they fail on the
RTL of release 2.1 and pass on the new one.

Every block's start, baseline and reference was built again from that RTL and
judged, at commit `8fe0e88` (the drop's judges at `380a9f8`) in a clone with an empty build folder. The drop is
made by the same ECO scripts from the new core start, and its judge's list of
cells that may move was generated again from the new patch; no ECO or metal-change
script went out of use. The tables of the releases below are of the layouts before
the change (the RTL of `d573f22`).

| start | cells | setup WNS / TNS slow, failing endpoints | hold WNS fast | antenna nets (OpenROAD / deck) |
| --- | --- | --- | --- | --- |
| core | 17,096 | -0.2651 / -0.2773 ns, 2 | +0.1003 ns | 57 / 36 |
| core-small | 11,388 | +0.7305 ns | +0.0608 ns | 29 / 12 |
| drop | 18,189 | -0.3829 / -2.0657 ns, 14 | +0.1057 ns | 55 / 50 |
| L2 | 30,116 | -1.4137 / -14.7088 ns, 33 | +0.0488 ns | 323 / 1,958 |

The core and the drop now fail setup where they passed (the core by +0.1659 ns) or
failed by more (the drop, -0.946 ns on 76), and the L2 fails by more than before
(-0.217 ns on 3); the worst paths are of the kinds that were worst before (W5).

The core was finished by the tool of release 2.1 on its new start and judged
(`make core-tool-finish core-bars`):

| core result | setup WNS / TNS slow | hold WNS fast | antenna nets (OpenROAD / deck) | metal density markers | double-cut vias | diodes |
| --- | --- | --- | --- | --- | --- | --- |
| start | -0.2651 / -0.2773 ns | +0.1003 ns | 57 / 36 | 7 | 0% | 0 |
| stock baseline | -0.2771 / -0.3028 ns | +0.1003 ns | 0 / 0 | 4 | 0% | 117, 637 um2 |
| stock reference | -0.2012 / -0.2012 ns | +0.0905 ns | 0 / 0 | 4 | 0% | 53, 288 um2 |
| finished by the tool | -0.2530 / -0.2577 ns | +0.0973 ns | 1 / 12 | 1 | 87.77% | 21, 114 um2 |

No endpoint that passed at the start fails, the setup TNS improves by 0.0196 ns where
the baseline's costs 0.0255 ns, slew, capacitance, fanout, DRC, placement and
equivalence keep their start's figures, all 91,931 records replay to an identical
block, and the tool's timing equals the judge's on every endpoint. Missed and listed:
the `test_mode` antenna net, the double-cut share, one TopMetal2 density window
(`core:density_metal`, new) and the pass time (90.4 minutes on a machine with a load
of 27 to 33). core-small, which CI builds, met or listed every bar (pass 26.3 minutes,
87.87% double cut, no antenna violation left).

The drop's and the L2's tool runs were not made on the new layouts: in release 2.1
neither ended within a working window (V1, V2), and no tool code changed since.

## Release 2.1

Release 2.1 is commit `d573f22` (version 2.1.0). Since release 2.0 the tool checks every
wire and diode pin that a replayed record writes against the other nets, and closing runs
the router's own check between nets over the changed area (review row U4); a run that
began with `--replay` writes a list that replays on its own start (U6); the timing
workers no longer keep an undone batch (U3, U8); the antenna stage follows a timing
policy for starts that fail setup (U5, review rows P1 to P13); the via, fill and closing
stages' parts that grew faster than the block were fixed and the router's guides are cut
before its slow pass (U2); and a check that fails inside a run exits 3. Each of these has
a test that was seen to fail on the release 2.0 code (`doc/design_review.rst`).

The three blocks were run in fresh clones of `d573f22` on one shared machine
(`runs/release-2.1.md`):

- The core was built, finished and judged (`make core-all`, `core-bars`). Every bar is
  met or listed, and one is a regression: the pass took 60.3 minutes against 40 (18.7 in
  release 1.0), because the antenna stage's timing policy measures every candidate of
  its 45 ranked nets alone (review row V1). The rebuilt start equals release 2.0's.

| result | setup WNS slow | hold WNS fast | antenna nets (OpenROAD / deck) | metal density markers | double-cut vias | diodes |
| --- | --- | --- | --- | --- | --- | --- |
| start | +0.1659 ns | +0.0955 ns | 50 / 34 | 7 | 0% | 0 |
| stock baseline | +0.1092 ns | +0.0956 ns | 0 / 0 | 4 | 0% | 133, 724 um2 |
| finished by the tool | +0.1374 ns | +0.0926 ns | 1 / 12 | 0 | 88.31% | 17, 93 um2 |

On the core no endpoint fails, the setup TNS cost is 0.000 ns in every scene, slew, capacitance,
fanout, DRC, placement and equivalence pass, all 92,791 records replay to an identical
block and the tool's timing equals the judge's on every endpoint (0.000 ps).

- The drop's start (ECO version 5) and baseline were rebuilt from the clean clone equal to
  the frozen ones and judged (below). `finish --replay` with the core's list was stopped
  in its antenna stage after 3 hours 4 minutes and 46 router calls (review row V2), so the
  drop is not judged with this release.
- The L2's tool run was stopped in its antenna stage after 3 hours 49 minutes, its trials
  not ended (V1), so the L2 is not judged with this release; its release 2.0 figures below
  stand.

| drop result | setup WNS / TNS slow | hold WNS fast | antenna nets (OpenROAD / deck) | metal density markers | fanout | changed cells |
| --- | --- | --- | --- | --- | --- | --- |
| start, ECO version 5 | -0.946 / -32.39 ns, 76 endpoints | +0.101 ns | 50 / 34 | 8 | 4 | 1,186 added, 246 removed |
| stock baseline | -0.976 / -33.88 ns, 79 endpoints | +0.103 ns | 0 / 0 | 5 | 4 | 132 diodes, 719 um2 |

## Release 2.0

Release 2.0 is commit `1dcecfb` (the tool's version string is still 1.0.0). It adds
two full-size blocks: the L2 slice, and the core after a netlist drop. Its figures
come from clean clones, recorded in `runs/release-2.0.md`, `runs/core-drop-start.md`,
`runs/core-drop-finish.md` and `runs/l2-finish.md`. The machine was shared by these
runs throughout (load 12 to 15 on 15 cores).

On the core after its drop (18,241 cells, ECO version 4, the start that release 2.0's
finish was made on), made and judged in a clean clone of
`1dcecfb` (`make core-drop-start`, `core-drop-compare`, `core-drop-bars`):

| result | setup WNS / TNS slow | hold WNS fast | antenna nets (OpenROAD / deck) | metal density markers | double-cut vias | router markers | diodes |
| --- | --- | --- | --- | --- | --- | --- | --- |
| start | -1.520 / -23.86 ns, 51 endpoints | +0.095 ns | 48 / 34 | 7 | 0% | 0 | 0 |
| stock baseline | -1.711 / -25.23 ns, 54 endpoints | +0.096 ns | 0 / 0 | 4 | 0% | 0 | 123, 670 um2 |
| finished by the tool | -1.483 / -22.88 ns, 50 endpoints | +0.097 ns | 41 / 34 | 0 | 87.23% | 21 (6 shorts) | 3, 16 um2 |

`finish --replay` took the core's change list from the same release run (92,845
applied records): 75,019 applied and 17,826 were rejected, by reason in
`runs/core-drop-finish.md`. Met: no endpoint that passed fails, the setup TNS
improved by 0.979 ns at the slow corner where the stock baseline lost 1.374 ns,
no metal density marker, capacitance and fanout no worse, placement and
equivalence pass, 16 um2 of diodes. Missed, each in the known issues: the antenna
nets, the double-cut share, one more slew violation, 21 router markers (6 shorts
written by replayed antenna records), the pass time (52.2 minutes) and the replay
of the finished list (78 of 101,959 records rejected).

The L2 slice's start, baseline and reference were rebuilt and judged in a clean
clone of `cf6db97`, whose L2 sources, flow, settings and tool are those of
`1dcecfb`, and reproduced `runs/l2-start.md` exactly. The tool's first run on the
L2 took 5.7 hours and ended with exit 0 (`runs/l2-finish.md`). Judged in the clone
of `1dcecfb`, it met 14 bars (no new failing endpoint, density, slew, capacitance,
fanout, DRC, diodes 1,579 um2, placement, equivalence, TNS at the typical and fast
corners, replay) and missed 6, listed in the known issues: 13 antenna nets (112 deck
markers), 83.96% double cut, a setup TNS gain of 0.240 ns against the baseline's
0.250 ns at the slow corner, and a 120.6-minute pass. All 158,942 records replay
to an identical block, and the tool's timing equals the judge's (0.000 ps).

## Release 1.0

Release 1.0 is commit `bacd9f9` (version 1.0.0). Its figures come from `make
core-all` and `make core-bars` in a fresh clone of that commit with an empty build
folder (30.4 and 44.9 minutes), and from `.ci/run` in another fresh clone with an
empty HOME (passed in 21.5 minutes beside the full-core run; 15.4 minutes at
ec9a8b5 on a quiet machine), recorded in `runs/release-1.0.md`. Later commits add tests, documents and the neighbour reroutes'
settings checks; the run records name their commits.

On the full core (17,097 cells, ten SRAMs, two modes):

| result | setup WNS slow | hold WNS fast | antenna nets (OpenROAD / deck) | metal density markers | double-cut vias | diodes |
| --- | --- | --- | --- | --- | --- | --- |
| start | +0.166 ns | +0.096 ns | 50 / 34 | 7 | 0% | 0 |
| stock baseline | +0.109 ns | +0.096 ns | 0 / 0 | 4 | 0% | 133, 724 um2 |
| stock reference | +0.185 ns | +0.097 ns | 0 / 0 | 4 | 0% | 42, 229 um2 |
| finished by the tool | +0.177 ns | +0.093 ns | 1 / 12 | 0 | 88.3% | 39, 212 um2 |

Met: no endpoint fails in any scene, the setup TNS cost is 0.000 ns everywhere (the
baseline's is 0 too), slew, capacitance and fanout stay clean, the router and the
KLayout deck find no marker, placement and netlist equivalence pass, every metal
density window is within limits, the diodes take 4.8% of their 2% budget, one pass
took 18.7 minutes without the router's 16.3, and the replay of all 92,845 records on
the start gave an identical block. Open: the double-cut share (88.3% against 95%) and
the dont-touch `test_mode`, the one antenna net left (its 12 deck markers are that
net's). The tool's own extraction and timing equal signoff's on every endpoint of the
start and the finished block in every scene (`runs/correlation-core.md`, measured
before the release).

On the CI block (core-small, 11,681 cells, four SRAMs, both modes) the tool cleared
all 28 OpenROAD antenna nets (the deck found none at the start) with 22 diodes, left
one density window (Metal2 at 34.14% against 35%, kept out for timing), doubled 87.07%
of the signal vias, made no endpoint fail, kept every other bar, took 9.8 minutes for
a pass and replayed all 63,240 records to an identical block.

Earlier runs of the core (commits 199e48e, 74b181b and 4572d8a) are in
`runs/core-clean-rebuild.md` and `runs/core-finish.md`; their figures were the same
except those the release changed (setup WNS +0.093 ns, 18 diodes).

## Known issues

Each item names the bar or part it concerns. A key in backquotes (`block:bar`) marks
a missed acceptance bar that `tools/bars.py` accepts as listed.

- Double-cut share (`core:double_cut`, `core-small:double_cut`). The via stage
  doubles 88.3% of signal vias on the core and 87.87% on core-small against
  the bar of 95%, after four attempts: the kit's double-cut vias in place (63% to 76%
  on the first blocks), generated two-cut pairs on the line of the router's cut with
  their own minimal metal (82%), pairs beside the cut or moved within the pin (88.3%
  on the core, the release's method), and rerouting the nets whose wires block a planned pair
  (`runs/double-cut-neighbours.md`). The last raised the core's share in the stage
  from 88.29% to 89.35%, but closing's deck found seven new Metal2 and Metal3 spacing
  markers and undid all three reroutes with their dependents (88.16% at the end), so
  it is off by default (`vias.neighbour_reroute`); the markers' cause is not found.
  95% leaves room for 5,243 single vias on the core, and the pin, rule, macro and
  dont-touch leftovers alone are 4,853 (4.6%). Of the 7,403 `neighbor` leftovers,
  3,305 are Via1 beside a cell's own shapes, which no reroute moves, so clearing every
  net-blocked via would reach about 92.2%. The pin-blocked Via1 at another access
  point of its pin was not built. Every single via is reported with its blocker
  (`doc/stage-vias.rst`).
- Antenna leftovers (`core:antenna_openroad`, `core:antenna_deck`). On the core one
  violating net is left, `test_mode`, which is dont-touch; the kit deck's 12 markers on
  the finished core are all on that net. The stock baseline put a diode on it only
  after the flow lifted the flag. It is reported with its blocker. On core-small the
  clock mux sits beside the `test_mode` port, and no antenna violation is left.
- Metal density (`core-small:density_metal`). On core-small the fill stage leaves
  Metal2 at 34.21% against the deck's 35% global minimum: the filler it lacks would
  lie within the timing keep-outs of nets with little slack (blocker `timing`). Every
  other metal layer reaches 36% or its own limit.
- TNS bar on core-small (`core-small:tns_cost`). CI builds no stock baseline for
  the small block, so the TNS bar against the baseline is judged on the full core
  only.
- Front-end density. The tool writes Activ and GatPoly filler as a GDS overlay
  (`<block>.frontend_fill.gds`) that the streaming step merges, and `trefoil replay`
  writes the same overlay. A flow that streams the finished DEF without the overlay
  fails the kit's AFil.g rule, as the start, the baseline and the reference do.
- Coupling neighbours. Via and fill records name the nets that extraction changes
  (none left unnamed on core-small, 2 on the full core against 19,795 before the
  change; the judge owns such a net through coupling), but they name more than change:
  a via record names about 36 nets against 11 that couple to it, and a fill record
  every net within 5 um on any layer. Tracing then blames more records than needed
  when a batch fails, which costs probes. It was not exercised, since no batch failed
  on either block.
- Core size. The full core has 17,065 standard cells against an estimate of about
  30,000, and was neither padded nor cut. The CI configuration has 11,595, 68% of the
  full core and not under half of it, since the pipeline is most of the logic and no
  parameter of the core shrinks it (`runs/core-small-reduced.md`).
- The core's bench does not reach signoff's mutants bar of 85% (25 of 30 caught on
  the earlier CI configuration, 22 of 30 on the full core, in a run on copies of the
  configurations; not run again on the reduced CI configuration).
  The survivors are illegal decodes that the programs never execute, guards with
  no effect at the ports, and replacement choices that change only refill order.
- CI time. `.ci/run` passed in 15.4 minutes in a fresh clone of commit ec9a8b5 with an
  empty HOME on an otherwise quiet machine, within the aim of twenty. At the release
  1.0 commit it took 21.5 minutes beside the full-core release run (load about 20 on 15
  cores), so the aim holds only when CI has the machine to itself. At release 2.0 (a fresh
  clone of `66de32a`) it passed in 39.1 minutes beside the drop's judge and the L2's
  tool run. At `105865c` it passed in 49.6 minutes in a fresh clone with an empty HOME
  (load 1 to 7): the unit tests took 27.7 minutes (685 tests, 37 more than before the
  release 2.1 work) and core-small's pass 23.2 minutes beside them, against 9.8 minutes
  in release 1.0. Why core-small's pass grew was not traced; the via stage took 683 s
  of it in an earlier rehearsal. At `380a9f8`, with the blocks of the reset crossing
  change, it passed in 77.0 minutes beside other runs (load 14 to 44): unit tests 31.5
  minutes, core-small's pass 30.5 minutes (`runs/reset-crossing.md`). At `17f7741`
  (the completion mend and the new flow settings) it passed in 95.2 minutes in a fresh
  clone with an empty HOME beside the L2's and the core's runs (load 45 to 70): 688
  unit tests passed and one listed failure in 36.6 minutes, 9 of 9 faults caught,
  core-small's bars met or listed with a pass of 24.0 minutes. The commits of the
  reset path fix had no rehearsal of `.ci/run`: in a clone, `make unit` passed (688
  and one listed failure in 21.7 minutes, then the judge's 21), `core-small-start`
  and `core-small-bars` passed (11.8 and 87.2 minutes beside the other block runs,
  load 20 to 55), and `make faults` caught 9 of 9.
- The tool's DRC layout carries `metal1_pin_Offgrid` markers at macro pin corners
  (1,024 on core-small) that signoff does not see in the flow's stream. They are the
  same at the start and the end, so closing never counts them as new, but they are
  noise in its reports.
- The drop's antenna repair (`core-drop:antenna_openroad`, `core-drop:antenna_deck`).
  In release 2.0, 41 of 48 antenna nets were left on the drop (34 deck markers), 42
  of the 45 leftovers naming one protected endpoint, an instruction cache address pin
  (`u_way0.data` `A_ADDR[9]`, +0.0102 ns at the start), at -0.0056 ns. The cause
  was found (review rows U3 and U5): the timing workers kept an undone trial batch,
  and one applied batch's first violation was stamped on all its records. Both are
  fixed and the antenna timing policy is built, but the drop's antenna stage was not
  run to its end with them: members of an applied batch that leave their violation
  undo the whole batch and route it again (review row U10, 14 router calls before the
  run was stopped), and every router call moves the core clock's root nets (U9).
- The antenna timing policy's default budget of 0 on a start that fails setup means
  that the antenna stage's spend must be paid back by later stages' gains, or
  `finish` exits with status 1. The measurement leaves the coupling of a member's new
  wire onto a net that the router moved elsewhere in the reference, where only the
  stage end sees it. The retry before the `timing` blocker (P6), the promotion of
  refused unranked nets (P7), the swap of a chosen member (P5), the replay verdict on
  a new netlist (P8) and the grounded variant's lowered limits (P12) have no test of
  their own.
- Shorts from replayed records (`core-drop:drc`). Release 2.0's finished drop has 21
  router markers, 6 of them shorts on Metal3 to Metal5, where the start had none: a
  replayed record wrote the wires recorded on the core, and neither replay nor
  closing checked them against other nets. Replay now checks written wires and diode
  pins against other nets, and closing runs the router's check between nets: the
  core's list on the drop's start rejects the three diodes at fault (19 records in
  all) and leaves no router marker, and closing's check finds all 23 new markers on
  release 2.0's finished drop (`runs/replay-shorts.md`). The drop has not been
  finished again, so the bar stays listed.
- Replay of a replaying run's list (`core-drop:replay`). `trefoil replay` of release
  2.0's finished drop list on the drop's start rejected 78 of 101,959 records. The
  cause was the order in which `finish --replay` undid the records that the timer
  refused (review row U6), now fixed: a drop finished by the fixed tool with antenna
  reroutes off replays all 101,943 records to an identical block. The drop has not
  been finished again with its own settings, so the bar stays listed
  (`runs/replay-replaying.md`).
- Double-cut share on the drop (`core-drop:double_cut`): 87.23%, for the causes
  given for the core above.
- Slew on the drop (`core-drop:electrical_slew`): 7 violations against the start's
  6; the added one was not traced.
- Pass time on the drop (`core-drop:run_time`): 52.2 minutes without the router's
  36.5, against 40, on a machine shared with two other runs (load 12 to 15 on 15
  cores). The antenna stage took 21 minutes outside the router for its ranked nets.
  On the core the same pass took 18.7 minutes on a quiet machine.
- The drop's start. Release 2.0's start (ECO version 4) failed setup by 1.520 ns at
  the slow corner on 51 endpoints, its repair made on the placement estimate only.
  The frozen start is now version 5, repaired again on the routed block's extracted
  parasitics, and fails setup by 0.946 ns on 76 endpoints (TNS -32.39 ns against
  -23.86 ns). That repair times the nets it changes with no wire, because their
  parasitics are dropped when a cell on them is edited and the session has no global
  routes; a probe with the database's guides loaded reached -0.646 ns. Its worst
  path runs through the counter select's buffer chain and an unchanged hold delay
  cell on the writeback result, which the ECO may not remove or move
  (`runs/core-drop-start.md`). The tool's release 2.1 run on version 5 was stopped in its antenna stage (review row V2).
- The drop's start has 5 fanout violations (clock leaf buffers with 9 loads against
  8): the patch attaches some new clock leaf buffers to leaf nets of the tree
  instead of its branches.
- Drop size. The drop changes 1,432 cells (1,186 added, 246 removed) against the
  requirement's few hundred; synthesis alone adds 846 cells and 131 flip-flops for
  the two 64-bit counters, and the patch now copies only the counters' own logic.
- A replayed antenna record that makes an endpoint that passed fail can stay: on a
  unit block a replayed jump that fails the output by 0.9 ps was kept, the antenna
  stage end named it without undoing it, and the run ended with exit 1 (review row
  U13; its test in `test_replay_replaying` is listed as a known failure).
- A diode record's undo, and its rejection in replay, put back the filler cells it
  had removed without connecting their supply pins (review row U11).
- Pass time on the core (`core:run_time`). The release 2.1 run took 60.3 minutes for a
  pass against 40, met in release 1.0 (18.7 minutes): a regression. The antenna stage took
  2,212 s outside the router (248 s in release 1.0) measuring each of 305 candidates of its
  45 ranked nets alone, on a start that passes every scene, and spent no TNS (review row
  V1). The machine was shared with the drop's and the L2's runs (load 15.8 on average).
  On the core start of the reset crossing change, which fails setup, the pass took 90.4
  minutes (antenna stage 2,202 s outside the router), with the load at 27 to 33. On
  the start of the completion mend it took 80.0 minutes (antenna 749 s outside the
  router, closing 2,513 s) at a load near 50; no stage was timed alone.
- Release 2.1 runs not finished. The L2's and the drop's tool runs were stopped in their
  antenna stages (3 hours 49 minutes and 3 hours 4 minutes), so neither block is judged with
  release 2.1; the L2's bars below are release 2.0's. On the L2 the policy's measurement
  (about 6 s a probe, 7,005 s in ten trial rounds) outgrew the router (V1); on the drop the
  router's moves of other nets, the clock's root nets among them, broke a protected endpoint
  at +0.0004 ns in 35 of 43 trial rounds, and the calls came down to one or two nets each
  (V2, U9). No stage time of the three runs was
  measured alone on a quiet machine (`runs/release-2.1.md`).
- The drop's start (`runs/reset-path.md`). It fails setup by 0.2590 ns on 7 endpoints,
  instruction cache address pins that also bind the core start. Its repair on the
  routed block's extracted parasitics reached +0.973 ns, and routing the nets it
  changed, timed on their placement estimate until then, lost 1.23 ns. The extra
  repair rounds that `drop_start.sh` runs while the block fails setup stopped OpenROAD
  with SIGSEGV in the global router's callback (`grt::GlobalRouter::addDirtyNet`) on
  both starts tried, and are taken back, so the start is the first round's.
- The core start's setup (`runs/reset-path.md`). Built with the SDC of `2c417b4`, the
  start meets setup by +0.2382 ns, less than the +0.9769 ns stated for the start of
  the completion mend with the same flow settings. Its worst path runs through a hold
  delay cell (0.71 ns) that hold repair put on an instruction cache address path
  after the clock tree, where the estimate after global routing read +0.908 ns: the
  cause of review row X2 again, which the setup margin of 0.9 ns did not hold off on
  this placement. No further attempt was made in this round.
- The L2's `rc.tcl` repeats the core's line for line with other corner scales; one
  file with a capacitance factor would serve both. The drop and the L2 were not
  finished by the tool on the new starts.
- The reset sweeps model one delay per flip-flop and no metastability, sweep one
  reset at a time around one transfer of each kind, and cannot see a mixture that
  stays inside a block (the testbench README pages).
- The reset sweeps do not include the falling clock edge at which the completion
  enable samples the reset (swept once by hand, passing), and `make l2-tb-resets`
  takes about 58 minutes on a loaded machine (the testbench README pages).
- Pass time after the fixes. The via stage's antenna check (1,046 s to 55 s on the
  L2), fill's region tests and closing's marker comparison were fixed, and the router
  cuts guides before its slow pass (one L2 call 2,668 s to 1,225 s). No whole L2 or
  drop pass was run with them; the L2's antenna stage outside the router (2,486 s, a
  whole-block extraction and timing after each of its 22 router calls) alone exceeds
  the 40 minutes (`runs/pass-time-l2.md`).
- The L2's bars (`l2:antenna_openroad`, `l2:antenna_deck`, `l2:double_cut`,
  `l2:tns_cost:func/slow_1p08V_125C`, `l2:tns_cost:test/slow_1p08V_125C`,
  `l2:run_time`). The tool's first run on the L2 ended after 5.7 hours (exit 0), 3.6
  of them in 22 antenna router calls, 3 of which spent 13 to 44 minutes in one
  single-threaded pass of the detailed router (`runs/l2-finish.md`, review row U2).
  Judged in the clone of `1dcecfb`: 13 of 315 antenna nets are left (112 deck
  markers; 11 of the 13 blocked by timing, the start failing setup), 83.96% of the
  signal vias are double cut, setup TNS at the slow corner improved by 0.240 ns
  where the stock baseline's clock-leaf diodes gained 0.250 ns (review row U1), and
  the pass took 120.6 minutes against 40. Its list replays on the start to an
  identical block, and the tool's timing equals the judge's on every endpoint.
  The L2 has 29,324 standard cells against an estimate of about 24,000 (4,207 tie
  cells and 2,676 hold buffers among them) at 69.0% utilisation, and runs at 17.2
  ns, where that start failed setup on 3 endpoints by 0.217 ns (1.3% of the period);
  the present start meets it (`runs/reset-completion.md`).
