# Core after its netlist drop: start and baseline

The drop is the full core with the base counters (`CORE_COUNTERS`, see the core specification, section "Base
counters"). Its start is the routed core start with the change brought in as a functional ECO: the unchanged cells
stay where they are, and only what changed is placed and routed. The baseline is the core's stock baseline
(`baseline.sh`: the stock post-route antenna loop, filler cells and density fill) on the drop's start. They were
made with `make core-drop-start` and `make core-drop-baseline` and judged with `make core-drop-judge-start` and
`make core-drop-judge-baseline` (tests/cases/core/Makefile.inc), all with `CORE_DROP_BASE=` so that the existing
core start was taken as it is (its stamp still counts), since the RTL edit changes the core stages' input digest.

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

`tests/cases/core/flow/drop_eco.tcl` then runs as a flow variant (`start` of `build/core-drop`): fillers removed,
the patch, `global_connect`, `detailed_placement` with every unchanged cell `LOCKED` (`PLACED` again after), a
check that no unchanged cell moved, `odb::dbWire_destroy` on every net of the patch and of a new cell, a full
`global_route -allow_congestion` with the flow's layer adjustments, and `detailed_route` with the flow's arguments.
ORFS then places filler cells and writes the final files (`do-5_3_fillcell do-5_route do-5_route.sdc do-finish
do-gds`, no antenna repair, no fill). The incremental global route (`-start_incremental` before the patch,
`-end_incremental` after the wires are destroyed) routed the first, larger patch, but crashed on the final one (see
below), so the router now works from new guides for every net.

While the patch was developed, each version was checked before placement with `signoff run signoff/core-drop.toml
--only equiv` on the patched, unplaced database, which caught one fault (below). The judged start's check passed.

Limits: the points are named by hand, from the RTL change. Without them the patch copies every cone that the
writeback result reaches (4,515 gates at the first attempt); an automatic choice of points (where logic from the
new registers last joins a net matched at zero) chose 365 points and copied more. The match needs the routed
block's cells to keep their synthesis names and logic (resized cells and added buffers are fine; a restructured
gate is not matched and its cone is copied). Removed registers are refused. Simulation only proposes pairs;
every accepted pair is proved, and the final equivalence check covers the whole block.

## The patch

From `build/core-drop/eco/patch.json` (the proof rounds took 10 s, the whole patch with the netlist and database
dumps about 30 s):

