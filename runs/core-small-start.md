# Core start, small block for CI

These runs are of the earlier CI configuration (one-way caches of 16 sets, tags and register file in
flip-flops, two SRAMs, 20,069 cells). The configuration was reduced later to 11,681 cells with four SRAMs
(`runs/core-small-reduced.md`).

`cpu_core_small` is the same RTL with one-way caches of 16 sets, tags and register file in flip-flops, and no
multiply and divide unit. It goes through the same flow, SDC and judge as the full block, with its two SRAMs at the
top and bottom of a 729.6 x 737.1 um core, facing the logic between them. CI runs `make core-small-start` and
`make core-small-judge-start`.

The small block is larger in logic than the full one (20,069 cells against 17,097), because its 784 tag bits and
480 register bits are flip-flops with read multiplexers. Its early runs followed the full block's: at 10 ns before
the transfer-register hold exception it missed setup by 0.167 ns and hold by 0.071 ns at sign-off, with 1,541
hold delay cells at the clock tree, most of them for core-to-bus paths that the exception now covers. At 11.2 ns,
with the per-corner RC and margins of the full block's run 2, it met every check of the timing group.

## Run time on 10 threads

The last run was made from scratch with `time make core-small-all CORE_SMALL_CORES=10` (the stamps removed first),
and the judge again after its antenna deck was moved beside signoff:

| step | seconds |
| --- | --- |
| synthesis to clock tree | 146 |
| global route with repair | 60 |
| detailed route | 346 |
| filler cells, final stage and GDS | 48 |
| flow total | 600 |
| judge (signoff, antenna deck, endpoint table, summary) | 282 and 307 (two runs) |

The same block on 3 threads took 1,239 s for the flow. Its figures were identical on 3 and on 10 threads.

## Figures

| figure | value |
| --- | --- |
| standard cells / area | 20,069 / 285,133 um2 |
| utilisation (cells and macros over the core) | 71.4% |
| setup WNS, slow, func and test | +0.973 ns |
| hold WNS, fast, func and test | +0.043 ns |
| nets breaking the LEF antenna rules | 15 |
| kit antenna deck markers | 38 (Ant.b on Metal4 2, Metal5 12, TopMetal1 12, TopMetal2 12) |
| density markers | 8 global minimums (Activ, Metal1 to Metal5, TopMetal1, TopMetal2) |
| signal vias, single / double cut | Via1 59,614 / 0, Via2 51,368 / 0, Via3 10,505 / 0, Via4 3,637 / 0 |
| slew, capacitance, fanout violations; router and other DRC markers | 0 |

The small block's hold margin at sign-off (+0.043 ns) is half the full block's. No baseline or reference was made
for it. The judge left out the same checks as for the full block.
