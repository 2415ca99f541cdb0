# Core after its netlist drop: start and baseline

The drop is the full core with the base counters (`CORE_COUNTERS`, see the core specification, section "Base
counters"). Its start is the routed core start with the change brought in as a functional ECO: the unchanged cells
stay where they are, and only what changed is placed, repaired and routed. The baseline is the core's stock
baseline (`baseline.sh`: the stock post-route antenna loop, filler cells and density fill) on the drop's start.
The start and baseline below are version 5 of the ECO, made in this build folder with `make core-drop-start
core-drop-baseline` at commit `d8d9aa5` and judged with `make core-drop-judge-start core-drop-judge-baseline`.
The core's start is the release 2.0 build, copied in: its stage digests matched ("up to date"), so it was not
made again. Release 2.0's start and baseline (version 4) keep their section at the end, with the figures of the
clean clone of `1dcecfb`; the tool's finish of the drop in that release was made on them.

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
   result) are the first rectification points. The old net of each is driven by a copy of the new logic behind
   the point, and its old driver is moved to a fresh net that the copy reads where it needs the old value. Old
   nets of the same values, or of the complement, get a copy of the last gate or an inverter, and where the
   complement stands in front of the point it is rectified instead, through an inverter.
4. Further points are found where the change first enters the old logic, one round at a time (`--frontier`). A
   net of the drop that equals a net of the core on every pattern but is not proved equal to it differs only on
   rare inputs, as the new decode of a counter read does. It becomes a point where it is proved equal with the
   registers named by `--hold` held at zero beside the new registers (here `id_instruction[6]`, which the SYSTEM
   opcode sets, so that no counter read is decoded). A net that equals a core net only with the new registers at
   zero becomes a point where that is proved. Only the first such net on each path is taken. The nets behind it
   are matched again in the next round, against the core rectified at the points found so far, and the rounds
   end when none is found. The points' new logic is copied down to the nets that the last round proved equal,
   unless that closes a loop.
5. The rectified netlist is matched and proved again. Registers, macro pins and ports whose next state still
   differs are rewired to a copy of their new fan-in cone, down to proved nets. New registers keep their RTL
   names; new gates are `eco_r*` (rectification) and `eco_c*` (cones), new nets `eco_net_*`.
6. Old cells left driving nothing are removed. Each new cell is seeded at the mean of the pins it connects, leaving
   out clock, reset and wide nets. A connection to an old net goes to the nearest net behind the same driver
   through buffers (the repair buffer trees), with a cost for each load above eight, but never behind a hold
   delay cell. The new flip-flops hang in groups of eight on new leaf buffers (`eco_clkbuf_*`, the tree's
   `sg13g2_buf_16`), each on the nearest branch of the clock tree with room.

`tests/cases/core/flow/drop_eco.tcl` then runs twice as a flow variant (`start` of `build/core-drop`). The first
session (`ECO_STEP=place`, log `5_2_route_estimate.log`) places, repairs and routes what changed:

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
   runs with the flow's arguments, and the block is written as `5_2_route_estimate.odb`.

The second session (`ECO_STEP=repair`, log `5_2_route.log`) repairs the routed block again, as the stock flow
repairs after global routing:

5. The block is extracted as sign-off extracts it: OpenRCX with the kit's rules, the capacitance scaled by 1.12
   at the slow corner and 0.88 at the fast one, in an OpenROAD process of its own on the written database
   (OpenRCX reorders the wires that it reads). The session makes placement estimates of every net and reads the
   SPEF over them. On version 4's start this read exactly what the judge read (-1.520 ns and -23.861 ns at the
   slow corner). The stock flow's source at that step, `estimate_parasitics -global_routing`, gives a net without
   a global route no parasitics at all, and here the unchanged nets have wires, not routes. The nets that the
   repair changes were meant to be estimated again from their placement; "Start" shows that they are not.
6. The repair of step 3 runs on these parasitics, with a setup margin of 0.1 ns because the nets that it changes
   are timed on their estimate until they are routed. Unchanged cells resized wider get their masters back.
