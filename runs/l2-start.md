# L2 slice start, baseline and reference

The start is the block as the stock flow leaves it before its own antenna repair and density fill: `l2_slice`
through the OpenROAD-flow-scripts flow for ihp-sg13g2 with `SKIP_ANTENNA_REPAIR=1`, `SKIP_ANTENNA_REPAIR_POST_DRT=1`
and `USE_FILL=0`, filler cells placed, then the final stage. The baseline is the start's routed database through the
stock post-route antenna loop (the core's `baseline_route.tcl`), filler cells and density fill. The reference is the
clock-tree database through the whole stock finishing, with antenna repair at global route. They were made with
`make l2-start`, `make l2-baseline` and `make l2-reference` (tests/cases/l2/Makefile.inc), with 4 threads for the
start and the baseline and 5 for the reference, and judged with
`make l2-judge-start` (`-baseline`, `-reference`).

The die is 4473.6 x 661.5 um. The eleven SRAMs stand in two rows along the top and bottom core edges, the upper row
(data of ways 0 and 1, and the check macro in the middle) upright and the lower row (data of ways 2 and 3, and the
two tag macros in the middle) mirrored, so that every macro's pin edge faces the logic band between them. The
request port is on the left edge of the band and the memory port on the right. The clocks run at 17.2 ns (l2) and
34.4 ns (memory) in both modes. The placement was in runs/l2-placement.png (since replaced by the start of `runs/reset-crossing.md`), the flow's own final placement image of
the start (`reports/ihp-sg13g2/l2/start/final_placement.webp.png`) reduced with
`convert IMAGE -resize 1000x -colors 32 -strip PNG8:runs/l2-placement.png`.

## Runs

The first floorplans kept the die near square, with the data macros in two columns and three logic bands between
their rows. Every one of them failed before detailed routing.

| run | floorplan and settings | period | result |
| --- | --- | --- | --- |
| 1 | three bands (150, 150, 226 um), 80 um channel between the columns | 12.5 ns | post-tree repair stalled at -2.36 ns, 408 endpoints (SRAM to decoder to `lookup_data`); stopped |
| 2 | as 1 | 15.0 ns | post-tree -0.25 ns, 3,928 hold buffers, then DPL-0036 for 9 hold buffers |
| 3 | bands of 190 um | 15.0, 14.5 ns | DPL-0036 in both (24 cells at 15.0 ns) |
| 4 | as 3, `PLACE_DENSITY` 0.5 | 15.0, 16.0 ns | DPL-0036 at 15.0 ns; 16.0 ns placed, global route overflowed over the macro columns |
| 5 | 200 um channel, bands of 140 um | 15.0, 14.5 ns | post-tree +0.014 / -0.574 ns (63 endpoints); global route overflow 25,000 at iteration 5, 10,900 at iteration 10 with lighter layer adjustments |
| 6 | ports in the macro-free corner of the lowest band | 15.0 ns | post-tree -0.256 ns; overflow 10,000 to 8,200, at the request queue beside the ports |
| 7 | as 6, `PLACE_DENSITY` 0.45, global padding 2 sites | 15.0 ns | post-tree -1.46 ns; overflow 9,500 to 6,100, now in the 140 um bands |
| 8 | bands of 200 um, Metal2 adjustment 0.25 | 16.5 ns | overflow 7,900 to 3,100 by iteration 20, then rising again; stopped |
| 9 | two rows facing one band (this floorplan), Metal3 adjustment 0.3 | 16.5 ns | routed, 0 DRC; setup by the flow's own parasitics -0.63 ns (3.8%) |
| 10 | as 9 | 17.0 ns | GRT-0232 (congestion too high) in repair after global route, which itself had no overflow |
| 11 | as 9, Metal3 adjustment 0.15, Metal5 0.1 | 17.0 ns | routed, 0 DRC; judged setup -2.43 ns, 125 endpoints, TNS -76.7 ns |
| 12 | as 11, transfer registers found by their nets in the SDC | 17.0 ns | judged setup -0.667 ns, 8 endpoints (3.9%) |
| 13 | as 12 | 17.2 ns | the start below: judged setup -0.217 ns, 3 endpoints (1.3%) |
| 14 | as 12 | 17.4 ns | judged setup met, +0.172 ns |
| 15 | as 12 | 17.6 ns | judged setup -1.442 ns, 10 endpoints |

The macros block Metal1 to Metal4, so in the column floorplans every vertical wire between bands ran in the one
channel between the columns, and the eight decoded words, the check bytes and the write data did not fit there. In
the two-row floorplan the long wires run along the band on Metal3 and Metal5, and Metal5 crosses the macros too.
Global route of runs 11 and 12 converged without overflow (Metal3 at 64% of its resources), and repair after it
took 8 s where run 9 had needed 582 s. The detailed router of run 12 left no violation after 697 s on 5 threads.

The legalization failures of runs 2 to 4 came after hold repair: the SRAMs need about 0.4 ns of hold on every input
at the fast corner, and the flow inserted 2,800 to 4,500 hold buffers beside their pin rows. They went away with the
two-row floorplan at `PLACE_DENSITY` 0.55.

Run 11 had missed by 2.43 ns on paths from `u_controller.xfer_valid` through nine hold delay cells
(`sg13g2_dlygate4sd3_1`, 5.7 ns at the slow corner) to the check macro's data input. Synthesis had renamed 93 of the
97 transfer registers (`_30094_` and so on), so the SDC's `get_cells u_controller.xfer_*` missed them, their
multicycle hold toward the memory clock was lost, and hold repair delayed `xfer_valid`, which also feeds the l2
side's write path. The SDC now finds the registers by the nets their outputs drive (97 of 97), and the flow's hold
repair after the tree inserted 2,642 buffers instead of 4,519.

Runs 13 to 15 were made side by side from the same sources, 4 threads each, after run 12 had missed by 3.9% of
its period. Setup at the slow corner does not fall steadily with the period: placement, the tree and repair each
answer the new period, and the worst paths (from memory-domain flip-flops and the request queue's read pointer
through the check-bit encoder to the check macro's data input) came out 0.4 ns apart from run to run. The period
at its limit is therefore the 17.2 ns of run 13, at which the start leaves three endpoints failing in the slow
scene by 1.3% of the period. The same three fail in test mode, which differs from func mode only in the mux's
selected input.

## Start

| figure | start |
| --- | --- |
| standard cells (no fill, tap, diode or macro) | 29,324 |
| of which tie cells / hold buffers | 4,207 / 2,676 |
| standard-cell area | 415,521 um2 |
| utilisation (cells and macros over the core) | 69.0% |
| setup WNS / TNS, slow, func and test | -0.217 ns / -0.482 ns, 3 of 3,813 endpoints |
| setup WNS, typical and fast | both met (+4.62 ns at typical) |
| hold WNS, fast / slow | +0.103 / +0.366 ns |
| nets breaking the LEF antenna rules (OpenROAD checker) | 315 |
| kit antenna deck markers | 1,868 (Ant.b on Metal3 and Metal4 226 each, Metal5, TopMetal1 and TopMetal2 472 each) |
| density markers | 8, the global minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (no fill) |
| signal vias, single / double cut | Via1 78,022, Via2 83,853, Via3 10,712, Via4 13,983 / none |
| slew, capacitance, fanout violations | 4 at the slow corner (worst `u_arrays.u_data0_high.u_sram/A_DIN[6]`, 1.05 ns against 0.595 ns), 0, 0 |
| router DRC markers, other KLayout DRC markers | 0, 0 |
| run time, synthesis to clock tree / global route / detailed route / final | 177 s / 98 s / 801 s / 55 s |

From the judge's log (build/l2/judge/start/signoff.log):

    fail setup/func/slow_1p08V_125C: -0.21723 ns (at least 0), u_request_queue.read_pointer[0]$_DFFE_PN0P_/Q to u_arrays.u_check.u_sram/A_DIN[63]; 3 of 3345 endpoints miss, by 0.4816 ns in all
    pass hold/func/fast_1p32V_m40C: 0.10303 ns (at least 0), req_id[0] to u_request_queue.entries[2][172]$_DFFE_PP_/D
    fail nets: 315 nets break an antenna rule: _00001_ on Metal3 at u_controller.state[2]$_DFF_PN0_/D (ratio 331.13, at most 200.00), ...

The three failing endpoints are bits 31, 47 and 63 of the check macro's data input (-0.049, -0.215 and -0.217 ns).

## Baseline

Two rounds of the stock post-route antenna loop: 468 diodes and a detailed route (235 s on 4 threads), then 5
diodes and another (168 s), after which check_antennas found nothing. The stock fill left the global minimums of
Activ, Metal1, Metal2, Metal3 and Metal5 unmet. As on the core, the dont-touch flags are lifted for the stock loop
and set again afterwards.

| figure | start | baseline |
| --- | --- | --- |
| nets breaking the LEF antenna rules | 315 | 0 |
| kit antenna deck markers | 1,868 | 60 (Ant.b, 12 on each of Metal3 to TopMetal2) |
| density markers | 8 | 5 (AFil.g, M1.j, M2.j, M3.j, M5.j) |
| antenna diodes / area | 0 | 473 / 2,575 um2 (0.62% of the start's 415,521 um2) |
| signal vias, single / double cut | 186,570 / 0 | 189,053 / 0 |
| setup WNS / TNS, slow, func and test | -0.217 / -0.482 ns, 3 endpoints | -0.117 / -0.232 ns, 2 endpoints |
| hold WNS, fast, func and test | +0.103 ns | +0.106 ns |
| slew violations | 4 | 5 |
| router DRC markers, other KLayout DRC markers | 0, 0 | 0, 0 |
| stage run time (4 threads) | | 524 s |

From `tools/judge/compare.py build/l2/judge/start/endpoints.tsv build/l2/judge/baseline/endpoints.tsv` (the judge's
own netlist and parasitics, one OpenROAD session for each mode and corner; test mode is identical):

| mode | corner | setup TNS cost | setup slack lost | worst setup loss | hold slack lost | newly failing |
| --- | --- | --- | --- | --- | --- | --- |
| func | slow_1p08V_125C | -0.250 ns | 74.18 ns | 0.366 ns | 54.54 ns | 0 |
| func | typ_1p20V_25C | 0.000 ns | 51.28 ns | 0.261 ns | 40.09 ns | 0 |
| func | fast_1p32V_m40C | 0.000 ns | 34.22 ns | 0.182 ns | 29.33 ns | 0 |

The stock repair gained setup TNS at the slow corner: its reroutes left the failing endpoints 0.250 ns better in
all, while the setup slack of the other endpoints fell by 74.2 ns in all. The tool's setup TNS bar on this block is
therefore a gain of more than 0.250 ns in the slow scenes, and no loss in the others.

## Reference

The clock-tree database through the whole stock finishing: 112 diodes at global route, a detailed route, then the
post-route loop with 108 diodes and 3 more, filler cells, density fill and the final stage (1,142 s in all on 5
threads).

| figure | start | reference |
| --- | --- | --- |
| nets breaking the LEF antenna rules, kit antenna deck markers | 315, 1,868 | 0, 0 |
| density markers | 8 | 5 (AFil.g, M1.j, M2.j, M3.j, M5.j) |
| antenna diodes / area | 0 | 223 / 1,214 um2 (0.29% of the cell area) |
| setup WNS / TNS, slow, func and test | -0.217 / -0.482 ns, 3 endpoints | -0.049 / -0.095 ns, 2 endpoints |
| hold WNS, fast, func and test | +0.103 ns | +0.099 ns |
| slew violations, router DRC, other KLayout DRC | 4, 0, 0 | 6, 0, 0 |

Against the start (`build/l2/judge/reference/compare_start.md`), no endpoint that passed fails in the reference, and
its setup TNS at the slow corner is 0.387 ns better, with 106.5 ns of slack lost over the other endpoints. It was
routed afresh from the clock-tree database, so its endpoints are not the start's wire for wire.

## Not met or not checked

- The block has 29,324 standard cells against the planned 24,000. Of these, 4,207 are tie cells for the macros'
  BIST inputs and bit masks (the flow gives each tied pin a cell of its own) and 2,676 are hold buffers, which
  leaves 22,441 for the logic, its repair buffers and the clock tree.
- Utilisation is 69.0% against the planned 65%, since the tie cells and hold buffers add about 75,000 um2.
- The start has 4 slew violations at the slow corner, all at SRAM data inputs. They were left as the stock flow
  made them, as was one register clock pin at 150.3 ps against the judge's 150 ps at typical
  (`u_memory_interface.mem_req_addr[12]`).
- The limit was found with three runs 0.2 ns apart. Because the result moves by more than that from run to run,
  a period between 17.2 and 17.4 ns could also leave a few endpoints failing; none was run.
- The judge ran `--only timing,antenna,routing,placement,equiv,drc` with the kit's extra DRC rules left out, as at a
  release of over 10,000 cells. Function, gate simulation, crossings, LVS, power and IR drop were not run, nor the
  stricter copy of the antenna deck.

## Frozen inputs

These figures were recorded before the finishing tool ran on the block. Block sources and flow settings are
recorded by the digest of each stage's inputs in `stage.json` beside its results (clock tree `d134d21f3fb3`, start
`c9ce467aeb63`, baseline `d8c58f695310`, reference `c868cbeaf1cb`) and by
`find tests/cases/l2/rtl tests/cases/l2/flow tests/cases/l2/Makefile.inc -type f | sort | xargs sha256sum | sha256sum`:
`8cfd41f16e7542f3ccbc9332ca02a550fc6b75918a6839f673af807b862cef96` (commit ed80e3a).
