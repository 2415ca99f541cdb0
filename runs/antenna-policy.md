# Antenna timing policy on core-small and the core's netlist drop

The antenna stage was run alone (`trefoil finish SETTINGS --stages antenna --output DIR`)
with the timing policy of the antenna stage's reference, on two starts: the CI block
core-small, which passes setup and hold in every scene, and the core's netlist drop, whose
slow scenes fail setup by 23.86 ns of TNS at the start. The settings were copies of
`tests/cases/core/core-small.trefoil.toml` and `tests/cases/core/core-drop.trefoil.toml`
with the paths pointed at the release builds' start databases, 4 timing workers, and 4
(core-small) and 6 (drop) threads. The TNS budget kept its default of 0 in every scene. The
machine was shared with other jobs, so the times are long and vary.

## core-small

A start that passes everywhere must cost exactly nothing. No net was ranked, every batch
passed the whole verdict, and the stage ended with every checker clear:

| figure (core-small)                   | release 2.0 | this run |
|---------------------------------------|-------------|----------|
| OpenROAD nets at the start, at the end | 28, 0      | 28, 0    |
| macro pins' nets, start, end           | 9, 0       | 9, 0     |
| deck nets, start, end                  | 31, 0      | 31, 0    |
| records applied (diode, jump, reroute) | 22, 9, 1   | 22, 9, 1 |
| nets ranked                            | 0          | 0        |
| setup TNS spent by the stage, each scene | 0        | 0.0 ns   |
| endpoints newly failing, limits lowered | 0          | 0, 0     |
| hold WNS func/fast after the stage     | 0.046151 ns | 0.046151 ns |
| exit status                            |            | 0        |

The ledger table of `report.txt`:

    scene      start TNS  budget  spent antenna  spent closing  cost  within
    func/slow  0.0        0.0     0.0            0.0            0.0   yes
    func/fast  0.0        0.0     0.0            0.0            0.0   yes
    test/slow  0.0        0.0     0.0            0.0            0.0   yes
    test/fast  0.0        0.0     0.0            0.0            0.0   yes

The run was made twice, at f09a910 and at cffaf25, with the same figures.

## The core's netlist drop

At the start OpenROAD's checker flags 48 nets (77 violations), and every antenna net lies on
or beside a failing path, so all are ranked. The first run of the measurement (f09a910)
found 28 of the 53 jump candidates breaking one protected endpoint alone, always
`u_core.u_icache.ways.u_way0.data.u_sram/A_ADDR[9]` (setup, start +0.0102 ns), the endpoint
that 42 of the 45 release 2.0 leftovers named:

    timing: 15 members break func/slow setup at u_core.u_icache.ways.u_way0.data.u_sram/A_ADDR[9]
    timing: 13 members break test/slow setup at u_core.u_icache.ways.u_way0.data.u_sram/A_ADDR[9]
    timing: 54 records measured, 28 break an endpoint, 54 probes, 353.5 s

The cause was the measurement, not the candidates. One extraction serves every measured
state, so a net beside several members (the SRAM address bus) carries the coupling of all
of them in its one new section, and showing it with each member charged every member with
all of it. Charging a moved net only to members beside its changed shapes did not change
the count (second run, killed). The fix leaves a neighbour of several members out of every
measured state and judges it in the joint state of the applied batch, split down to single
members where it breaks an endpoint. With it (cffaf25) no member broke an endpoint in any
trial:

    timing: 54 records measured, 0 break an endpoint, 54 probes, 541.1 s
    timing: 53 records measured, 0 break an endpoint, 53 probes, 241.4 s
    timing: 51 records measured, 0 break an endpoint, 51 probes, 304.0 s
    timing: 3 records measured, 0 break an endpoint, 3 probes, 40.7 s
    timing: 54 records measured, 0 break an endpoint, 55 probes, 367.3 s
    timing: 44 records measured, 0 break an endpoint, 45 probes, 204.8 s
    timing: 40 records measured, 0 break an endpoint, 41 probes, 212.5 s

The last three are the applied batch of chosen members. Each time some members left their
violation in place after the joint route (5, then 2, then 2 violations in the batch's
OpenROAD report), so the batch was undone and the rest routed again, at about 10 minutes a
call. Seven more calls of the applied members followed by 02:48 (16, 17, 9, 13, 13, 7 and 7
records, none breaking an endpoint), each routed and measured in 5 to 7 minutes. Undoing a
whole batch for one member that leaves its violation costs a router call every time, and on
the drop it took longer than all the trials together.

| figure (drop)                          | release 2.0      | this run |
|----------------------------------------|------------------|----------|
| OpenROAD nets at the start             | 41 (after replay of the core's list) | 48 |
| nets ranked                            | 44               | 53 members measured in the first trial |
| members breaking an endpoint in trials | (not measured)   | 0 (28 before the fix) |
| records applied, OpenROAD nets left, blockers | 9, 41, 45 leftovers (44 timing) | see below |
| setup TNS spent by the stage, slow scenes | (not kept per stage) | see below |

## What was not run or is not finished

The drop's stage had not ended when this record was written (02:51, after 2 hours 22
minutes, in its fourteenth router call), so its end figures, the leftovers' blockers and the
spend per scene are not in this record. Its output is kept in the build folder
(`runs/core-drop/out`). The via and fill stages and closing were not run with the new
policy, so the ledger rules of the later stages (suspects of their own stage only, limits
left by the antenna stage) were run only by the unit tests. The L2 slice was not run.