7. Legalization moves only what this session placed or resized, and the script stops if an unchanged cell moved.
   Every net whose pins differ from the routed block, and every net of a cell resized or moved here, is routed as
   in step 4. The block is extracted again for the report (`reports/.../start/eco_timing_repair.rpt`) and written
   as `5_2_route.odb`.

ORFS then places filler cells and writes the final files (`do-5_3_fillcell do-5_route do-5_route.sdc do-finish
do-gds`, no antenna repair, no fill). The section "ECO versions" below gives the versions that led here and what
each was judged at.

While the patch was developed, each version was checked before placement with `signoff run signoff/core-drop.toml
--only equiv` on the patched, unplaced database, which caught one fault (below). Version 5's patch passed it
(6 of 6 items, 10 s), and so did the judged start's.

## The patch

From `build/core-drop/eco/patch.json` and `patch.log`. Version 4's patch took about 30 s with the netlist and
database dumps; version 5's patch took 304 s, most of it in the proofs of the five rounds that find points.

| figure | version 4 | version 5 |
| --- | --- | --- |
| gates of the drop's netlist proved equal to a core net | 5,827 of 11,897 | 5,827 of 11,897 |
| proved equal with the new registers at zero | 2,129 more | 2,129 more |
| rectification points: named, found, duplicates and complements | 32, 0, 22 | 32, 82, 25 |
| proved equal after rectification | 7,975 | 8,210 |
| pins of existing registers and macros rewired to a copied cone | 145 | 1 (`id_fetch_miss` `D`) |
| cells added: rectification, cone copies, flip-flops, clock leaf buffers | 1,586: 409, 1,022, 137, 18 | 1,186: 549, 482, 137, 18 |
| cells removed, as left without loads | 845 | 246 |
| cells changed, added and removed | 2,431 | 1,432 |
| new gates dropped as driving nothing | 0 | 1 |
| old nets touched | 1,549 | 670 |

In version 4 no core net was proved equal to the new stall or decode terms, so the 145 pins behind them (`id_*`,
`fetch_address`, the instruction cache and register file read addresses, five decode flags) were rewired to
copies of their whole new cones, and the old cones were removed. Version 5 finds where those terms enter the old
logic, in four rounds (1, 4, 42 and 35 points; the fifth found none): two points in the decode, whose support is
`id_instruction` alone, 66 where the load-use term of a counter read (`ex_is_counter` and the execute-stage
registers) joins the stall logic ahead of the fetch address and the decode-stage hold multiplexers, and 14
where the forwarded counter value joins the next-PC and bypass logic. The stall reaches that many first gates
because synthesis merged it into the registers' hold multiplexers in many ways. Behind the points everything
matches the core, and only `id_fetch_miss` keeps a copied cone.

The requirement speaks of a drop of a few hundred changed cells; version 5 changes 1,432 (1,186 added, 246
removed). Most of it is the RTL change itself: synthesis gives the drop 846 cells and 131 flip-flops more than the
core, for two 64-bit counters in 16-bit segments, their read multiplexer and the new decode and stall terms. The
patch adds 137 flip-flops, 18 clock leaf buffers and the 482 gates of the counters' next-state logic (the cones of
the new registers) as synthesis made them, and 549 gates at the points, of which the counter value multiplexer
and the writeback join are most (409 at the 32 named points in version 4). The 246 removed cells, and the gates
at the 82 found points, are the method's own share: old gates that the new logic left without loads, and copies
of the gates where the change joins. A drop of a few hundred changed cells needs a smaller RTL change than this
one, which adds 846 cells in synthesis before any placement or repair.

## ECO versions

Each version was run with `make core-drop-start` and, where the table gives judged figures, judged with `make
core-drop-judge-start`; the setup figures are the slow corner's in the func mode (the test mode's are the same).
The placement estimate is the flow's own (`estimate_parasitics -placement`, slow corner), written by the script
to `reports/.../start/eco_timing_place.rpt` (`eco_timing.rpt` up to version 4). The routed length ratio is the
total routed length of the nets named `eco_*` or `*counters*` over their total half-perimeter, from the routed
database.