| figure | value |
| --- | --- |
| gates of the drop's netlist, proved equal to a core net | 5,923 of 11,942 |
| proved equal with the new registers at zero (candidates for points) | 2,125 more |
| rectification points (named), their duplicates and complements | 32, 22 |
| proved equal after rectification | 8,075 |
| pins of existing registers and macros rewired | 145 (`id_instruction`, `id_pc`, `fetch_address`, the instruction cache addresses, the register file read addresses, five decode flags) |
| cells added: rectification, cone copies, flip-flops, clock leaf buffers | 1,550: 424, 978, 131, 17 |
| cells removed, as left without loads | 827 (605 synthesis gates, 100 `place*`, 89 `wire*` and 33 `hold*` buffers) |
| drivers moved to a fresh net | 2 |
| unchanged cells moved by the legalizer | 0 |
| nets whose wires were destroyed (the patch's and those of new cells) | 2,158 |
| nets whose wiring differs from the core start (signoff's `nets_rerouted`) | 3,716 |

The rewired pins are those behind the load-use stall (`id_*`, `fetch_address`, the instruction cache and register
file read addresses) and behind the decode of a legal instruction that writes `rd`. Their new cones are copied
whole, since no core net was proved equal to the new stall or decode terms.

## Start

The start routed with no router DRC marker: 10,045 markers after the first pass of `detailed_route`, 0 after the
seventh (538 s on 8 threads), after a full global route of 73 s that left an overflow of 443. ORFS's filler cells
and final stage took 31 s more, and the stage 676 s. Judged by `make core-drop-judge-start`, beside the core's start:

| figure | core start | drop start |
| --- | --- | --- |
| standard cells / area | 17,097 / 219,140 um2 | 17,820 / 231,171 um2 |
| setup WNS / TNS, slow, func and test | +0.166 ns / 0 | -25.360 ns / -3,145.5 ns, 503 of 2,165 endpoints |
| setup WNS, typical / fast | +4.701 / +4.812 ns | -9.359 ns (115 endpoints) / -0.877 ns (7) |
| hold WNS, fast / typical / slow | +0.096 / +0.176 / +0.322 ns | -0.169 ns (12 endpoints) / -0.091 ns (6) / +0.069 ns |
| slew, capacitance, fanout violations | 0, 0, 0 | 175, 60, 91 |
| nets breaking the LEF antenna rules / kit antenna deck markers | 50 / 34 | 87 / 34 |
| density markers (no fill) | 8 | 8 |
| signal vias, single / double cut | 104,676 / 0 | 124,945 / 0 |
| router DRC markers, other KLayout DRC markers | 0, 0 | 0, 0 |
| signoff placement / equiv | pass / pass | pass / pass |

From the judge's log (`build/core-drop/judge/start/signoff.log`):

    fail setup/func/slow_1p08V_125C: -25.36 ns (at least 0), u_core.u_pipeline.wb_fetch_miss$_DFFE_PN_/Q to u_core.u_pipeline.counters.retired_count[50]$_DFFE_PN0P_/D; 483 of 1757 endpoints miss, by 3136 ns in all
    fail slew/func/slow_1p08V_125C: 175 pins over; worst u_core.u_icache.ways.u_way0.tag.u_sram/A_ADDR[4] 7.093 ns (at most 0.5952), ...
    fail fanout/func/slow_1p08V_125C: 91 pins over; worst place6732/X 22 (at most 8), wire7027/X 22 (at most 8)

The equivalence check against the drop's synthesized netlist passed. `signoff run signoff/core-drop.toml --only
frozen` against the core's start passed with the listed exceptions (the counter flip-flops, the 17 clock leaf
buffers and the 827 removed cells), with the figures `cells_added=1550 cells_removed=827 cells_resized=0
cells_moved=0 nets_rerouted=3716`. Without the exceptions it failed (placement: 824 removed cells, clock tree: 131
added flip-flops, on the earlier patch).

The start is not a start in the sense of the requirements yet: the stock flow would have repaired the new logic,
and this ECO could not. The copied gates keep the drive strengths that ABC chose for the synthesized netlist,
without the buffering and sizing of the flow. The worst path runs from `wb_fetch_miss` through the retire enable to
`retired_count[50]`, and the worst slew is on an instruction cache address pin that a copied gate now drives. The
503 failing endpoints at the slow corner are the counters (93), the registers and macro pins behind the load-use
stall (`fetch_address`, `id_pc`, `id_instruction` and the instruction cache addresses, 132), and 278 behind the
rectified writeback result and its forwarding (`mem_result`, `mem_address`, the multiplier operands,
`ex_rs*_value`, the data cache and register file pins). Repair after the ECO placement was tried and failed (see
below); it is the next step.

## Baseline

The stock post-route antenna loop took two rounds: 178 diodes and a detailed route (297 s on 4 threads), then 5
diodes and another (129 s), after which `check_antennas` found nothing. Filler cells, density fill and the final
stage followed; the stage took 496 s.

| figure | start | baseline |
| --- | --- | --- |
| nets breaking the LEF antenna rules / kit antenna deck markers | 87 / 34 | 0 / 0 |
| density markers | 8 | 5 |
| antenna diodes / area | 0 | 183 / 996 um2 (0.43% of the start's 231,171 um2) |
| signal vias, single / double cut | 124,945 / 0 | 125,438 / 0 |
| setup WNS / TNS, slow, func and test | -25.360 / -3,145.5 ns, 503 endpoints | -25.129 / -3,048.2 ns, 491 endpoints |
| setup WNS, typical / fast | -9.359 / -0.877 ns | -9.226 / -0.801 ns |
| hold WNS, fast / typical | -0.169 / -0.091 ns | -0.174 / -0.097 ns |
| slew, capacitance, fanout violations | 175, 60, 91 | 173, 54, 91 |
| router DRC markers, other KLayout DRC markers | 0, 0 | 0, 0 |

From `tools/judge/compare.py build/core-drop/judge/start/endpoints.tsv build/core-drop/judge/baseline/endpoints.tsv`
(func mode; test mode gives the same figures):

| corner | check | TNS cost of the baseline | failing, start / baseline | slack lost | worst loss |
| --- | --- | --- | --- | --- | --- |
| slow_1p08V_125C | setup | -97.284 ns | 503 / 491 | 34.98 ns | 0.663 ns |
| slow_1p08V_125C | hold | 0 | 0 / 0 | 25.70 ns | 1.323 ns |
| typ_1p20V_25C | setup | -20.118 ns | 115 / 115 | 18.73 ns | 0.366 ns |
| typ_1p20V_25C | hold | +0.054 ns | 6 / 6 | 14.58 ns | 0.756 ns |
| fast_1p32V_m40C | setup | -1.126 ns | 7 / 7 | 11.07 ns | 0.215 ns |
| fast_1p32V_m40C | hold | +0.069 ns | 12 / 12 | 8.66 ns | 0.453 ns |

One endpoint passes in the start and fails in the baseline: `u_core.u_pipeline.mem_result[29]$_DFF_P_/D` at the
typical corner, +0.011 to -0.029 ns. The baseline's setup TNS is better than the start's at every corner. With
the start's new nets unrepaired and failing by up to 25 ns, these figures say little about the stock repair's cost
on a closed block. They stand as the run's record, not as a bar for the tool, until the start is repaired.

## Run times

| step | time |
| --- | --- |
| patch (netlist and database dumps, matching, proofs, odb commands) | about 30 s |
| patch applied, legalization | 0.1 s, 1.5 s |
| global route (full) / detailed route, 8 threads | 73 s / 538 s |
| filler cells and final stage | 31 s |
| core-drop-start stage | 676 s |
| core-drop-baseline stage, 4 threads | 496 s |
| judge of the start / of the baseline | 232 s / 274 s |

## Not run or open

* Repair of the new logic after the ECO placement, so the start fails setup, hold and the electrical limits on the
  new and rewired nets. This is the first open item.
* The incremental global route on the final patch (it crashed); the full global route reroutes nets that the
  patch did not touch (3,716 nets differ from the core start against 2,158 whose wires were destroyed).
* Rectification points are chosen by hand; the stall and decode changes are copied as whole cones.
* Icarus runs of the drop, the drop's gate-level simulation, coverage and mutants, and a full `signoff run` of
  `signoff/core-drop.toml`. Only the judge's groups (timing, antenna, routing, placement, equiv, drc), `frozen`,
  `design` and `bench` were run.
* The default core was not rebuilt: its synthesis was compared with the release's netlist, and its start,
  baseline and reference were taken from `build/core` as they are.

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
