# Core-small, reduced configuration

CI took 33.5 minutes against an aim of twenty, and its test block was larger than the block it stands for:
`cpu_core_small` had 20,069 standard cells against the full core's 17,097, because its tags and register file were
flip-flops. It now keeps its tags in flip-flops only for four sets and puts the register file into the two 2-port
SRAMs of the full core. Both modes, the clock mux and the divided bus clock are unchanged, and so are the names, the
make targets and the clocks (11.7 ns core, 23.4 ns bus).

| parameter | full | small before | small now |
| --- | --- | --- | --- |
| `WAYS` | 2 | 1 | 1 |
| `SETS` | 256 | 16 | 4 |
| `TAGS_IN_SRAM` | 1 | 0 | 0 |
| `REGFILE_IN_SRAM` | 1 | 0 | 1 |
| `NUM_REGS` | 32 | 16 | 16 |
| `HAS_MULDIV` | 1 | 0 | 0 |
| macros | 10 | 2 | 4 (two 256x32, two 2P 64x32) |

The caches hold 64 bytes each. The bench's programs still see refills, write-backs and re-reads, and
`tests/cases/core/tb/run.sh small` passed all 12 runs of `runs_small.txt` in Verilator and in Icarus, once
`run.sh` stopped asking for the synthesis-ready marker that had been dropped from the RTL folder. `lint.sh` passes
with four macros expected for the small block.

## Cell counts

| count | full | small before | small now |
| --- | --- | --- | --- |
| Yosys, mapped by ABC to the slow library, no buffering | 9,359 | about 10,000 | 6,032 |
| flip-flops in that netlist | 1,170 | about 2,200 | 1,144 |
| flow synthesis (`synth_stat.txt`) | | 15,455 | 8,373 |
| standard cells at the start, as signoff counts them | 17,097 | 20,069 | 11,681 |

The block is 68% of the full core, not under half of it. The pipeline without the multiplier is most of the logic,
and no parameter of `cpu_core` shrinks it. Fewer sets (`SETS` = 2) would save about 4% of the generic cells. The flow
about doubles the synthesized count: 1,468 hold delay cells, most of them on the bus ports, and 1,227 tie cells.

## Floorplan

| item | before | now |
| --- | --- | --- |
| die (um) | 769.92 x 774.9 | 1180.8 x 483.84 |
| die area (um2) | 596,611 | 571,318 |
| core (um) | 729.6 x 737.1 | 1140.48 x 446.04 |
| macros | one 256x32 at the top, one at the bottom | two at the top, two at the bottom, diagonally |
| ports | all edges, none above or below a macro | left and right band edges, at least 3 um apart |
| utilisation (cells and macros over the core) | 71.4% | 72.4% |

The 2-port macro is 702.83 um wide and sets the width: a 256x32 macro, a 20.16 um channel and a 2-port macro fill
the core's 1140.48 um in each row. The icache data macro and register file copy A are placed upright along the top,
register file copy B and the dcache data macro mirrored along the bottom, so every pin edge faces the band. The
height gives the cells after hold repair (about 165,000 um2) 66% of the rows left outside the macros and their
halos. The picture was `runs/core-small-placement.png` (since replaced by the start of `runs/reset-crossing.md`), the flow's `final_placement.webp.png` reduced with
`convert IMAGE -resize 1000x -colors 32 -strip PNG8:runs/core-small-placement.png`.

Three problems were met on the way:

| attempt | floorplan | result |
| --- | --- | --- |
| 1 | both data macros on the left, die 449.82 um tall | detailed placement after hold repair failed on 206 cells (DPL-0036): the ports and their hold cells were packed into a 134 um band |
| 2 | diagonal, die 483.84 um tall | global route overflow 1,379 (GRT-0116): 84 of 112 ports on the right edge, with about 18,000 um2 of hold delay cells beside them |
| 3 | as 2, `place_pins -min_distance 3` | ports 50 left and 64 right, no overflow, routed clean, but the finished block kept 12 kit antenna markers on `test_mode` |
| 4 | as 3, clock mux fixed at the left edge beside `test_mode` | committed |

