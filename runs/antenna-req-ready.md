# The antenna leftover on req_ready (core-small)

In the CI rehearsal of commit 8ddb6fb the antenna stage left one OpenROAD violation on
core-small, on the block input `req_ready`, after a diode that passed its timing verdict.
The kit's plain antenna deck, as the rehearsal's judge ran it on the finished block, found
no marker, because it counts the diode anywhere on the net.

## Cause

`check_antennas -verbose -net req_ready` on the finished block:

```
Net: req_ready
  Pin:   hold7791/A (sg13g2_dlygate4sd3_1)
    Layer: Metal3
      Partial area ratio:  253.41
      Cumulative area ratio:  270.63
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
    Layer: Metal4
      Cumulative area ratio:  283.47
      Required ratio: 40308.00 (Cumulative area)
```

The rule is the technology LEF's `ANTENNACUMAREARATIO 200` on Metal3, for a gate area of
0.1092 um2. The required ratio of 40308 on Metal4 is the `ANTENNACUMDIFFAREARATIO` PWL at
the diode's 2.0154 um2 of diffusion, so the diode (`trefoil_diode_A000008`) joins the gate
on Metal4 and not below. At the end of the antenna stage the same pin stood at CAR 266.02
on Metal3; the second cuts of the via stage added the rest.

At the start the net ran 119 um on Metal5 into the gate (CAR 222.63 on Metal5). Metal5 is
the top of the signal range (Metal2 to Metal5), so the diode's route could not start above
the violating layer and got the whole range. The nearest filler run lay 45 um aside and
23 um below the gate. The router brought the input in on Metal3 (0.5 um to 117 um), down
to the gate, and reached the diode by a Metal4 hop at x = 135.8 um, so the gate kept the
whole Metal3 run. The stage took the diode as a kept member that "left the violation in
place", and with no other candidate for an undriven net the violation was left with the
blocker `rule`, while the diode still counted among the 15 applied.

## Fix

`trefoil/stages/antenna.py`:

- A member that passes its timing verdict but leaves its violation is no repair. Its batch
  is undone, its record stays `undone` with the reason `diode left the violation in place`,
  its net goes on to its next candidate and the other members are routed again as a new
  batch. The same holds for trials of ranked nets.
- Every net gets a second diode after its other candidates, routed on the top two layers of
  the signal range (Metal4 and Metal5), so that the gate and the diode keep only their stubs
  below, wherever the first diode's route starts lower.

## Reproduction

`tests/cases/antenna/make_case.py` gained options for a case of this kind (`--layers`,
`--avoid`, `--clear`, `--wall`). The test case has one block input whose run lies on Metal5
at the start (a Metal3 blockage, removed after routing, keeps it off Metal3), decaps that
keep every diode spot about 40 um from the flop, and a Metal2 blockage between flop and
spot. `tests/unit/test_antenna.py` runs the stage on it with the accepting test judge:

| code | first diode (Metal2 to Metal5) | second diode (Metal4, Metal5) | violations left | diodes counted |
| --- | --- | --- | --- | --- |
| before | applied, gate at Metal3 left | none | 1 (`rule`) | 1 |
| after | undone, left the violation in place | applied | 0 | 1 |

A fourth test runs the same case with the net 0.1 ns from its setup limit, so that its
candidates are ranked (`runs/setup-margin.md`). Three of the four tests failed on the code
before the fix (run in a copy of the tree); the first only checks the case itself. All
four pass after it.

## On core-small

`bin/trefoil finish --stages antenna` on the start of the CI rehearsal (settings copy of
`tests/cases/core/core-small.trefoil.toml` with 3 workers and 4 threads, output
`build/h2/a-after`), against the antenna stage of that rehearsal:

| figure | rehearsal | changed code |
| --- | --- | --- |
| violating nets at the end: OpenROAD, macro pins, kit deck (strict) | 1, 0, 1 (`req_ready`) | 0, 0, 0 |
| records applied: diodes, reroutes | 15, 3 | 14, 3 |
| records undone, left the violation in place | 0 | 2 (`req_ready`, `net8238`) |
| diode area | 81.6 um2 | 76.2 um2 |
| router calls, their time | 2, 221 s | 3, 470 s |
| stage time without the router | 92 s | 118 s |
| setup WNS slow / hold WNS fast after the stage | +0.9706 / +0.0470 ns | +0.9637 / +0.0470 ns |

The first batch's diodes on `req_ready` and `net8238` left their violations, so the
batch was undone and the other 13 were routed again. `req_ready` then took the second
diode (route on Metal4 and Metal5) and `net8238` its reroute on Metal2 to Metal4, which in
the rehearsal had been laid over the kept diode. No net was ranked, since no net lies
within 0.3 ns of its setup limit on this block. Closing's DRC found no new marker.
The via, fill and closing stages were not run after this, and signoff did not judge the
result.
