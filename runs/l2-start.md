# L2 slice start, baseline and reference

The start is the block as the stock flow leaves it before its own antenna repair and density fill: `l2_slice`
through the OpenROAD-flow-scripts flow for ihp-sg13g2 with `SKIP_ANTENNA_REPAIR=1`, `SKIP_ANTENNA_REPAIR_POST_DRT=1`
and `USE_FILL=0`, filler cells placed, then the final stage. The baseline is the start's routed database through the
stock post-route antenna loop (the core's `baseline_route.tcl`), filler cells and density fill. The reference is the
clock-tree database through the whole stock finishing, with antenna repair at global route. They were made with
`make l2-start`, `make l2-baseline` and `make l2-reference` (tests/cases/l2/Makefile.inc), with 5 threads for the
start and the reference and 3 for the baseline, and judged with
`make l2-judge-start` (`-baseline`, `-reference`).

The die is 4473.6 x 661.5 um. The eleven SRAMs stand in two rows along the top and bottom core edges, the upper row
(data of ways 0 and 1, and the check macro in the middle) upright and the lower row (data of ways 2 and 3, and the
two tag macros in the middle) mirrored, so that every macro's pin edge faces the logic band between them. The
request port is on the left edge of the band and the memory port on the right. The clocks run at 17.0 ns (l2) and
34.0 ns (memory) in both modes. The placement is in runs/l2-placement.png, the flow's own final placement image of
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
| 12 | as 11, transfer registers found by their nets in the SDC | 17.0 ns | the start below: judged setup -0.667 ns, 8 endpoints |

The macros block Metal1 to Metal4, so in the column floorplans every vertical wire between bands ran in the one
channel between the columns, and the eight decoded words, the check bytes and the write data did not fit there. In
the two-row floorplan the long wires run along the band on Metal3 and Metal5, and Metal5 crosses the macros too.
Global route of runs 11 and 12 converged without overflow (Metal3 at 64% of its resources), and repair after it
took 8 s where run 9 had needed 582 s. The detailed router of run 12 left no violation after 697 s on 5 threads.

The legalization failures of runs 2 to 4 came after hold repair: the SRAMs need about 0.4 ns of hold on every input
at the fast corner, and the flow inserted 2,800 to 4,500 hold buffers beside their pin rows. They went away with the
two-row floorplan at `PLACE_DENSITY` 0.55.

## Start

| figure | start |
| --- | --- |
| standard cells (no fill, tap, diode or macro) | 29,330 |
| of which tie cells / hold buffers | 4,207 / 2,738 (30,533 and 44,710 um2) |
| standard-cell area | 416,450 um2 |
| utilisation (cells and macros over the core) | 69.0% |
| setup WNS / TNS, slow, func and test | -0.667 ns / -2.144 ns, 8 of 3,813 endpoints |
| setup WNS, typical and fast | both met (+4.77 ns at fast) |
| hold WNS, fast / slow | +0.096 / +0.334 ns |
| nets breaking the LEF antenna rules (OpenROAD checker) | 309 |
| kit antenna deck markers | 1,954 (Ant.b on Metal3 250, Metal4 252, Metal5, TopMetal1 and TopMetal2 484 each) |
| density markers | 8, the global minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (no fill) |
| signal vias, single / double cut | Via1 77,993 / 0, Via2 83,709 / 0, Via3 10,917 / 0, Via4 14,506 / 0 |
| slew, capacitance, fanout violations | 3 at the slow corner (worst `_23827_/B`, 2.608 ns against 2.507 ns), 0, 0 |
| clock pin slew at typical | 197 ps at `u_memory_interface.mem_req_addr[11]`, against 150 ps |
| router DRC markers, other KLayout DRC markers | 0, 0 |
| run time, synthesis to clock tree / global route / detailed route / final | 204 s / 101 s / 697 s / 63 s |

From the judge's log (build/l2/judge/start/signoff.log):

    fail setup/func/slow_1p08V_125C: -0.66708 ns (at least 0), u_memory_interface.mem_resp_ready$_DFFE_PN0P_/Q to u_arrays.u_check.u_sram/A_DIN[63]; 8 of 3345 endpoints miss, by 2.144 ns in all
    pass hold/func/fast_1p32V_m40C: 0.095748 ns (at least 0), req_addr[6] to u_request_queue.entries[7][146]$_DFFE_PP_/D
    fail nets: 309 nets break an antenna rule: _02454_ on Metal3 at hold20698/A (ratio 756.35, at most 200.00), ...

Run 11 had missed by 2.43 ns on paths from `u_controller.xfer_valid` through nine hold delay cells
(`sg13g2_dlygate4sd3_1`, 5.7 ns at the slow corner) to the check macro's data input. Synthesis had renamed 93 of the
97 transfer registers (`_30094_` and so on), so the SDC's `get_cells u_controller.xfer_*` missed them, their
multicycle hold toward the memory clock was lost, and hold repair delayed `xfer_valid`, which also feeds the l2
side's write path. The SDC now finds the registers by the nets their outputs drive (97 of 97), and the flow's hold
repair after the tree inserted 2,642 buffers instead of 4,519.

**The period is not yet at the block's limit.** Eight endpoints of the check macro's data input miss by up to
0.667 ns, 3.9% of the period, against the 2% that the limit allows. Their paths start at memory-domain flip-flops
(`mem_resp_ready`, read through `memory_idle` into the refill write), whose clock arrives about 3.2 ns after the l2
clock at the slow corner (6.66 ns against 3.47 ns), and end after the check-bit encoder. Global route's repair had
seen +0.073 ns and the flow's own extraction of the routed block +0.442 ns. By these figures the limit lies near
17.4 ns, which was not run.

## Baseline

Two rounds of the stock post-route antenna loop: 507 diodes and a detailed route (304 s on 3 threads), then 16
diodes and another (243 s), after which check_antennas found nothing. The stock fill left the global minimums of
Activ, Metal1, Metal2 and Metal3 unmet. As on the core, the dont-touch flags are lifted for the stock loop and set
again afterwards.

| figure | start | baseline |
| --- | --- | --- |
| nets breaking the LEF antenna rules | 309 | 0 |
| kit antenna deck markers | 1,954 | 40 (Ant.b, 8 on each of Metal3 to TopMetal2) |
| density markers | 8 | 4 (AFil.g, M1.j, M2.j, M3.j) |
| antenna diodes / area | 0 | 523 / 2,847 um2 (0.68% of the start's 416,450 um2) |
| signal vias, single / double cut | 187,125 / 0 | 189,524 / 0 |
| setup WNS / TNS, slow, func and test | -0.667 / -2.144 ns, 8 endpoints | -0.485 / -1.689 ns, 8 endpoints |
| hold WNS, fast, func and test | +0.096 ns | +0.082 ns |
| slew violations | 3 at slow | 3 at slow, 1 at fast (`u_arrays.u_data0_high.u_sram/A_CLK`, 0.383 ns against 0.38 ns) |
| router DRC markers, other KLayout DRC markers | 0, 0 | 0, 0 |
| stage run time (3 threads) | | 684 s |

From `tools/judge/compare.py build/l2/judge/start/endpoints.tsv build/l2/judge/baseline/endpoints.tsv` (the judge's
own netlist and parasitics, one OpenROAD session for each mode and corner; test mode is identical):

| mode | corner | setup TNS cost | setup slack lost | worst setup loss | hold slack lost | newly failing |
| --- | --- | --- | --- | --- | --- | --- |
| func | slow_1p08V_125C | -0.454 ns | 45.54 ns | 0.301 ns | 62.99 ns | 0 |
| func | typ_1p20V_25C | 0.000 ns | 28.96 ns | 0.186 ns | 49.61 ns | 0 |
| func | fast_1p32V_m40C | 0.000 ns | 20.13 ns | 0.195 ns | 37.44 ns | 0 |

The stock repair cost no setup TNS here. The same eight endpoints fail in both, and the reroutes left them 0.454 ns
better in all. No endpoint that passed in the start fails in the baseline, while the setup slack of the others fell
by 45.5 ns in all at the slow corner.

## Reference

The clock-tree database through the whole stock finishing: 113 diodes at global route, a detailed route (694 s on 5
threads), then the post-route loop with 117 diodes and one more, filler cells, density fill and the final stage
(1,241 s in all).

| figure | start | reference |
| --- | --- | --- |
| nets breaking the LEF antenna rules, kit antenna deck markers | 309, 1,954 | 0, 0 |
| density markers | 8 | 4 (AFil.g, M1.j, M2.j, M3.j) |
| antenna diodes / area | 0 | 231 / 1,257 um2 (0.30% of the cell area) |
| setup WNS / TNS, slow, func and test | -0.667 / -2.144 ns, 8 endpoints | -0.212 / -0.907 ns, 6 endpoints |
| hold WNS, fast, func and test | +0.096 ns | +0.089 ns |
| slew violations, router DRC, other KLayout DRC | 3, 0, 0 | 3, 0, 0 |

Against the start (`build/l2/judge/reference/compare_start.md`), no endpoint that passed fails in the reference, and
its setup TNS at the slow corner is 1.236 ns better, with 80.1 ns of slack lost over the other endpoints. It was
routed afresh from the clock-tree database, so its endpoints are not the start's wire for wire.


## Not met or not checked

- The start misses setup by 0.667 ns (3.9%) at 17.0 ns, beyond the 2% that defines the period at the block's limit.
  Its limit is near 17.4 ns by the figures above. That run was not made, because the baseline and the reference
  are made from this start and there was no time for all three again. Registering `memory_idle` and `memory_done`
  in the l2 domain would also remove the memory clock's 3.2 ns from these paths.
- The block has 29,330 standard cells against the planned 24,000. Of these, 4,207 are tie cells for the macros'
  BIST inputs and bit masks and 2,738 are hold buffers, which leaves 22,385 for the logic, its repair buffers and
  the clock tree.
- Utilisation is 69.0% against the planned 65%, since the tie cells and hold buffers add 75,243 um2.
- The start has 3 slew violations at the slow corner and one register clock pin at 197 ps against the judge's 150 ps
  at typical. They were left as the stock flow made them.
- The judge ran `--only timing,antenna,routing,placement,equiv,drc` with the kit's extra DRC rules left out, as at a
  release of over 10,000 cells. Function, gate simulation, crossings, LVS, power and IR drop were not run, nor the
  stricter copy of the antenna deck.
- The finishing tool was not run on the block.

## Frozen inputs

Block sources and flow settings are recorded by the digest of each stage's inputs in `stage.json` beside its
results (clock tree `0085fb4ccf50`, start `f8994b0b0492`, baseline `f6b7fb5a56ae`, reference `3e0e31bae3aa`) and by
`find tests/cases/l2/rtl tests/cases/l2/flow tests/cases/l2/Makefile.inc -type f | sort | xargs sha256sum | sha256sum`:
`291e5f7303d1964af4d188672e449bc742d76e0f6668c49678caf56ae162c4dc`.
