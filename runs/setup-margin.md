# Where the core's setup margin went

The tool took the core's setup WNS at the slow corner from +0.166 ns to +0.093 ns
(func/slow and test/slow alike), where the stock finishing took it to +0.109 ns. The
report's per-stage table shows the antenna stage took it to +0.073 ns and the via stage
back to +0.093 ns. The antenna stage alone was run again on the core start with the
same code (`bin/trefoil finish --stages antenna`, settings copy with 3 workers and 4
threads): it made the same 59 records and ended at +0.0728 ns again.

The report already gives the setup and hold WNS, TNS and failing count of every scene
after each stage, in `report.json` (`timing.scenes[scene][stage]`) and in the Timing table
of `report.txt`, so `trefoil/report.py` was left as it was.

## Endpoint and path

The worst endpoint is the same before and after the stage, in both modes:
`u_core.u_icache.ways.u_way0.tag.u_sram/A_ADDR[3]`, launched by
`u_core.u_cache_controller.state[3]$_DFF_PN0_` on `core_clock`. OpenSTA in a fresh
process (slow Liberty, the judge's flat block and slow-corner SPEF, `func.sdc`,
`report_checks -format full_clock_expanded`) gives the judge's figures exactly:

| part of the path (func/slow) | start | after antenna | effect on slack |
| --- | --- | --- | --- |
| launch clock at `state[3]/CLK` | 2.2219 ns | 2.1672 ns | +54.7 ps |
| data path to `A_ADDR[3]` | 11.6268 ns | 11.7001 ns | -73.3 ps |
| capture clock at `A_CLK` | 13.6465 ns | 13.5838 ns | -62.7 ps |
| clock reconvergence pessimism | 0.0789 ns | 0.0737 ns | -5.2 ps |
| SRAM setup time (from the clock slew) | 0.4891 ns | 0.4825 ns | -6.6 ps |
| slack | +0.1659 ns | +0.0728 ns | -93.1 ps |

## The changes that spent it

The cells whose delay grew were traced to the coupling in the slow-corner SPEF of the
start and of the stage's end:

| net on the path | coupling change | to net | record | delay on the path |
| --- | --- | --- | --- | --- |
| `_04779_` (`_11464_/Y`) | +7.52 fF | `u_core.u_pipeline.lane_data[8]` | A000053, layer jump to Metal4/Metal5 | +37.5 ps (`_11464_`, `place6008`) |
| `_04785_` (`_11470_/Y`) | +3.59 fF | `net5974` | A000031, diode with a route on Metal2 to Metal5 | +30.8 ps (`_11470_`, `_12054_`, `_12055_`) |
| `clknet_leaf_2_u_core.core_clock`, `clknet_1_0_1_u_core.core_clock` | -16.2 fF, -19.6 fF | `net6344` | A000036, layer jump to Metal4/Metal5 | capture 13.5 ps earlier, setup time -6.6 ps |
| `clk_func` | -40 fF in all | many | A000002, diode on the clock input | launch and capture earlier alike, about 0 after pessimism removal |

Apart from `clk_func`, none of these nets is the record's own net. The jump of `lane_data[8]` laid its new wire
beside `_04779_`, the diode's reroute of `net5974` (an SRAM data input) beside `_04785_`,
and the jump of `net6344` took its old wire away from the capture clock's leaf nets, so
the capture clock arrived earlier. The rest of the data path lost a few ps more and won
a few back.

## The candidates the search had

Each candidate of the three nets was routed, timed by the judge and undone on the start,
alone in its own router call (probe with `antenna.reroute_batch = 1` and the nets marked
as failing, so that every candidate was tried). WNS is func/slow's; test/slow moved alike.

| net | candidate | setup WNS | WNS cost | stage's cost |
| --- | --- | --- | --- | --- |
| `lane_data[8]` | layer jump, Metal4/Metal5 | +0.1656 ns | 0.3 ps | 0.0007 ns |
| | diode, Metal4/Metal5 | +0.1254 ns | 40.6 ps | 0.0990 ns |
| | reroute, Metal2/Metal3 | rejected | 8 router DRC markers | |
| `net5974` | diode, Metal2 to Metal5 | +0.1361 ns | 29.8 ps | 0.0000 ns |
| | reroute, Metal2 to Metal4 | +0.1361 ns | 29.8 ps | 0.0000 ns |
| | second diode, Metal4/Metal5 | +0.1660 ns | none | 0.0000 ns |
| `net6344` | layer jump, Metal4/Metal5 | +0.1457 ns | 20.2 ps | 0.0597 ns |
| | diode, Metal4/Metal5 | +0.1457 ns | 20.2 ps | 0.0596 ns |
| | reroute, Metal2/Metal3 | rejected | 8 router DRC markers | |

