# The timing judge on core-small

These runs are of the earlier CI configuration (one-way caches of 16 sets, tags and register file in
flip-flops, two SRAMs, 20,069 cells). The configuration was reduced later to 11,681 cells with four SRAMs
(`runs/core-small-reduced.md`).

These runs built and checked the tool's timer side (`trefoil/timing/judge.py`, the workers, the
extraction) on the core-small start, against stage code that other work was changing at the same
time. Scripts and logs are under `build/judge`. The correlation with signoff is recorded
separately in `runs/correlation-core-small.md` and `runs/correlation-core.md`.

## What the runs changed

Four faults were found and fixed on the way.

- The first endpoint table read slacks with `get_property slack_max`, which differed from signoff
  by up to 0.002 ps through its own rounding. The workers now read every path end of
  `find_timing_paths`, as signoff does, and the difference is zero.
- The database escapes a bracket that is part of a name (`u_core.bus_rdata\[10\]`), while the
  timer and the SPEF spell it without the backslash. Records named such nets in the database's
  form, so they were missed, counted as nets that no record names, and their vias were predicted
  wrongly. Names are now turned into the timer's form and back.
- A changed net that no record names was first blamed on every record of its batch. In a test
  with two fill records, one beside a failing path and one at the die corner, both were rejected.
  Such nets now belong to the records whose nets they couple to, and a net that couples to none
  goes back as soon as any record is hidden. The same test then rejected one record and kept the
  other.
- A batch that started from a state that already broke a limit (after an earlier batch had been
  judged on spliced sections) rejected records that did not make the failure worse. Violations
  inside a batch now count only where they got worse than before the batch, and after any
  rejection the workers are brought in line with the database by a full extraction.

| via stage | first run | last run |
| --- | --- | --- |
| block, SDC | first start, 11.2 ns | second start, 11.7 ns |
| batches | 23 | 10 |
| batches with a failure that stayed with the whole batch hidden | 22 | 0 |
| records rejected in batches | 746 | 0 |
| endpoints below their limit at the stage end | 12 | 0 |
| suspects undone at the stage end | 73, and the 12 endpoints stayed below their limit | 0 |

The two runs are on different starts, so the table shows the behaviour, not a like-for-like
measurement. In the first run 21 of those batches failed on one hold endpoint that failed at the
start (an SRAM address pin at -8.1 ps, which earlier batches had made worse), and one on another
address pin of the same SRAM at the fast corner.

The first run ended in a crash when the flow rewrote the start database under it, so it was
repeated on a copy.

## End to end

`bin/trefoil finish ... --stages vias,fill` on the copy of the start took 43 minutes and applied
109,755 via records and 28 fill records with no rejection. The judge spent 137 s in 11 batches
and 15 extractions (78.5 s). The timing table is in `runs/correlation-core-small.md`.

With `timing.setup_margin_ns` raised to 0.9 ns, so that the grounded fill (138 ps of setup WNS at
the slow corner with the normal margin) had to be held back, the fill stage ran alone (157 s):

    timing: 28 records, 3 rejected, 22 probes, 47.1 s
    timing: 3 records, 0 rejected, 0 probes, 15.8 s
    timing at the end of fill: 0 endpoints below their limit, 0 scenes outside the ledger, 0 suspects

The setup WNS with fill grounded ended at 0.9296 ns, above the 0.9 ns margin, and the per-net
update error at the stage end was zero.

`trefoil check` ran to its end in 7 min 55 s, of which the judge's start took 16 s and the
antenna stage's census 244 s of deck time.

## Bad input and faults

| input | result |
| --- | --- |
| an SDC naming a port that does not exist | exit 2, `2 unmatched SDC object(s), first STA-366 port 'no_such_port' not found.`, no output folder |
| an SDC command with a bad value | exit 2, `failing.sdc:2: STA-571 uncertainty 'notanumber' is not a float.` |
| a corner without the SRAM's Liberty | exit 2 (found by the settings check before the judge) |
| a worker that answers text that is not JSON | `WorkerError`, `answered text that is not JSON` |
| a worker that answers another request's id | `WorkerError`, `answered request 7 where 1 (summary) was due` |
| a worker killed while loaded | `WorkerError`, `has exited` |
| a netlist edit naming an instance that does not exist | `WorkerError`, `connect: no instance nothere` |

## Not checked

The antenna stage with diodes was not run with the judge, so the workers' netlist edits were
tried only by hand (make, connect, disconnect and delete of a diode on a loaded session). The
probe budget (24 updates for each batch) was never spent. The full core was timed with two
synthetic fill records only, not with a stage.
