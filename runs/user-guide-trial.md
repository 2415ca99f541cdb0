# The user guide tried on the small core

The user guide of commit 94419b1 was followed in a fresh clone as a block owner
would follow it, with the reference manual read only where the guide points to it.
The shipped settings files and the tool's code were not read. A settings file was
written for the routed small core (`cpu_core_small`, two modes `func` and `test`, two
SRAMs), and `check`, `finish` and `replay` were run on it with 4 workers and 4
threads on a machine that ran other jobs. Every run ended with status 0, the replay applied every
record and matched the finished block, and the guide had to be guessed at in
thirteen places. What the guide lacked was added to it.

## Commands

All were run from the clone. The settings file, the start database and the output
folders lay in the folder above it, and were given by their absolute paths, shown
here relative to the clone.

| command | seconds | exit |
| --- | --- | --- |
| `bin/trefoil check ../core_small.trefoil.toml` | 242 | 0 |
| `bin/trefoil finish ../core_small.trefoil.toml` | 1,126 | 0 |
| `bin/trefoil replay ../core_small.trefoil.toml ../out/changes.jsonl --output ../replay` | 116 | 0 |

`finish` took 190% of one core on average and 7.6 GB at its peak. A change list
given relative to the settings file is not found, because `replay` looks for it from
the working folder (see below).

## Figures

| stage | seconds | reroute seconds | applied | undone |
| --- | --- | --- | --- | --- |
| antenna | 99.0 | 129.0 | 24 | 0 |
| vias | 401.4 | 0 | 62,313 | 28 |
| fill | 89.1 | 0 | 42 | 0 |
| closing | 378.2 | 0 | 0 | 0 |

| figure | start | finished |
| --- | --- | --- |
| OpenROAD antenna checker | 27 violations, 22 nets | 1 violation, 1 net |
| kit antenna deck | 228 markers, 24 nets | 12 markers, 1 net |
| macro pin antenna data | 24 violations, 19 nets | 0 |
| double-cut share of signal vias | 0% | 87.95% (62,341 of 70,886) |
| metal density windows out of limits | 7 (M1.j to M5.j, TM1.c, TM2.c) | 1 (M2.j, 34.51% against 35.00%) |
| front-end density (Activ, GatPoly) | 1 (AFil.g) | 0 |
| diodes | 0 | 5, 27.2 um2 (limit 3,265.5 um2) |
| closing DRC, new markers | | 2 in pass 1, 0 in pass 2 |

The antenna repair took 18 layer jumps, 5 diodes and 1 reroute. The violation left is
on the dont-touch net `test_mode` and is listed with the blocker `dont_touch`. The
density window left is listed with the blocker `timing`. `check` put the share of
vias that doubling can reach at 87.94%, and the finish ended at 87.95%. The single
vias left are blocked by a neighbour (5,177), the pin (2,895), a rule (455), dont-touch
(17) and a macro (1). The exit status stays 0 although the share is below the 95%
target, since the share is reported against and is not an exit condition.

| scene | setup WNS start | closing | closing, fill grounded | hold WNS start | closing | closing, fill grounded |
| --- | --- | --- | --- | --- | --- | --- |
| func/slow | 1.891 | 1.902 | 1.838 | 0.273 | 0.192 | 0.246 |
| func/fast | 4.784 | 4.786 | 4.784 | 0.074 | 0.042 | 0.055 |
| test/slow | 1.891 | 1.902 | 1.838 | 0.273 | 0.192 | 0.246 |
| test/fast | 4.784 | 4.786 | 4.784 | 0.074 | 0.042 | 0.055 |

No endpoint fails in any scene at the start or at the end, no scene is outside its
ledger (TNS 0 throughout), and the workers took the SDC's own derates.

The replay applied 62,379 records and rejected none, which is every applied record of
the list (the 28 undone ones are not replayed). Its block digest `f943445615d938f7`
equals the finish's. The two front-end fill overlays differ only in their GDS time stamps
but `strmcmp` finds them equal (exit 0). The same comparison was seen failing (exit 1)
against an SRAM layout.

## Bad input

