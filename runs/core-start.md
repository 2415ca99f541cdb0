# Core start, full size

The start is the block as the stock flow leaves it before its own antenna repair and density fill: `cpu_core_full`
through the OpenROAD-flow-scripts flow for ihp-sg13g2 with `SKIP_ANTENNA_REPAIR=1`,
`SKIP_ANTENNA_REPAIR_POST_DRT=1` and `USE_FILL=0`, filler cells placed, then the final stage. It was made with
`make core-start` and judged with `make core-judge-start`. The baseline and the reference are made from its
databases (runs/core-baseline.md, runs/core-reference.md).

The die is 2491.68 x 680.4 um. The ten SRAMs stand in two rows along the top and bottom core edges, the upper row
upright and the lower row mirrored, so that every macro's pin edge faces the logic band between them. Each cache
keeps its data macros above or below its tag macros, and the two register file copies face each other across the
band, where the pipeline is placed. The clocks run at 11.7 ns (core) and 23.4 ns (bus) in both modes.

The placement of run 3 was in runs/core-placement.png (since replaced by the start of `runs/reset-crossing.md`), the flow's own final placement image
(`reports/ihp-sg13g2/core/start/final_placement.webp.png`) reduced with
`convert IMAGE -resize 1600x -colors 32 -strip PNG8:runs/core-placement.png`.

## Runs

| run | period | changes | sign-off setup WNS (slow) | hold WNS (fast) | electrical |
| --- | --- | --- | --- | --- | --- |
| 1 | 10.0 ns | first pass, platform RC estimates | -0.833 ns, 25 endpoints | +0.045 ns | 36 slew, 25 capacitance |
| 2 | 11.2 ns | RC per corner as the judge extracts, slew and capacitance margins 20%, hold margin 0.1 ns | -0.304 ns, 13 endpoints | +0.093 ns | 5 capacitance |
| 3 | 11.7 ns | capacitance margin 40% | +0.166 ns | +0.095 ns | clean |

Run 1 missed by 0.83 ns on paths from the bus-domain flip-flop `resp_ready` to SRAM address pins. The flow had
seen +0.010 ns at global route. Two causes were found. The flow's RC estimates took the platform's nominal
capacitance and 2 ohm cuts, while the judge extracts with the kit's rules, scales capacitance by 1.12 at the slow
corner (0.88 at the fast one) and takes the technology LEF's 20 ohm cuts. Rerunning the flow's own estimate with
the judge's scaling moved the worst endpoint from +0.90 to +0.29 ns, and the rest is the difference between the
global-route estimate and the routed, extracted nets. The bus clock also reaches its flip-flops about 2.4 ns after
the core clock reaches the SRAMs at the slow corner, because the divider output drives 186 fF (the RTL reads it as
data too) before the bus clock buffer. The flow was given per-corner RC figures scaled as the judge's
(`tests/cases/core/flow/rc.tcl`), and the period was set to 11.2 ns.

Run 2 missed by 0.30 ns on paths from `u_pipeline.wb_rd[3]` to the instruction cache address pins, which pass
through two hold delay cells (1.2 ns) that the SRAMs' 0.35 ns address and data hold times made necessary on the
shared write-address net. Five SRAM `A_DOUT` pins carried up to 76.7 fF against their 64 fF limit. The period was
set to 11.7 ns (11.2 + 0.30 + 1.7%), and the capacitance margin of repair was raised to 40%. Run 3 meets both
modes at every corner. The register file and cache SRAMs need 465 endpoints of hold repair (1,848 delay cells at
the clock tree stage), most of which sign-off confirms at the fast corner.

## Figures of run 3