Every candidate that was timed cleared its net's violation. The stage's cost is the TNS
cost it ranked failing nets by: the setup loss, summed over scenes, of the worst slack
over the record's nets and neighbours.

A cheaper choice that clears the violation was there for `net5974`: a diode whose route
keeps to Metal4 and Metal5 costs nothing. That candidate came with the fix for
`req_ready` (`runs/antenna-req-ready.md`) and was not in the list of the run above. For
`lane_data[8]` the jump that was taken is the cheapest alone; its cost in the run came
from the wire the router laid with the 52 other members of its batch. Routed alone once
more after the other trials were undone, the same jump cost 40.6 ps, so the router does
not lay the same wire for the same request twice. For `net6344` every candidate that routed costs the same
20 ps, because each takes the old wire away from the clock leaf.

## Why the search took the costlier one

Two rules in `trefoil/stages/antenna.py` let it through:

- Only a net whose own worst setup slack is below 0 had its candidates compared. Every
  other net took its first candidate whose verdict passed, and a verdict passes while every
  endpoint keeps `timing.setup_margin_ns` (0.02 ns). On the core no endpoint fails at the
  start, so no candidate was ever compared.
- The cost the comparison uses sees only the worst slack over the record's set of nets.
  For `net5974` the set held a worse net that did not move, so all three candidates cost
  0.0000 ns although two of them took 29.8 ps from the block's worst path.

## Change

The requirements ask for the setup and hold cost of each candidate to be weighed at every
corner, and the specification leaves the choice among passing candidates to the stage.
A net is now ranked when its own worst setup slack, or
that of a net beside its present wire, is below `timing.screen_margin_ns` (0.3 ns); a
ranked net has each candidate routed, timed and undone, and the cheapest that cleared its
violation is applied in the same round. A trial's cost adds the largest loss of worst
setup slack among its nets, its neighbours and the nets its router call moved, counted on
the nets that end below the screening margin. A later candidate wins only when it is
cheaper by more than 1 ps. The document is `doc/stage-antenna.rst`, Timing.

## Effect on the core

The antenna stage alone was run on the core start with the changed code (same settings
copy, `build/h2/b-after`), beside the run with the earlier code (`build/h2/b-before`):

| figure | earlier code | changed code |
| --- | --- | --- |
| setup WNS after the stage, func/slow and test/slow | +0.0728 ns | +0.1578 ns |
| setup WNS after the stage, func/fast and test/fast | +4.8004 ns | +4.8004 ns |
| hold WNS after the stage, fast / slow | +0.0956 / +0.3212 ns | +0.0957 / +0.3227 ns |
| nets ranked | none | 45 of 53 |
| records applied: diodes, jumps, reroutes | 18, 38, 3 | 39, 7, 17 |
| records undone: trials, rejected in a batch, left the violation | 0, 0, 0 | 128, 89, 13 |
| diode area (limit 4,382.8 um2) | 98.0 um2 | 212.3 um2 |
| violating nets left (OpenROAD, macro pins, kit deck) | 1, 0, 1 (`test_mode`, dont-touch) | 1, 0, 1 (`test_mode`, dont-touch) |
| router calls, their time | 3, 531 s | 10, 2,231 s |
| stage time without the router | 170 s | 370 s |

The worst endpoint is still `u_core.u_icache.ways.u_way0.tag.u_sram/A_ADDR[3]`. In the
fresh OpenSTA process its data path is now 12.3 ps faster than at the start, the launch
clock 7.6 ps later, the capture clock 7.0 ps earlier and the SRAM's setup check 6.4 ps
tighter, while the pessimism removal gains 0.7 ps (slack +0.1578 ns).

`lane_data[8]` kept its layer jump, `net5974` took the second diode on Metal4 and Metal5,
and `net6344` took the reroute on Metal2 and Metal3, which routed cleanly in the joint
batch where it had left router markers alone. No endpoint fell below its limit and the
closing pass found no new DRC marker in its 24 tiles.

The price is router time: every ranked net's candidates are each routed once, and a
member that left its violation in an applied batch sent the rest of that batch through
the router again (twice on the core, for `net5535` and then `net6770`). Router time lies
outside the run's time budget; the stage's own time doubled with the extra verdicts and
extractions.

## Not run

The via, fill and closing stages were not run after the changed antenna stage, so the
finished block's WNS (+0.093 ns before, +0.109 ns for the stock finishing) is not
measured again, and signoff did not judge the result. The trials on the start were made
with a probe script outside the repository; the changed stage makes its own.