| version | commit | placement and routing | placement estimate after repair | routed length ratio | judged setup WNS / TNS, failing endpoints |
| --- | --- | --- | --- | --- | --- |
| 1 | `cf6db97` | legalized from the seeds; every resized unchanged cell given its master back after repair; full global route of every net with the flow's layer adjustments | not written | not measured | -11.305 ns / -1,069.5 ns, 280 of 2,177; 12 clock nets open |
| 2a | not committed | as 1, only cells resized wider than their place given their masters back, setup repaired around them | -0.506 ns | 1.93 (up to 19 for one net) | not judged; -11.002 ns by the global route's estimate |
| 2b | not committed | as 2a, only the nets to route given to the global router, without layer adjustments | -0.506 ns | 2.04 (up to 26) | not judged (see "What failed") |
| 3 | `42d542e` | as 2b, the new cells spread by `global_placement` first | +0.018 ns | 1.06 | -1.455 ns / -20.62 ns, 47 of 2,177; 12 clock nets open |
| 4 | `1dcecfb` | as 3, clock and reset nets with changed pins routed again too | +0.018 ns | not measured | -1.520 ns / -23.86 ns, 51 of 2,177 (release 2.0's start, below) |
| 5a | not committed | version 4's named points, no load behind a hold delay cell; then the repair on the routed block's extracted parasitics | +0.022 ns | not measured | not judged; -1.467 ns / -17.20 ns extracted after the first route, +0.114 ns after the repair, not routed again |
| 5 | `d8d9aa5` | points found by the patch (1,432 changed cells); placed and routed as 4, then repaired on the routed block's extracted parasitics and what that changed routed again | +0.003 ns; +0.103 ns on the extracted first route | 1.07 | -0.946 ns / -32.39 ns, 76 of 2,177 (the start below) |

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

Version 4 met setup on the placement estimate (+0.018 ns) and the judge found -1.520 ns, because that estimate
takes every unchanged net at its estimated length. Its worst path also ran through an old hold delay cell
(`hold7507`, 0.71 ns), behind which the patch had hung a rectification gate's input to spread the loads of the
writeback result. Version 5a keeps loads off hold delay cells and adds the repair after routing, on the first
route of version 4's patch: extracted in the ECO session, that route read -1.467 ns and -17.20 ns, and the repair
on those parasitics reached +0.114 ns by its own reckoning, which the next section shows to be optimistic. That run ended after its first route (its stage
script was edited while it ran), and the repair was run by hand on the routed block, without its second route.
Version 5 adds the points that the patch finds and the second route; its figures are in the next section.

## Start

Version 5 (`make core-drop-start`, 2,510 s). The first session moved no unchanged cell; 6 unchanged cells that the
repair on the placement estimate had resized wider got their masters back, and 1,759 nets were routed (detailed
route 1,450 s on 8 threads, no marker after its last pass). The second session read the first route at
-1.112 ns and -46.29 ns at the slow corner. Its repair reached +0.103 ns by its own reckoning, gave 16 unchanged
cells their masters back, and changed 61 nets, which were routed in 269 s. Extracted again after that route, the
block read -0.946 ns and -32.39 ns (`reports/.../start/eco_timing_repair.rpt`). The frozen check on the start
passed (`signoff run signoff/core-drop.toml --only frozen`, with the except list generated from this patch):
`cells_added=1337 cells_removed=246 cells_resized=0 cells_moved=0 nets_rerouted=2437`. The routed length of the
new nets is 1.07 times their half-perimeter. `runs/core-drop-placement.png` was the flow's own final placement
image of this start (`reports/ihp-sg13g2/core/start/final_placement.webp.png`), reduced with `convert IMAGE
-resize 1000x -colors 32 -strip PNG8:runs/core-drop-placement.png`, since replaced by the start of
`runs/reset-crossing.md` made in the same way.

| figure | core start | version 4 (release 2.0) | version 5 |
| --- | --- | --- | --- |
| standard cells / area | 17,097 / 219,140 um2 | 18,241 / 236,195 um2 | 18,188 / 235,776 um2 |
| setup WNS / TNS, slow, func and test | +0.166 ns / 0 | -1.520 ns / -23.86 ns, 51 of 2,177 | -0.946 ns / -32.39 ns, 76 of 2,177 |
| setup WNS, typical / fast | +4.701 / +4.812 ns | +3.711 / +4.812 ns | +4.110 / +4.812 ns |
| hold WNS, fast / typical / slow | +0.096 / +0.176 / +0.322 ns | +0.095 / +0.176 / +0.302 ns | +0.101 / +0.176 / +0.308 ns |
| slew, capacitance, fanout violations | 0, 0, 0 | 6, 0, 6 | 0, 0, 4 |
| nets breaking the LEF antenna rules / kit antenna deck markers | 50 / 34 | 48 / 34 | 50 / 34 |
| density markers (no fill) | 8 | 8 | 8 |
| router DRC markers, other KLayout DRC markers | 0, 0 | 0, 0 | 0, 0 |
| signoff placement / equiv | pass / pass | pass / pass | pass / pass |
| frozen: unchanged cells moved / removed | | 0 / 845 | 0 / 246 |

The judge's figures equal the ECO session's last extraction to the picosecond (-0.946 ns, -32.39 ns). From its
log (`build/core-drop/judge/start/signoff.log`):

    fail setup/func/slow_1p08V_125C: -0.94555 ns (at least 0), u_core.u_cache_controller.state[3]$_DFF_PN0_/Q to u_core.u_icache.ways.u_way0.data.u_sram/A_ADDR[0]; 76 of 1763 endpoints miss, by 32.39 ns in all
    fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_leaf_104_u_core.core_clock_regs/X 9 (at most 8), clkbuf_leaf_106_u_core.core_clock_regs/X 9 (at most 8)

The worst path runs from the cache controller's `state[3]` through three old buffers, the last of them (`place6757`,
`sg13g2_buf_1`) now driving 0.147 pF with a slew of 0.93 ns, then nine rectification gates of the stall logic
(`eco_r239` to `eco_r243`, 2.2 ns) and the core's fetch-address logic, with an old hold delay cell (`hold8903`,
0.76 ns), to the instruction cache data address. The repair could not widen `place6757`, an unchanged cell. The
four fanout violations are clock leaf buffers with a ninth load: the patch hung new leaf buffers (`eco_clkbuf_3`,
`eco_clkbuf_13` and two more) on leaf nets of the tree rather than on its branches, as in version 4, whose six
fanout violations were four such leaves and two copied cone gates. Slew is now clean.

