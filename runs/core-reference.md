# Core reference, full size

The reference is the whole stock finishing from the start's clock tree database (`4_cts.odb`): antenna repair at
global route (`MAX_REPAIR_ANTENNAS_ITER_GRT` = 5) and after detailed route (`MAX_REPAIR_ANTENNAS_ITER_DRT` = 5),
filler cells, density fill with the platform's `fill.json`, and the final stage. It was made with
`make core-reference` and judged with `make core-judge-reference`. As in the baseline, the dont-touch flags are
lifted for the stock repair (from global route to the end of detailed route) and set again afterwards, because the
stock repair stops with ODB-0373 at a dont-touch net.

Global route found 51 violations and its repair inserted 38 diodes, which cleared them. After detailed route the
checker found 4 more, one round inserted 4 diodes, and none were left.

| figure | start | reference |
| --- | --- | --- |
| nets breaking the LEF antenna rules | 50 | 0 |
| kit antenna deck markers | 34 | 0 |
| density markers | 8 | 5 (AFil.g, M1.j, M2.j, M3.j, M5.j) |
| antenna diodes / area | 0 | 42 / 229 um2 |
| signal vias, single / double cut | 104,676 / 0 | 104,917 / 0 |
| setup WNS, slow, func and test | +0.166 ns | +0.185 ns |
| hold WNS, fast, func and test | +0.095 ns | +0.096 ns |
| setup TNS cost against the start, every scene | | 0.000 ns |
| setup slack lost against the start, slow / typ / fast | | 32.65 / 19.27 / 11.33 ns |
| endpoints newly failing | | 0 |
| slew, capacitance, fanout violations | 0 | 0 |
| router DRC markers, other KLayout DRC markers | 0, 0 | 0, 0 |
| run time, global route with repair / detailed route with repair (4 threads) | | 113 s / 602 s |
| whole stage, with the GDS | | 809 s |

The reference reroutes every net from the clock tree database, so its slack moves both ways against the start:
its worst setup slack is better, while the sum of the losses is about twice the baseline's. Repair at global route
needed a third of the baseline's diodes.

As for the start, the judge left out the kit's extra DRC rules and the function, crossings, LVS, power and IR
checks, and the stricter copy of the antenna deck was not run.

The reference was made from the inputs frozen for the start and baseline (runs/core-baseline.md), stage digest
`97d563c00909`.