`test_mode` is dont-touch, so neither the flow nor the tool may buffer it or add a diode. In attempt 3 the clock mux
was placed in the middle of the band, 605 um from its `test_mode` port, and the tool ended with that net as its
only antenna leftover (OpenROAD checker 1 net, kit deck 12 markers on Metal5, TopMetal1 and TopMetal2). The mux is
now fixed at (24.0, 238.14) by a second pass of `macros_small.tcl` after the macro placer, which refuses a fixed
standard cell among its macros (MPL-0050).

## Start

From `build/core-small/judge/start/summary.md` of the last run, against the rehearsal of the previous block:

| figure | before | now |
| --- | --- | --- |
| standard cells / area (um2) | 20,069 / 285,133 | 11,681 / 163,844 |
| setup WNS, slow, func and test (ns) | +0.973 | +1.499 |
| hold WNS, fast, func and test (ns) | +0.043 | +0.049 |
| timed endpoints, setup / hold | 2,611 / 2,607 | 1,607 / 1,603 |
| OpenROAD antenna checker, nets | 15 | 28 |
| kit antenna deck, markers | 38 | 0 |
| density markers | 8 global minimums | 8 global minimums |
| signal vias (Via1 to Via4) | 125,124 | 72,458 |
| slew, capacitance, fanout; router and other DRC markers | 0 | 0 |
| signoff placement / equiv | pass / pass | pass / pass |

The judge's signoff run passes and fails the same groups as before: 11 passed, antenna and drc (the global density
minimums) failed, as expected at a start.

## Finished block

The tool's pass on the new start, judged as in CI (`tools/bars.py` against the known issues):

| figure | value |
| --- | --- |
| OpenROAD antenna checker / kit antenna deck | 0 nets / 0 markers, with 22 diodes (119.8 um2, limit 3,276.9) |
| density markers | 1, Metal2 M2.j (34.1% against 35%), with Metal3 at 36.0% |
| double-cut share of signal vias | 87.07% |
| endpoints passing at the start and failing after | 0 in every scene |
| setup WNS slow / hold WNS fast (ns) | +1.512 / +0.048 |
| slew, capacitance, fanout, router and KLayout DRC | 0 |
| replay | 63,240 records applied, 0 rejected, identical block |
| bars | every one met or listed |

In attempt 3 the bars stopped on the kit antenna deck (12 markers on `test_mode`, not listed for core-small). With
the mux at the edge, `core-small:antenna_openroad` is met as well. The signoff run of the finished block fails only
the Metal2 global density.

## CI time

`make ci` was not run as one command, because its parallel steps would have used more than the 5 cores this work
had. Its steps were run one after another from an empty `build/core-small`, with `NUM_CORES=5`,
`CORE_SMALL_CORES=5` and the tool's `run.threads` set to 5 for the run (12 in the committed settings):

| part | attempt 3 (s) | committed block (s) |
| --- | --- | --- |
| flow, synthesis to the start's GDS | 454 | 465 |
| unit tests | 236 | not run again |
| judge of the start | 143 | 153 |
| tool, `finish` | 1,076 | 765 |
| judge of the finished block | 241 | 171 |
| replay | 121 | 90 |
| bars | | under 1 |
| faults | 35 | 28 |
| sum, one after another, with the unit tests of attempt 3 | | 1,908 |

`make ci` runs the unit tests, the faults, the start's judge and the tool side by side, and then the finished
block's judge and the replay side by side. Its longest chain is the flow, the tool and the finished block's judge:
1,401 s, or 23.4 minutes, if the parallel parts had cores of their own. That is over the aim of twenty minutes.
The time goes to:

| part | seconds | of which |
| --- | --- | --- |
| flow | 465 | detailed route 256, global route 64, synthesis to clock tree 110 |
| tool, antenna | 211 | one detailed-route ECO 127 |
| tool, vias | 314 | screening and applying 185, timing 64 |
| tool, fill | 66 | |
| tool, closing | 147 | KLayout DRC in 10 tiles 89 |
| judge of the finished block | 171 | |

Against the previous block's rehearsal (tool on 12 threads) the via stage fell from 657 s to 314 s with the number
of vias, and the antenna stage from 328 s to 211 s. Attempt 3 needed a second closing pass (2 new DRC markers, 28
edits), which cost about 110 s more of DRC. The remaining fixed costs are the router's ECO in the antenna
stage and the via screening. Not measured: `make ci` itself on this machine, and the tool on 12 threads.