The repair after routing did not hold. OpenSTA drops a net's parasitics when the netlist around it is edited,
and with no global routes in the session the resizer then times the nets it changed with no wire at all, so its
+0.103 ns was mostly its own doing. A probe on the same first route (not frozen) loaded the database's guides
into the global router first (`grt::have_routes`, `estimate_parasitics -global_routing` ahead of the SPEF), so that
changed nets were estimated from their global routes. `repair_design` then stopped with RSZ-0074 on a macro
output net whose guide reaches one of its two pins, `repair_timing` alone reached +0.120 ns, and the block read
-0.646 ns and -10.84 ns after its route of 45 nets.

The worst path left in that probe shows what the ECO cannot remove in place. It starts at `wb_address[1]`, the
counter select, which reaches the select inputs of the counter read multiplexer through eight buffers in series
(2.5 ns: the synthesized select buffers `eco_r13`, `eco_r12` and `eco_r49` and repair buffers between them),
passes the writeback join (`eco_r44`), then the core's own hold delay cell on the writeback result (`hold7507`,
0.72 ns) and the forwarding and next-PC logic to the instruction cache tag address (`A_ADDR[3]`, -0.646 ns). The
core start meets setup by +0.166 ns at worst, and the counter read puts its select tree in front of that logic.
The repair may neither remove nor widen the unchanged hold cell, nor move the cells of the forwarding logic, and a
balanced select tree is a change of the new logic's synthesis and placement rather than a repair.

## Baseline

The core's stock baseline (`baseline.sh drop`, `make core-drop-baseline`, 523 s) on the start above. Its antenna
loop left `check_antennas` with no violation, and its detailed route no marker.