Each fault was put into a copy of the settings file and run with `check`, or with
the command named. Every run that stopped with status 2 left no output folder,
except `finish` on the wrong diode name.

| fault | message | seconds |
| --- | --- | --- |
| `thread` for `threads` | `run: unknown key thread` | 0.5 |
| `$PDKROOT` for `$PDK_ROOT` | `kit.extraction_rules: environment variable PDKROOT is not set` | 0.8 |
| `rc = "minimum"` | `corner[1].rc: expected one of max, min, nom` | 0.9 |
| `rc` left out | `corner[1]: missing key rc` | 0.8 |
| SDC path from the clone's root | `mode[1].sdc: no such file ...` | 0.8 |
| wildcard matching nothing | `block.gds: ... matches no file` | 0.9 |
| fast SRAM view left out | `master RM_IHPSG13_2P_64x32_c2 has no Liberty cell at corner fast` | 1.5 |
| SRAM GDS left out | `master RM_IHPSG13_2P_64x32_c2 is in no GDS of block.gds` | 1.6 |
| SDC naming a port that does not exist | `timing: func/fast: 2 unmatched SDC object(s), first STA-366 port 'no_such_port' not found.; func/slow: ...` | 15 |
| `kit.diode = "sg13g2_antenna"` | none from `check` (exit 0, 197 s). `finish --stages antenna` stopped with `kit.diode: no master sg13g2_antenna` (exit 2, 18 s) after creating its output folder. | |
| `sg13g2_fill_16` in `kit.filler_cells` | none. `finish --stages antenna` ran to its end with exit 0 (275 s). | |
| `replay` given `out/changes.jsonl` from the clone | `no such change list out/changes.jsonl` | |

Every message named the key or the master at fault, so the remedy was clear without
the guide. The zero-based table index in `corner[1]` was the only one that needed a
second look.

`replay` was also run once without `--output` on a copy of the finish folder. It
replaced the finished database, DEF and netlist, truncated `trefoil.log`, and
rewrote `changes.jsonl` with the 62,379 applied records, so the 28 undone records
of the finish were lost from that folder.

## Where the guide had to be guessed

1. Where the SRAM views lie. The flow platform's `gds` and `lib` folders lack both
   SRAMs, so they were taken from the kit's `sg13g2_sram` folder.
2. Which keys a corner needs (`rc` turned out to be required) and what `role` does.
3. How to name the kit rule file from a settings file outside the tool's tree.
4. Which fillers to list. `sg13g2_fill_1` to `_8` were listed, the block holds only
   `_1` and `_2`, and an unknown name is accepted without a message.
5. How `run.workers` and `run.threads` share the cores.
6. Whether `block.verilog` was needed. It was left out and the netlist was written
   from the database.
7. Whether `finish` keeps `check`'s output in the common output folder (it does).
8. How to read `check.txt`, which is `check.json` indented with sorted keys and not a
   table.
9. Whether `replay` needs `--output` (it does, see above).
10. Where a relative change list is looked up (the working folder).
11. How to tell that a replay is identical (the digests, and the overlays by shape).
12. What the `fill grounded` rows of the timing table mean.
13. Whether exit status 0 means the 95% via share was met (it does not).

## Added to the user guide

A complete settings example with two modes, two corners and an SRAM, a table of
where the cell and SRAM views lie, and the rules on relative paths, corner keys and
roles, fillers and the diode, and the worker and thread counts. The Running section
now gives the output folder's content, the informational extraction line and the
run times on this block's size. New sections cover reading `check.txt` (keys and
their meaning) and the error messages met here with their remedies. The report
section explains the `fill grounded` rows, the closing DRC table, the JSON parts,
where the headline figures sit in `report.json` and why status 0 can come with a
via share below target. The replay section asks for `--output`, says what is lost
without it, and says how to judge a replay identical.

## Not done

The finished block was not streamed, not judged by signoff and not replayed with
`finish --replay` on another netlist. The guide's own commands for the core test
block were not run. The unit tests were not run, since only documents changed. The
new guide was checked with docutils (no warnings), not built with the project's
documents.
