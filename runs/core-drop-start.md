# Core after its netlist drop: start and baseline

The drop is the full core with the base counters (`CORE_COUNTERS`, see the core specification, section "Base
counters"). Its start is the routed core start with the change brought in as a functional ECO: the unchanged cells
stay where they are, and only what changed is placed and routed. The baseline is the core's stock baseline
(`baseline.sh`: the stock post-route antenna loop, filler cells and density fill) on the drop's start. The figures
below come from a clean clone of commit `1dcecfb`, where `make core-drop-start` and `make core-drop-compare`
(tests/cases/core/Makefile.inc) made and judged both. The core's start and its finish by the tool were made in a
clean clone of `cf6db97`, whose core sources, flow and tool are those of `1dcecfb`, and copied into the build
folder: the stages' digests matched ("up to date"). That core start has the first release's cell area (219,140
um2), and its finish the first release's 39 diodes.

## RTL and synthesis

The default configuration still synthesizes to the first release's netlist. The synthesis of the edited RTL
without the define was compared with `build/core/results/ihp-sg13g2/core/base/1_2_yosys.v`: every cell and
connection is the same (a `diff` with the attribute lines removed is empty). Only the `src` attributes differ,
because lines of `cpu_core.sv`, `cpu_core_full.sv` and `cpu_pipeline.sv` moved. A first version that added the
counter terms to the existing decode, hazard and writeback expressions gave 159 more cells without the define.
The terms fold to constants, so the likely cause is that the cells elaborated for them change the order in which
ABC sees the block, and ABC then maps it differently; moving lines alone changed nothing. The base
expressions are therefore kept as written under new names (`writes_rd_base`, `legal_base`, `load_use_base`,
`wb_write_data_base`), and a generate block joins the counters to them or passes them through.

| netlist | cells | flip-flops |
| --- | --- | --- |
| core (first release) | 12,409 | 1,170 |
| drop | 13,255 | 1,301 |

The counters were first written as two 64-bit increments. The first routed start missed setup by 25.8 ns on
`cycle_count[0]` to `cycle_count[56]`, because ABC's area mapping makes the increment a ripple chain. They now count
in 16-bit segments, a segment stepping when every segment below it is all ones, which gives the same values. A
review of the retire condition before the bench was written found that an instruction cache miss marker completes
in writeback and would have counted as retired. It is excluded.

## Bench

The bench gained the program `counters` and a `drop` top in `run.sh` (the full top built with `CORE_COUNTERS`,
`runs_drop.txt`). `instret` values are compared exactly with the generator's simulator, and cycle counts are
bounded by the bench's own count of core clock edges. Verilator, `tests/cases/core/tb/run.sh full verilator` and
`run.sh drop verilator`:

| configuration | runs | result |
| --- | --- | --- |
| full (default) | 12 | 12 passed |
| drop | 14 (the 12, and `counters` with `+seed=13`, `+seed=14 +waits=0`) | 14 passed |

With the retire condition put back to `wb_complete` alone (on the first, 64-bit counters), both `counters` runs
failed (10 errors each, the first `instret` 2 where 1 was expected). `signoff run signoff/core-drop.toml --only design,bench` passed, with
`+test=counters +seed=13` in place of `+test=arithmetic +seed=2 +waits=0` in `designs/core-drop.json`. Icarus was not
run on the drop.

## Method

No tool computes the patch. `tests/cases/core/eco/patch.py` reads the core's and the drop's synthesized netlists
(Yosys JSON) and the routed start (`dump_db.py`), and writes the patch as plain odb commands (`patch.tcl`), with a
summary (`patch.json`), under `build/core-drop/eco`.

1. Registers, macros, named cells and ports are matched by name. A register that synthesis merged under another
   name is matched by the names of its output net.
2. Every net of both netlists is simulated on 4,096 random patterns from the same register, macro and port
   values. Each net of the drop is paired with a net of the core of the same values, and ABC (`fraig` on a miter
   of all pairs) proves which pairs are equal. A second round holds the new registers at zero, which finds the
   nets that differ only through them.
3. The nets named with `--point` (here `u_core.regfile_write_data*`, where the counter value joins the writeback
   result) are the rectification points. The old net of each is driven by a copy of the new logic behind the
   point, and its old driver is moved to a fresh net that the copy reads where it needs the old value. Old nets of
   the same values, or of the complement, get a copy of the last gate or an inverter, and where the complement
   stands in front of the point it is rectified instead, through an inverter.
4. The rectified netlist is matched and proved again. Registers, macro pins and ports whose next state still
   differs are rewired to a copy of their new fan-in cone, down to proved nets. New registers keep their RTL
   names; new gates are `eco_r*` (rectification) and `eco_c*` (cones), new nets `eco_net_*`.
5. Old cells left driving nothing are removed. Each new cell is seeded at the mean of the pins it connects, leaving
   out clock, reset and wide nets. A connection to an old net goes to the nearest net behind the same driver
   through buffers (the repair and hold buffer trees), with a cost for each load above eight. The new flip-flops
   hang in groups of eight on new leaf buffers (`eco_clkbuf_*`, the tree's `sg13g2_buf_16`), each on the nearest
   branch of the clock tree with room.

`tests/cases/core/flow/drop_eco.tcl` then runs as a flow variant (`start` of `build/core-drop`):

1. Fillers are removed and the patch applied (`global_connect` after it). Every unchanged placed cell is `LOCKED`.
2. `global_placement -skip_initial_place` at the flow's `PLACE_DENSITY` (0.65) moves the new cells alone from their
   seeds, and `detailed_placement` legalizes them.
3. The new logic is repaired as the stock flow repairs it after placement: `repair_design`, then `repair_timing`
   for setup and for hold, on the placement estimate, with no buffer removed (`SKIP_BUFFER_REMOVAL`), so that no
   unchanged cell goes. An unchanged cell that the repair resized wider than its place gets its master back, and
   setup is repaired once more with those cells dont-touch (two rounds). `detailed_placement` legalizes the new
   cells and buffers again, and the script stops if an unchanged cell moved.
4. Every net that the router draws (signal, clock and reset nets) whose pins differ from the start, and every net
   of a cell resized in place, loses its wires. Those nets alone are given to `global_route -allow_congestion`,
   which counts the wires of every other net as blockages, without the flow's layer adjustments. `detailed_route`
   runs with the flow's arguments.

ORFS then places filler cells and writes the final files (`do-5_3_fillcell do-5_route do-5_route.sdc do-finish
do-gds`, no antenna repair, no fill). The section "ECO versions" below gives the versions that led here and what
each was judged at.

While the patch was developed, each version was checked before placement with `signoff run signoff/core-drop.toml
--only equiv` on the patched, unplaced database, which caught one fault (below). The judged start's check passed.

Limits: the points are named by hand, from the RTL change. Without them the patch copies every cone that the
writeback result reaches (4,515 gates at the first attempt); an automatic choice of points (where logic from the
new registers last joins a net matched at zero) chose 365 points and copied more. The match needs the routed
block's cells to keep their synthesis names and logic (resized cells and added buffers are fine; a restructured
gate is not matched and its cone is copied). Removed registers are refused. Simulation only proposes pairs;
every accepted pair is proved, and the final equivalence check covers the whole block.

## The patch

From `build/core-drop/eco/patch.json` (the proof rounds took about 10 s, the whole patch with the netlist and
database dumps about 30 s):

| figure | value |
| --- | --- |
| gates of the drop's netlist, proved equal to a core net | 5,827 of 11,897 |
| proved equal with the new registers at zero (candidates for points) | 2,129 more |
| rectification points (named), their duplicates and complements | 32, 22 |
| proved equal after rectification | 7,975 |
| pins of existing registers and macros rewired | 145 (`id_instruction`, `id_pc`, `fetch_address`, the instruction cache addresses, the register file read addresses, five decode flags) |
| cells added: rectification, cone copies, flip-flops, clock leaf buffers | 1,586: 409, 1,022, 137, 18 |
| cells removed, as left without loads | 845 |
| drivers moved to a fresh net | 2 |

The rewired pins are those behind the load-use stall (`id_*`, `fetch_address`, the instruction cache and register
file read addresses) and behind the decode of a legal instruction that writes `rd`. Their new cones are copied
whole, since no core net was proved equal to the new stall or decode terms.

## ECO versions

Each version was run with `make core-drop-start CORE_DROP_BASE=` and, where the table gives judged figures,
judged with `make core-drop-judge-start`; the setup figures are the slow corner's in the func mode (the test
mode's are the same). The placement estimate is the flow's own (`estimate_parasitics -placement`, slow corner),
written by the script to `reports/.../start/eco_timing.rpt`. The routed length ratio is the total routed length
of the nets named `eco_*` or `*counters*` over their total half-perimeter, from the routed database.

| version | commit | placement and routing | placement estimate after repair | routed length ratio | judged setup WNS / TNS, failing endpoints |
| --- | --- | --- | --- | --- | --- |
| 1 | `cf6db97` | legalized from the seeds; every resized unchanged cell given its master back after repair; full global route of every net with the flow's layer adjustments | not written | not measured | -11.305 ns / -1,069.5 ns, 280 of 2,177; 12 clock nets open |
| 2a | not committed | as 1, only cells resized wider than their place given their masters back, setup repaired around them | -0.506 ns | 1.93 (up to 19 for one net) | not judged; -11.002 ns by the global route's estimate |
| 2b | not committed | as 2a, only the nets to route given to the global router, without layer adjustments | -0.506 ns | 2.04 (up to 26) | not judged (see "What failed") |
| 3 | `42d542e` | as 2b, the new cells spread by `global_placement` first | +0.018 ns | 1.06 | -1.455 ns / -20.62 ns, 47 of 2,177; 12 clock nets open |
| 4 | `1dcecfb` | as 3, clock and reset nets with changed pins routed again too | +0.018 ns | not measured | -1.520 ns / -23.86 ns, 51 of 2,177 (the start below) |

Version 1 was the first start of this record's earlier revision and was judged again from a clean clone of
`cf6db97` on the day of the release (the same figures). Its worst path ran through copied cone gates whose nets
the global router had sent around a congested spot: one two-pin net of `eco_c765` carried 0.514 pF. In
versions 2a and 2b the new nets were routed at about twice their half-perimeter, up to 2,780 um for a net of
106 um, with guides reaching across the instruction cache macros. Counting the block's own wires as blockages
instead of routing them again (2b) did not change that; the global router still found an overflow of 742 for
the 2,935 nets it routed (801,172 um). The nets' ends lay in a few bins of the pipeline's logic between the
register file banks, where the legalizer had packed the new cells from their seeds: Nesterov placement of the new
cells alone started from an overflow of 0.65 and ended at 0.10 with a shorter wirelength, and the global route
of version 3 had no overflow (324,302 um for 2,734 nets).

Versions 1 to 3 compared only signal nets with the start to choose the nets to route, so the twelve clock nets
that gained a leaf buffer kept their old wires, and the leaf buffers' inputs were open. Signoff's parasitics
check found it in both judged versions (12 nets with partial parasitics, the leaf buffers absent from their
SPEF sections), and the tool refused the start of version 3 as input (`timing: 12 net without parasitics`, exit
2). Version 4 routes clock and reset nets too.

## Start

Version 4, made and judged in a clean clone of `1dcecfb` (`make core-drop-start`, then `make core-drop-compare`,
with the core's start and finish copied from a clean clone of `cf6db97`, whose core inputs are the same: both
stages reported "up to date"). The legalizer moved no unchanged cell; 38 unchanged cells that the repair had
resized wider were given their masters back, none was resized in place, and none was removed. 2,746 nets were
routed again: the global route had no overflow (328,600 um), and the detailed route left no marker after its
fifth pass (715 s on 10 threads). `runs/core-drop-placement.png` is the flow's own final placement image of this
start (`reports/ihp-sg13g2/core/start/final_placement.webp.png` in `build/core-drop`), reduced with `convert IMAGE
-resize 1000x -colors 32 -strip PNG8:runs/core-drop-placement.png`. Beside the core's start:

| figure | core start | drop start |
| --- | --- | --- |
| standard cells / area | 17,097 / 219,140 um2 | 18,241 / 236,195 um2 |
| setup WNS / TNS, slow, func and test | +0.166 ns / 0 | -1.520 ns / -23.86 ns, 51 of 2,177 endpoints |
| setup WNS, typical / fast | +4.701 / +4.812 ns | +3.711 / +4.812 ns |
| hold WNS, fast / typical / slow | +0.096 / +0.176 / +0.322 ns | +0.095 / +0.176 / +0.302 ns |
| slew, capacitance, fanout violations | 0, 0, 0 | 6, 0, 6 |
| nets breaking the LEF antenna rules / kit antenna deck markers | 50 / 34 | 48 / 34 |
| density markers (no fill) | 8 | 8 |
| router DRC markers, other KLayout DRC markers | 0, 0 | 0, 0 |
| signoff placement / equiv / parasitics | pass / pass / pass | pass / pass / pass |

From the judge's log (`build/core-drop/judge/start/signoff.log`):

    fail setup/func/slow_1p08V_125C: -1.5196 ns (at least 0), u_core.u_pipeline.wb_address[0]$_DFFE_PN_/Q to u_core.u_icache.ways.u_way0.tag.u_sram/A_ADDR[4]; 51 of 1763 endpoints miss, by 23.86 ns in all
    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.u_regfile.macro.u_bank_a/A_DIN[18] 0.8396 ns (at most 0.5952), ...
    fail fanout/func/slow_1p08V_125C: 6 pins over; worst eco_c350/X 10 (at most 8), eco_c351/X 10 (at most 8)

The worst path runs from the writeback address through the rectification gates behind the writeback result
(`eco_r46` to `eco_r51`, with an old hold buffer, `hold7507`, 0.71 ns, between them) and the old forwarding and
address logic to the instruction cache's tag address. The repair met setup on the placement estimate (+0.018 ns),
which takes every unchanged net at its estimated length rather than its routed one; the 1.5 ns between that and
the judge is the ECO's open item. The start is the drop's start as a block owner would receive it from this
flow: it fails setup by 13% of the period on 51 endpoints, so the tool's setup bars on it are read against that.

## Baseline

The core's stock baseline (`baseline.sh drop`) on the start above, in the same clean clone: the stock post-route
antenna loop put 123 diodes in one round, its detailed route left no marker after the fifth pass, and
`check_antennas` found nothing more; filler cells, density fill and the final stage followed (478 s in all).

| figure | start | baseline |
| --- | --- | --- |
| nets breaking the LEF antenna rules / kit antenna deck markers | 48 / 34 | 0 / 0 |
| density markers | 8 | 5 |
| antenna diodes / area | 0 | 123 / 670 um2 (0.28% of the start's 236,195 um2) |
| signal vias, single / double cut | 116,697 / 0 | 117,040 / 0 |
| setup WNS / TNS, slow, func and test | -1.520 / -23.86 ns, 51 endpoints | -1.711 / -25.23 ns, 54 endpoints |
| setup WNS, typical / fast | +3.711 / +4.812 ns | +3.611 / +4.812 ns |
| hold WNS, fast / typical / slow | +0.095 / +0.176 / +0.302 ns | +0.096 / +0.177 / +0.305 ns |
| slew, capacitance, fanout violations | 6, 0, 6 | 6, 0, 6 |
| router DRC markers, other KLayout DRC markers | 0, 0 | 0, 0 |

From `build/core-drop/judge/baseline/compare_start.md` (`make core-drop-compare`; the test mode's figures are the
func mode's):

| corner | check | TNS cost of the baseline | failing, start / baseline | slack lost | worst loss |
| --- | --- | --- | --- | --- | --- |
| slow_1p08V_125C | setup | 1.374 ns | 51 / 54 | 18.26 ns | 0.266 ns |
| slow_1p08V_125C | hold | 0 | 0 / 0 | 6.57 ns | 0.174 ns |
| typ_1p20V_25C | setup | 0 | 0 / 0 | 10.63 ns | 0.158 ns |
| typ_1p20V_25C | hold | 0 | 0 / 0 | 3.56 ns | 0.096 ns |
| fast_1p32V_m40C | setup | 0 | 0 / 0 | 6.30 ns | 0.102 ns |
| fast_1p32V_m40C | hold | 0 | 0 / 0 | 2.07 ns | 0.060 ns |

Three endpoints that pass in the start fail in the baseline, in each mode, all instruction cache address pins at
the slow corner (`u_way0.data` `A_ADDR[9]` +0.010 to -0.014 ns, `u_way1.data` `A_ADDR[1]` +0.095 to -0.006 ns,
`A_ADDR[6]` +0.013 to -0.016 ns). The stock repair costs 1.374 ns of setup TNS at the slow corner, so the tool's
setup TNS bar on the drop is a cost below that there, and none at the typical and fast corners.

## Run times

From the clean clone of `1dcecfb`, with the L2's tool run and another drop run sharing the 15 cores (load 12 to
15):

| step | time |
| --- | --- |
| patch (netlist and database dumps, matching, proofs, odb commands) | about 30 s |
| patch applied / global placement of the new cells / legalization | 0.2 s / 7.4 s / 0.5 s |
| repair: design / setup / hold / setup around restored cells (two rounds) / legalization | 4.5 s / 63.0 s / 14.0 s / 25.2 s / 0.3 s |
| global route of the 2,746 nets / detailed route, 10 threads | 6.0 s / 715 s |
| filler cells and final stage | about 150 s |
| core-drop-start stage | 1,015 s |
| core-drop-baseline stage | 478 s |
| judge of the start / of the baseline | 599 s / 795 s |

## Not run or open

* The start fails setup at the slow corner by 1.520 ns on 51 endpoints. The repair met setup on the placement
  estimate, which takes the unchanged nets at their estimated length; a repair on the routed block's own
  parasitics, or with the unchanged nets' routed lengths, was not tried.
* Six fanout and six slew violations remain at the start: `eco_c350` to `eco_c355` drive ten loads each, and
  the register file's `A_DIN[18]` pins see a slew of 0.84 ns. The repair does not see them on the placement
  estimate.
* Rectification points are chosen by hand; the stall and decode changes are copied as whole cones.
* Icarus runs of the drop, the drop's gate-level simulation, coverage and mutants, and a full `signoff run` of
  `signoff/core-drop.toml`. Only the judge's groups (timing, antenna, routing, placement, equiv, drc, parasitics),
  `frozen`, `design` and `bench` were run.
* `signoff run signoff/core-drop.toml --only frozen` on this start failed at the release commit, on its except
  list, which was an earlier patch's (59 removed cells missing, 41 names matching nothing); no cell moved. With
  the list generated from the patch (`tests/cases/core/eco/frozen_except.py`, commit `7a49f3d`) it passed:
  `cells_added=1989 cells_removed=845 cells_resized=0 cells_moved=0 nets_rerouted=4114`.

## What failed on the way

| attempt | failure | fix |
| --- | --- | --- |
| default configuration with the counter terms in the existing expressions | 159 more cells without the define | base signals and a generate block, netlist identical |
| structural hashing of the two netlists | ABC remaps the whole block: about 10,000 of 11,900 gates unmatched | simulation and ABC proof of equal nets |
| `freduce` on both netlists in one Yosys module | not finished after 20 minutes | own simulation and one ABC `fraig` miter (about 10 s) |
| first rectification (first changed nets) | combinational loop through a matched net behind a point | points' fan-out excluded from matches, then points named by hand |
| ECO script, first run | every new cell `LOCKED` (a global variable overwritten), DPL-0033 | own name for the dictionary of new cells |
| `remove_fillers` before the patch | the legalizer never saw the new cells | fillers removed by odb |
| first patch | `signoff equiv` failed: the load-spreading step had moved a new cell's output pin to a buffer-tree net | output pins keep their net |
| first routed start | setup -25.8 ns (64-bit carry chain), fanout 123 on one clock leaf and 131 on one reset net | 16-bit segments, new leaf buffers, load cost |
| repair after the ECO placement, old cells dont-touch | RSZ-3006, no buffer before a dont-touch load | left out |
| repair with old cells' masters restored afterwards | `global_route -end_incremental` crashed (SIGSEGV in updateDirtyRoutes) | left out |
| full `global_route` on the routed block | overflow 404, GRT-0116 | incremental global route kept |
| first drop start (this record's earlier revision) | setup -11.3 ns: the new cells packed into a few bins, their nets routed around them at up to 19 times their length | new cells spread by global placement (versions 2 and 3 above) |
| ECO versions 1 to 3 | twelve clock nets open: only signal nets were compared with the start | clock and reset nets compared and routed too (version 4) |
| judging version 2b | `make core-drop-judge-start` started before the start's stage had written its stamp; the judge's make ran the start again, which emptied the results of the running one | judges started only after the start's stage ends (the release scripts wait for it) |
