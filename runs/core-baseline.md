# Core baseline, full size

The baseline is the stock finishing applied to the routed start: from the start's `5_2_route.odb`, the post-route
antenna loop of `detail_route.tcl` at its stock settings (`repair_antennas`, then `detailed_route` with the same
arguments, up to `MAX_REPAIR_ANTENNAS_ITER_DRT` = 5 rounds), then filler cells, density fill with the platform's
`fill.json` and the final stage. It was made with `make core-baseline` (tests/cases/core/flow/baseline_route.tcl)
and judged with `make core-judge-baseline`.

The stock loop stops with ODB-0373 at the first diode it would connect to a dont-touch net. The start's
`test_mode` net is dont-touch and breaks the antenna rule, so the baseline script lifts the dont-touch flags for the
stock loop and sets them again afterwards. The stock repair then put one of its diodes on `test_mode`, which the
finishing tool may not do. The baseline is therefore never weaker than what the stock repair would give.

## Result

One round was enough: 50 violating nets, 133 diodes, one detailed route with no violation left, and check_antennas
found nothing after it. The stock fill left five global density minimums unmet.

| figure | start | baseline |
| --- | --- | --- |
| nets breaking the LEF antenna rules | 50 | 0 |
| kit antenna deck markers | 34 | 0 |
| density markers | 8 (Activ, Metal1 to Metal5, TopMetal1, TopMetal2) | 5 (AFil.g, M1.j, M2.j, M3.j, M5.j) |
| antenna diodes / area | 0 | 133 / 724 um2 (0.33% of the start's 219,140 um2) |
| signal vias, single / double cut | 104,676 / 0 | 104,957 / 0 |
| setup WNS, slow, func and test | +0.166 ns | +0.109 ns |
| hold WNS, fast, func and test | +0.095 ns | +0.096 ns |
| slew, capacitance, fanout violations | 0 | 0 |
| router DRC markers, other KLayout DRC markers | 0, 0 | 0, 0 |

## Timing cost against the start

Computed by `tools/judge/compare.py build/core/judge/start/endpoints.tsv build/core/judge/baseline/endpoints.tsv`
from the judge's own netlist and parasitics, one OpenROAD session for each mode and corner. TNS cost is the start's
TNS minus the baseline's, and slack lost sums every endpoint's decrease, failing or not.

| mode | corner | setup TNS cost | setup slack lost | worst setup loss | hold slack lost | newly failing |
| --- | --- | --- | --- | --- | --- | --- |
| func | slow_1p08V_125C | 0.000 ns | 15.99 ns | 0.188 ns | 5.13 ns | 0 |
| func | typ_1p20V_25C | 0.000 ns | 8.84 ns | 0.100 ns | 2.52 ns | 0 |
| func | fast_1p32V_m40C | 0.000 ns | 5.26 ns | 0.063 ns | 1.46 ns | 0 |
| test | slow_1p08V_125C | 0.000 ns | 15.99 ns | 0.188 ns | 5.13 ns | 0 |
| test | typ_1p20V_25C | 0.000 ns | 8.84 ns | 0.100 ns | 2.52 ns | 0 |
| test | fast_1p32V_m40C | 0.000 ns | 5.26 ns | 0.063 ns | 1.46 ns | 0 |

**The figure the finishing tool must beat: the baseline's setup TNS cost is 0.000 ns in every mode and corner**,
because no endpoint fails in either block. The tool may therefore cost no setup TNS at all, and no endpoint may
fail, while it also clears the five density minimums that the stock fill leaves.

## Stock step run times

| step | seconds |
| --- | --- |
| repair_antennas, round 1 | 3.4 |
| detailed_route, round 1 (4 threads) | 198.7 |
| check_antennas | 1.5 |
| filler cells | 1.4 |
| density fill | 5.0 |
| final stage (extraction, reports) | 59.9 |
| whole stage, with the GDS | 289.5 |

## Not checked

As for the start, the judge left out the kit's extra DRC rules and the function, crossings, LVS, power and IR
checks. The stricter copy of the antenna deck was not run.

## Frozen inputs

The start, baseline and reference were made from the same block sources and flow settings. The digest of
`find tests/cases/core/rtl tests/cases/core/flow tests/cases/core/Makefile.inc -type f | sort | xargs sha256sum | sha256sum`
over them is `c8a25a2160271d2ecd1d83f915ae1055f67fd71624c0efc7a7f2d29a5470781d`. The stages' own digests, in
`stage.json` beside each result, are: clock tree `92e462c21638`, start `548ae6485508`, baseline `a26e6f3a46a4`,
reference `97d563c00909`.
