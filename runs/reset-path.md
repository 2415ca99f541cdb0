# The reset's path to the completion enable, and the drop's repair after routing

## The path that no constraint bounded

The completion mend (`runs/reset-completion.md`) relies on `bus_done_enable` seeing a `bus_rst_n` that falls just
before a rising edge of `bus_clk` by the next falling core clock edge, 5.85 ns later. The core's SDC held every
path from the reset ports to 5 ns, but OpenSTA follows a flip-flop's clear pin to its output only with
`sta_preset_clear_arcs_enabled` set, and neither the flow nor the judge set it. The limit therefore ended at the
synchronizers' `RESET_B` pins, and the synchronizer's clear-to-output delay and the wire on to the enable lay on
no constrained path. On the core start of the completion mend, timed from the judge's own func/slow session:

| SDC | `report_checks -from [get_ports bus_rst_n]` ends at | path to `bus_done_enable/D` |
| --- | --- | --- |
| before (`ce3b176`) | the two synchronizer `RESET_B` pins, slack +4.52 ns | none ("No paths found") |
| `2c417b4` | the enable and four bus interface registers with a synchronous reset | 0.966 ns, slack +3.678 ns |

The worst setup and hold slack of that session did not move (+0.9769 ns, equal to signoff's). The L2 had the same
gap on `mem_rst_n` and `memory_done_enable`.

## Fix

Both SDCs turn the clear arcs on and disable them (`set_disable_timing -from RESET_B`) on every flip-flop but the
bus (memory) reset synchronizer's second stage, so the 5 ns limit follows the reset through that one clear and no
other. Less the enable's setup time, 5 ns lies 0.85 ns inside the core's half period and over 3 ns inside the
L2's. The flow writes an SDC between stages that keeps the disabled arcs but not the variable, so every OpenROAD
stage sets it first (`PLATFORM_TCL`, `tests/cases/core/flow/clear_arcs.tcl`). The judge takes a list of named
paths (`signoff/core.paths.toml`, `signoff/l2.paths.toml`), times each at every mode and corner beside the
endpoint table, and stops where one is not timed. With the SDC before the fix it stopped on the core start above
(`endpoint_slacks: func/slow_1p08V_125C: no timed path for 'bus_rst_n to bus_done_enable'`).

## The drop's repair after routing

The drop's start of the completion mend failed setup by 0.5144 ns on 30 endpoints, against the 0.3829 ns on 14
stated for `8fe0e88`. Its own timing report shows where the slack went:

    == extracted, before repair
    slow setup WNS -0.614 TNS -9.094 hold WNS 0.302
    == extracted, after repair
    slow setup WNS 0.206 TNS 0.000 hold WNS 0.319
    == extracted, after the route of the repair
    slow setup WNS -0.514 TNS -4.388 hold WNS 0.319

The repair on the routed block's extracted parasitics times the nets it changes on their placement estimate,
and it ran with a setup margin of 0.1 ns. Routing those nets lost 0.72 ns, and the judge agreed with the ECO's own
extraction to the picosecond. ECO version 5 had the same pattern (+0.114 ns after the repair, -0.946 ns judged).

Two changes followed. The first (`127b5fa`) ran the repair again on each newly routed block while it failed
setup. Tried on the completion mend's core start in a separate build folder, round 1 reproduced the figures above
exactly, and round 2 stopped OpenROAD with SIGSEGV in the global router's callback on the first resized cell
(`grt::GlobalRouter::addDirtyNet` under `SizeUpMove`), which stopped the stage. The second (`2970fb7`) takes back a
round that fails, and repairs the routed block with the core flow's margin of 0.9 ns instead of 0.1 ns, so that
the repair aims past the loss measured above.

On the new core start the first of these runs saw -5.916 ns (TNS -955.65 ns) before its first repair, against
+0.148 ns on the completion mend's start. The SDC that the core's flow writes turns the clear arcs off on the
core's flip-flops by name, so the 131 flip-flops that the patch adds kept theirs, and the resets through their
clears were timed as data. The ECO now reads the block's own SDC again before each repair (`23aedd8`), whose
disable list is made from the block as it stands. The drop's start of record, from `23aedd8`:

    == extracted, before repair
    slow setup WNS -0.775 TNS -11.516 hold WNS 0.294
    == extracted, final sizes
    slow setup WNS 0.973 TNS 0.000 hold WNS 0.316
    == extracted, after the route of the repair
    slow setup WNS -0.259 TNS -0.795 hold WNS 0.318
    drop_start: repair round 2 failed, taken back (see 5_2_route_2.log)

Routing the repair's nets lost 1.23 ns this time, more than before, so the margin helped by repairing further, not
by closing the gap between the estimate and the routed nets. The second round stopped with the same SIGSEGV and was
taken back; no extra round has worked on either start. The judge agrees with the ECO's last figure:

| drop start | core start | setup WNS / TNS slow | failing | hold WNS fast |
| --- | --- | --- | --- | --- |
| stated before the completion mend (`8fe0e88`) | `8fe0e88` | -0.3829 / -2.0657 ns | 14 | +0.1057 ns |
| completion mend, repair margin 0.1 ns | `488aedc` | -0.5144 / -4.3882 ns | 30 | +0.1013 ns |
| `23aedd8`, repair margin 0.9 ns | `2c417b4` | -0.2590 / -0.7951 ns | 7 | +0.1009 ns |

Its five worst endpoints are instruction cache address pins, the paths that also bind the core start (below).
The drop now has 5 fanout violations (clock leaf buffers, 4 before).

## The blocks built again

Every stage was built from committed files in an empty build folder on this machine, at a load of 20 to 55 (the
core, core-small and the L2 at `2c417b4` to `fc28c4f`, whose flow inputs are the same, the drop at `23aedd8`), and
judged with the judge of `fc28c4f`. Times are the stages' own, under that load.

| result | cells | setup WNS slow | hold WNS fast | reset path slack slow (fast) | antenna nets (OpenROAD / deck) | stage time |
| --- | --- | --- | --- | --- | --- | --- |
| core start | 17,111 | +0.2382 ns | +0.0782 ns | +3.7175 (+4.5396) ns | 45 / 36 | 7.2 + 19.4 min |
| core baseline | | +0.2449 ns | +0.0794 ns | +3.6526 ns | 0 / 0 | 20.5 min |
| core reference | | +0.3521 ns | +0.0839 ns | +3.6837 ns | 0 / 0 | 30.9 min |
| core-small start | 11,628 | +1.2118 ns | +0.0525 ns | +2.8629 (+4.2711) ns | 22 / 6 | 11.8 min |
| drop start | 18,194 | -0.2590 ns, 7 failing | +0.1009 ns | +3.7177 ns | 46 / 36 | 39.4 min |
| drop baseline | | -0.2454 ns, 7 failing | +0.0997 ns | | 0 / 0 | |
| L2 start | 30,811 | +1.3983 ns | +0.1001 ns | +2.8187 (+4.1885) ns | 321 / 3,230 | 8.6 + 61.5 min |
| L2 baseline | | +1.3731 ns | +0.1008 ns | +2.8183 ns | 1 / 0 | 65.3 min |
| L2 reference | | +1.4586 ns | +0.1092 ns | +2.8588 ns | 0 / 0 | 73.0 min |

The test mode's figures equal the func mode's. The core's baseline and reference make no endpoint that passed fail
(`make core-compare`), nor do the L2's (`make l2-compare`). The L2 start, built for the first time from its committed
flow, meets setup by +1.3983 ns, more than the +1.0527 ns stated before (review row X3). core-small was finished by the tool (`make core-small-bars`): every bar met or listed, pass
39.0 minutes, 87.38% double cut, one metal density marker, 62,182 records replayed to an identical block, and the
tool's timing equal to the judge's on the start and on the finished block (0.000 ps).

The core start meets setup by +0.2382 ns, less than the +0.9769 ns of the completion mend's start with the same flow
settings. The placement changed with the SDC, since timing-driven placement sees the new paths (305 placement
buffers where there had been 308), and hold repair after the clock tree then put 1,499 delay cells where it had put
978 for the same 419 endpoints. The worst path again runs through one of them to an instruction cache address pin:

    u_core.u_pipeline.mem_valid$_DFF_PN0_/Q   2.3689
    hold7820/X (sg13g2_dlygate4sd3_1)        13.5792   0.7132 ns
    u_core.u_icache.ways.u_way1.data.u_sram/A_ADDR[0]   slack 0.2382 (MET)

The repair after global routing read +0.908 ns on its estimate for the whole block. This is the case of review row
X2, which the margin of 0.9 ns held off on one placement and not on this one.

## Not done

The drop's stock baseline makes 2 endpoints that passed at its start fail (setup TNS cost 0.0175 ns at the slow
corner). The core was finished by the tool on its new start (`make core-tool-finish core-bars`, exit 0): one
antenna net left (12 deck markers), 88.26% double cut, no density marker on the metal layers, setup WNS +0.2588 ns
with no endpoint that passed failing, the reset path at +3.6580 ns, 92,596 records replayed to an identical block,
and a pass of 65.6 minutes without the router (80.5 minutes in 11 calls) at a load of 20 to 55. Every bar is met
or listed. The drop and the L2 were not finished by the tool. No attempt was made
to recover the core start's setup figure in this round.
