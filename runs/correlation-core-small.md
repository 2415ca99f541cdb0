# Timing correlation on core-small

These runs are of the earlier CI configuration (one-way caches of 16 sets, tags and register file in
flip-flops, two SRAMs, 20,069 cells). The configuration was reduced later to 11,681 cells with four SRAMs
(`runs/core-small-reduced.md`).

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

## After the via and fill stages

`bin/trefoil finish SETTINGS --stages vias,fill` then ran on the same snapshot (43 min, of which
closing's whole-block DRC deck took 28). The judge timed 109,787 records in 11 batches in 137 s
all told, with no rejection and no probe. The stage ends found no endpoint below its limit and no
suspect.

| scene | point | setup WNS (ns) | hold WNS (ns) |
| --- | --- | --- | --- |
| func/slow | start | 0.995079 | 0.241498 |
| func/slow | vias | 1.017690 | 0.237177 |
| func/slow | fill, fill grounded | 0.879784 | 0.242141 |
| func/fast | start | 4.754384 | 0.073743 |
| func/fast | vias | 4.755412 | 0.069124 |
| func/fast | fill, fill grounded | 4.750163 | 0.070623 |

The test scenes differ from func by at most 1 fs. Fill is invisible to signoff, so the blind
points after fill equal those after vias, and the grounded ones show what the 28 fill records
cost (138 ps of setup WNS at the slow corner, inside the 0.02 ns protection margin of every
endpoint).

signoff's timing on the finished database, against a fresh `start()` of the tool on it:

    func/slow: 2611 setup and 2607 hold checks, largest difference 0.000000 ps setup, 0.000000 ps hold, 0 unmatched
    (the same for the other three scenes)
    signoff: setup_slack_ns=1.0177 hold_slack_ns=0.069124
    correlate: SAME AS JUDGE

So signoff and the workers read the stage's generated double-cut vias alike, and both ignore the
dbFill shapes. `tools/probes/timing/via_check.py` compared each net's total resistance in the
start and the finished extraction with what its via swaps predict (a generated two-cut via has
half the cut resistance, 10 ohm less on Via1 to Via4):

    generated Via1 2 cuts: 35551, Via2: 45819, Via3: 9677, Via4: 3184
    nets with swapped vias alone matching the prediction exactly: 10381 of 10417; largest residual 2.6928 ohm
    nets without any record whose resistance moved: 0 of 13
    VIA RESISTANCE AS PREDICTED

The 36 nets that are off by up to 2.7 ohm have cut pairs whose origin is offset by 0.205 um from
the router's cut, which moves the junction of the wires and their length by that much. A cut that
was not halved would be off by 10 ohm. Run against the unchanged start as the finished block, the
same check fails on all 10,417 nets with swaps alone, as it must. Nets with a redrawn wire (9,486)
are not predicted, since their wire changed too.

The judge counted 25,374 changed nets that no record names in its batches, almost all of them
coupled to a record's net. The via and fill stages name fewer neighbours than OpenRCX couples.
The judge then attributes such a net by its coupling, but the stages should name them.

Not checked: the typical corner (the tool's settings have none), a batch with rejections on the
real stages (none occurred), and the antenna stage. The per-net update error was zero at the fill
and closing ends. At the vias end it was not measured, because four records had been undone
for antenna rules after their batch.
