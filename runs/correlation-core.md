# Timing correlation on the core

The tool's timing workers were compared with signoff's timing on the frozen start of the full
core (third start, 11.7 ns clocks, 17,487 nets, ten SRAMs of three kinds), endpoint by endpoint
in every scene. signoff's run was the flow's own judge run of the start
(`build/core/judge/start`), whose layout copy is byte for byte the start's `6_final.odb`. The SDC
files were older than that run and did not change during the comparison (sha256 checked).

    openroad -python -no_splash -exit tools/probes/timing/correlate.py tests/cases/core/core.trefoil.toml \
        build/core/judge/start/signoff/timing build/judge/corr-core \
        --corner slow=slow_1p08V_125C --corner fast=fast_1p32V_m40C

| scene | setup checks | hold checks | largest difference (ps) | unmatched |
| --- | --- | --- | --- | --- |
| func/slow | 1906 | 1902 | 0.000 | 0 |
| func/fast | 1906 | 1902 | 0.000 | 0 |
| test/slow | 1906 | 1902 | 0.000 | 0 |
| test/fast | 1906 | 1902 | 0.000 | 0 |

    correlate: SAME AS JUDGE, start 24.3 s

The tool's setup WNS at the slow corner was 0.165939 ns and its hold WNS at the fast corner
0.095478 ns, the figures that the flow's record gives for signoff (+0.166 and +0.095 ns).

Costs on this block, measured with the workers loaded (four scenes in parallel, one thread each,
on a shared machine):

| step | time |
| --- | --- |
| judge start (extraction, four workers loaded, start tables, criticality) | 21.1 s |
| extraction of one variant with its scratch copy | 3.6 s (OpenRCX alone 2.0 s) |
| partial SPEF read of 50 nets | 0.07 s |
| full timing update after it | 1.0 to 1.6 s |
| full SPEF read | 2.5 s |
| endpoint table | 0.18 s |
| criticality of every net | 0.98 s |
| a batch of two fill records with four probes | 20.4 s |
| stage end (both variants, fresh workers) | 30.2 s |

Not checked: the core after any stage, and the typical corner.
