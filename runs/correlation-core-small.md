# Timing correlation on core-small

The tool's timing workers were compared with signoff's own timing sessions on the core-small
start, endpoint by endpoint, in every scene. Both read the same database and the same SDC files
(sha256 checked before and after the runs), on a copy of the second start of the block (about
17,000 cells, 19,917 nets, two SRAMs, 11.7 ns clocks).

    signoff run signoff/core-small.toml --only timing -D odb=SNAPSHOT/6_final.odb \
        -D gds=SNAPSHOT/6_final.gds -j 4 --out build/judge/corr-small/signoff
    openroad -python -no_splash -exit tools/probes/timing/correlate.py SETTINGS \
        build/judge/corr-small/signoff/timing build/judge/corr-small \
        --corner slow=slow_1p08V_125C --corner fast=fast_1p32V_m40C

SETTINGS was a copy of `tests/cases/core/core-small.trefoil.toml` with absolute paths and the
snapshot as its database. The probe runs the judge's `start()` as `trefoil check` does, and
compares its start table with the worst slack of every endpoint in signoff's `sta.tsv`.

| scene | setup checks | hold checks | largest difference (ps) | unmatched | setup WNS (ns) | hold WNS (ns) |
| --- | --- | --- | --- | --- | --- | --- |
| func/slow | 2611 | 2607 | 0.000 | 0 | 0.995079 | 0.241498 |
| func/fast | 2611 | 2607 | 0.000 | 0 | 4.754384 | 0.073743 |
| test/slow | 2611 | 2607 | 0.000 | 0 | 0.995078 | 0.241497 |
| test/fast | 2611 | 2607 | 0.000 | 0 | 4.754384 | 0.073743 |

    signoff: figures: period_ns=11.7 setup_slack_ns=0.99508 hold_slack_ns=0.073743 timed_endpoints=5222
    correlate: SAME AS JUDGE, start 18.6 s

The first comparison, on the first start of the block, differed by up to 0.002 ps. The workers
then read slacks with `get_property slack_max`, which rounds the timer's single-precision value
through its own unit conversion. They now read every path end of `find_timing_paths`, as signoff
does, and the difference is zero. signoff's SPEF files and the tool's raw SPEF were the same
apart from the date and the corner's `*C_UNIT`.

The comparison fails as it must on two bad inputs. With the corners crossed (the slow scene
compared with signoff's fast corner) the largest difference was 6810.763 ps. With the RC corner
of both corners set to `nom`, so that capacitance is not scaled, it was 632.802 ps at the slow
corner and 250.508 ps at the fast one, far more than the 57.698 ps on gcd because the nets to the
SRAM pins are long.

The SDC changed twice during the day (periods 10, 11.2 and 11.7 ns) and the block was rebuilt
once. A comparison is only valid on one database and one SDC, which is why the snapshot and the
checksums were used.

Not checked: the typical corner (the tool's settings have none), and any block after a stage has
changed it. The per-net updates inside a stage are not compared with signoff here; their error
against the tool's own full extraction is measured at each stage end and reported.