| figure | value |
| --- | --- |
| standard cells (no fill, tap, diode or macro) | 17,097 |
| standard-cell area | 219,140 um2 |
| utilisation (cells and macros over the core) | 68.8% |
| setup WNS / TNS, slow, func and test | +0.166 ns / 0 |
| hold WNS, fast, func and test | +0.095 ns |
| nets breaking the LEF antenna rules (OpenROAD checker) | 50 |
| kit antenna deck markers | 34 (Ant.b on Metal3 2, Metal4 2, Metal5 10, TopMetal1 10, TopMetal2 10) |
| density markers | 8, the global minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (no fill) |
| signal vias, single / double cut | Via1 48,224 / 0, Via2 43,543 / 0, Via3 6,921 / 0, Via4 5,988 / 0 |
| slew, capacitance, fanout violations | 0, 0, 0 |
| router DRC markers, other KLayout DRC markers | 0, 0 |
| run time, synthesis to clock tree / global route / detailed route (6 and 7 threads) | 151 s / 94 s / 317 s |

From the judge's log (build/core/judge/start/signoff.log):

    pass setup/func/slow_1p08V_125C: 0.16594 ns (at least 0), u_core.u_cache_controller.state[3]$_DFF_PN0_/Q to u_core.u_icache.ways.u_way0.tag.u_sram/A_ADDR[3]
    pass hold/func/slow_1p08V_125C: 0.32208 ns (at least 0), u_core.u_pipeline.ex_is_store$_DFFE_PN_/Q to u_core.u_pipeline.mem_is_store$_DFF_P_/D
    fail nets: 50 nets break an antenna rule: net5544 on Metal3 at u_core.u_icache.ways.u_way0.data.u_sram/A_ADDR[5] (ratio 446.33, at most 200.00), ...
    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1245.84, 340.20) in cpu_core_full

The kit deck's Ant.b markers lie on gates that block inputs drive directly, where the deck counts the ports' metal:
the clock mux `u_core.u_clock_mux` (its inputs `A0`, `A1` and `S` come straight from `clk_func`, `clk_test` and the
dont-touch `test_mode`) and the input buffer of `rst_n`.

## Not met or not checked

The block has 17,097 standard cells against the planned 30,000; synthesis gives about 13,600 cells before repair.
The judge ran `--only timing,antenna,routing,placement,equiv,drc` with the kit's extra DRC rules left out, as at a
release of over 10,000 cells. Function, gate simulation, crossings, LVS, power and IR drop were not run on it. The
stricter copy of the antenna deck that signoff's notes describe was not run.

The SDC's hold multicycle from the core to the bus domain (`get_cells u_core.u_cache_controller.xfer_*` in
`core.sdc`) finds 39 of the 69 transfer flip-flops that `cpu_cache_controller.sv` declares in this start:
`xfer_valid`, `xfer_tag`, `xfer_write`, the 32 of `xfer_wdata` and the 4 of `xfer_wstrb`. Synthesis numbered the 30
of `xfer_address` (`_22179_` to `_22208_`, whose outputs keep the names `u_core.u_bus_interface.xfer_address[*]`),
so their hold check toward `bus_clock` stays at the bus edge itself rather than one core cycle later. That is the
stricter check, and no check is lost. Its cost is in the layout: the flow's hold repair put 351 delay cells
(`sg13g2_dlygate4sd3_1`, 5,732 um2, 2.6% of the cell area) between them and the bus interface's `req_addr`
flip-flops, about twelve on each path, which then meet hold at the fast corner by +0.14 ns at least, against
+8.85 ns on the paths that the multicycle reaches (this start extracted with the kit's rules in one session of
both corners). The start was not rebuilt for it. Finding the registers by the nets that their outputs drive, as
the L2's SDC does, would reach all 69.

## Frozen inputs

Block sources and flow settings are recorded by the digest of each stage's inputs in `stage.json` beside its
results (start: `548ae6485508`, clock tree: `92e462c21638`) and by
`find tests/cases/core/rtl tests/cases/core/flow tests/cases/core/Makefile.inc -type f | sort | xargs sha256sum | sha256sum`,
given at the end of runs/core-baseline.md.