| figure | start | baseline |
| --- | --- | --- |
| nets breaking the LEF antenna rules / kit antenna deck markers | 50 / 34 | 0 / 0 |
| density markers | 8 | 5 |
| antenna diodes / area | 0 | 132 / 719 um2 (0.30% of the start's 235,776 um2) |
| signal vias, single / double cut | 115,957 / 0 | 116,307 / 0 |
| setup WNS / TNS, slow, func and test | -0.946 / -32.39 ns, 76 endpoints | -0.976 / -33.88 ns, 79 endpoints |
| setup WNS, typical / fast | +4.110 / +4.812 ns | +4.091 / +4.812 ns |
| hold WNS, fast / typical / slow | +0.101 / +0.176 / +0.308 ns | +0.103 / +0.179 / +0.312 ns |
| slew, capacitance, fanout violations | 0, 0, 4 | 0, 0, 4 |
| router DRC markers, other KLayout DRC markers | 0, 0 | 0, 0 |

From `build/core-drop/judge/baseline/compare_start.md` (`make core-drop-compare`; the test mode's figures are the
func mode's):

| corner | check | TNS cost of the baseline | failing, start / baseline | slack lost | worst loss |
| --- | --- | --- | --- | --- | --- |
| slow_1p08V_125C | setup | 1.496 ns | 76 / 79 | 87.66 ns | 0.189 ns |
| slow_1p08V_125C | hold | 0 | 0 / 0 | 6.30 ns | 0.277 ns |
| typ_1p20V_25C | setup | 0 | 0 / 0 | 51.20 ns | 0.114 ns |
| typ_1p20V_25C | hold | 0 | 0 / 0 | 3.34 ns | 0.153 ns |
| fast_1p32V_m40C | setup | 0 | 0 / 0 | 30.07 ns | 0.067 ns |
| fast_1p32V_m40C | hold | 0 | 0 / 0 | 1.92 ns | 0.096 ns |

Three endpoints that pass in the start fail in the baseline, in each mode, all at the slow corner: the instruction
cache's `u_way1.tag` `A_ADDR[2]` (+0.025 to -0.006 ns), `fetch_valid` (+0.007 to -0.002 ns) and the divider's
`accumulator[31]` (+0.0004 to -0.015 ns). The stock repair costs 1.496 ns of setup TNS at the slow corner, so the
tool's setup TNS bar on this start is a cost below that there, and none at the typical and fast corners.

## Run times

Version 5, in this build folder, with NUM_CORES=8 on a machine shared with seven other workers (load 25 to 30 on
15 cores):

| step | time |
| --- | --- |
| patch (netlist and database dumps, matching, five rounds of points, proofs, odb commands) | about 310 s |
| first session: global placement of the new cells / repair on the placement estimate / global route of 1,759 nets / detailed route | 84 s / 85 s / 6.4 s / 1,450 s |
| second session: extraction / repair on extracted parasitics / global route of 61 nets / detailed route / extraction | 21.5 s / 51 s / 4.1 s / 269 s / 14.6 s |
| core-drop-start stage | 2,510 s |
| core-drop-baseline stage | 523 s |
| judge of the start / of the baseline | 701 s / 725 s |

## What the method can and cannot do

It brings a functional change into a routed block with every unchanged cell in its place and master (or
resized in place, no wider), proves each match and the rectified netlist with ABC, and leaves the whole block to
`signoff equiv`. It finds where the change enters the old logic by itself once it is told how to make the change
inactive: the new registers are held at zero always, and further registers are named with `--hold`. It repairs
what it changed as the stock flow repairs a block, first on the placement estimate and then on the routed block's
own extracted parasitics, which is what sign-off reads, and routes only the nets whose pins, cells or places
changed.

It cannot choose the named points or the held registers itself; both come from the RTL change. Logic that
synthesis restructured has no old net to match and is copied, and a removed register is refused. A change that no
register value makes inactive gives no points beyond the named ones, and its cones are copied whole, as in
version 4. The repair never moves an unchanged cell or gives it a wider master, so a path through unchanged cells
that the change has made too slow is repaired only by buffering, pin swaps, cloning and sizes that fit. The
repair after routing times the nets that it changes on their placement estimate until they are routed, hence its
margin of 0.1 ns, and its result is known only from the extraction after the second route. The method costs two
detailed routes, and the points' proofs about five minutes.

## Not run or open

* The start fails setup at the slow corner by 0.946 ns on 76 endpoints (8% of the period), for the causes given
  under "Start". Setup is met at the typical and fast corners in both modes, and hold everywhere. A repair with
  global routes behind the changed nets reached -0.646 ns in a probe and was not frozen.
* Four clock leaf buffers drive nine loads against the limit of eight, where the core's start has none: the
  patch hangs some new leaf buffers on leaf nets.
* The points are found only with `--hold`, named by hand from the RTL change, beside the named `--point` nets.
* Icarus runs of the drop, the drop's gate-level simulation, coverage and mutants, and a full `signoff run` of
  `signoff/core-drop.toml`. Only the judge's groups (timing, antenna, routing, placement, equiv, drc) and
  `frozen` were run on version 5; `design` and `bench` were run on version 4 and the RTL has not changed.
* The tool was not run on this start.

## Release 2.0: version 4's start and baseline

These are the figures of the earlier start, made at the release commit. The tool's finish of the drop in
release 2.0 (`runs/core-drop-finish.md`) was made on this start, not on version 5's.

### Start

Version 4, made and judged in a clean clone of `1dcecfb` (`make core-drop-start`, then `make core-drop-compare`,
with the core's start and finish copied from a clean clone of `cf6db97`, whose core inputs are the same: both
stages reported "up to date"). The legalizer moved no unchanged cell; 38 unchanged cells that the repair had
resized wider were given their masters back, none was resized in place, and none was removed. 2,746 nets were
routed again: the global route had no overflow (328,600 um), and the detailed route left no marker after its
fifth pass (715 s on 10 threads). Beside the core's start:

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

From the judge's log (`build/core-drop/judge/start/signoff.log` of the release clone):

    fail setup/func/slow_1p08V_125C: -1.5196 ns (at least 0), u_core.u_pipeline.wb_address[0]$_DFFE_PN_/Q to u_core.u_icache.ways.u_way0.tag.u_sram/A_ADDR[4]; 51 of 1763 endpoints miss, by 23.86 ns in all
    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.u_regfile.macro.u_bank_a/A_DIN[18] 0.8396 ns (at most 0.5952), ...
    fail fanout/func/slow_1p08V_125C: 6 pins over; worst eco_c350/X 10 (at most 8), eco_c351/X 10 (at most 8)

The worst path runs from the writeback address through the rectification gates behind the writeback result
(`eco_r46` to `eco_r51`, with an old hold buffer, `hold7507`, 0.71 ns, between them) and the old forwarding and
address logic to the instruction cache's tag address. The repair met setup on the placement estimate (+0.018 ns),
which takes every unchanged net at its estimated length rather than its routed one; the 1.5 ns between that and
the judge is the ECO's open item. The start is the drop's start as a block owner would receive it from this
flow: it fails setup by 13% of the period on 51 endpoints, so the tool's setup bars on it are read against that.

### Baseline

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

From the release clone's `build/core-drop/judge/baseline/compare_start.md` (`make core-drop-compare`; the test
mode's figures are the func mode's):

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

### Run times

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
| run 1 of version 5 | its stage script was edited while bash was still reading it (`unexpected EOF`), after the first session | no edits to a stage's inputs while it runs |
| run 2 of version 5 | DRT-0222: a point's net had lost its last load, and its one pin had only the core's old guides | the patch drops new gates that drive nothing, and the flow clears the guides of a net left with one pin |
| the same fix, first try | `signoff equiv` failed on `id_fetch_miss`: a rewired register pin was not counted as a load of its new net, so its cone was dropped | rewired pins counted as loads |
| run 3 of version 5 | DRT-1010 in the second route, non-orthogonal wires at pins on nets that nobody changed: OpenRCX had reordered the wires in the session | extraction in a process of its own on the written database |
| points by forcing a gate's new inputs to constants, or by a single round with `id_instruction[6]` held | 181 to 216 points a round, many in restructured logic, and more cells than with the named points alone | points only where a proof with the change held inactive holds, found round by round |
| judging version 2b | `make core-drop-judge-start` started before the start's stage had written its stamp; the judge's make ran the start again, which emptied the results of the running one | judges started only after the start's stage ends (the release scripts wait for it) |
