# Timing and extraction facts

The probes in `tools/probes/timing` were run on gcd from the flow's examples, taken through the
stock ihp-sg13g2 flow to its final stage with two cores (156 s, 430 nets, 53 timed endpoints).
The example keeps its own density fill on, so the final database holds 3,305 dbFill shapes on
Metal2 to TopMetal2. `run_all.sh` repeats every probe from the project's root. Results are under
`build/facts-timing`. Tools: OpenROAD 26Q2, OpenSTA 3.1.0, signoff 1.6d. Other jobs were running on the machine
(load average about 20 on 15 cores), so the times below are medians where a probe repeats a step,
and single runs vary by up to a factor of two.

## Extraction and timing as signoff does them

`judge_gcd.sh` builds a scratch project around the routed block and runs `signoff run --only
timing`. signoff writes every script it runs beside its log, and these were read together with
its source. `judge_repro.py` then repeats the same steps with the project's own scripts
(`export.tcl`, `extract.tcl`, `judge_load.tcl`, `session.tcl`) and compares every endpoint.

    cut ohms, database -> used: Cont 22 -> 22, Via1 2 -> 20, Via2 2 -> 20, Via3 2 -> 20, Via4 2 -> 20, TopVia1 0.4 -> 4, TopVia2 0.22 -> 2.2
    slow_1p08V_125C: 106 endpoint checks ...; judge 106, unmatched 0, largest difference 0.000000 ps
    typ_1p20V_25C: 106 endpoint checks ...; judge 106, unmatched 0, largest difference 0.000000 ps
    fast_1p32V_m40C: 106 endpoint checks ...; judge 106, unmatched 0, largest difference 0.000000 ps
    SAME AS JUDGE

The three corner SPEF files are byte-identical to signoff's apart from the `*DATE` line. With
the corner scaling left out (`--nominal-rc`) the comparison fails as it must, by 57.698 ps at
the slow corner and 21.901 ps at the fast one. signoff reports a worst setup slack of -1.0494 ns
at the slow corner on this block. That is the stock example's own constraint, not a fault of the
probe.

Two points were not expected. The flow's database carries the via resistances of its
`set_layer_rc` script (2 ohm a cut on Via1 to Via4), and signoff overwrites them with the
technology LEF's 20 ohm before extraction. The maximum and minimum RC corners are the one nominal
rules file with every capacitance scaled by 1.12 and 0.88 through the SPEF's `*C_UNIT`, while
resistance is not scaled at all.

## Double-cut vias

`via_resistance.py` replaced one Via2_YX on the two-pin net `_036_` and extracted it again.

| cut ohms | variant | cuts | net R (ohm) | change |
| --- | --- | --- | --- | --- |
| as signoff sets them | Via2_YX as routed | 1 | 85.3988 | 0 |
| as signoff sets them | kit Via2_DC1B | 2 | 85.3988 | 0 |
| as signoff sets them | kit Via2_DC1B, stated RESISTANCE cleared | 2 | 85.3988 | 0 |
| as signoff sets them | generated via2Array, 1 x 1 | 1 | 85.3988 | 0 |
| as signoff sets them | generated via2Array, 2 x 1, drawn as Via2_DC1B | 2 | 75.3988 | -10.0 |
| as the flow's database holds them | kit Via2_DC1B, stated RESISTANCE cleared | 2 | 67.3988 | -18.0 |
| as the flow's database holds them | generated via2Array, 2 x 1 | 2 | 66.3988 | -19.0 |

OpenRCX takes a kit via's own RESISTANCE statement, which is 20 ohm for single and double cuts
alike. Without it, it falls back to one cut of the cut layer. Only a generated via is divided by
its cut count. The method change that follows is in the specification's section on timing and
extraction facts.

## Fill

`fill_coupling.py` extracted the block with its fill, without it, with one Metal3 fill rectangle
0.21 um beside the 5.67 um Metal3 run of `_036_`, and with the same rectangle drawn as a VSS
special wire.

| case | fill shapes | nets changed against no fill | `_036_` total (fF) | ground (fF) | coupling (fF) |
| --- | --- | --- | --- | --- | --- |
| as routed | 3305 | 0 | 1.3020 | 1.2370 | 0.0649 |
| fill removed | 0 | 0 | 1.3020 | 1.2370 | 0.0649 |
| one fill rectangle | 1 | 0 | 1.3020 | 1.2370 | 0.0649 |
| the rectangle on VSS | 0 | 6 | 1.8212 | 1.7563 | 0.0649 |

OpenRCX does not see dbFill at all, so signoff's timing does not either.

## Per-net parasitic update

`incremental.py` changed net129 (driven by place130/X on the worst setup path) with ground
capacitance raised by 30% and its largest resistor lowered by 10 ohm. It then applied the change
in a loaded slow-corner session by each path that the installed tools offer, and compared all
106 endpoint checks with a fresh session that read a full SPEF holding the same change.

| path | edit (ms) | update (ms) | slack against a full read |
| --- | --- | --- | --- |
| first update after loading | | 64 | |
| full SPEF read again | 46 | 47 | identical |
| partial SPEF with the one net (median of 11) | 4.6 | 39.9 | identical |
| `sta::delays_invalid` alone (median of 11) | 0.8 | 39.1 | |
| `set_pi_model_cmd` and `set_elmore_cmd` with OpenSTA's own reduction (median of 21) | 0.11 | 2.6 | identical |
| nothing changed | | 0.17 | |

The edit moved slacks by up to 20.257 ps, so the comparison can see a difference. The probe exits
with an error when the edit has no effect, which it did when run with `--cap-scale 1
--ohms-less 0`. Getting the pi and Elmore values out of OpenSTA for a new network needs a read
and a delay calculation (`report_dcalc` after a partial read took 36 ms), which costs as much as
the full update it was meant to avoid.

The first version of the probe read the full SPEF a second time without setting the path divider
that its header gives (`|`, since signoff rewrites it for names that hold a slash). Output-port
slacks then moved by up to 134.498 ps. Every read now goes through the same procedure as
signoff's, which sets the divider from the file.

## Worker

`worker_latency.py` started one session on stdin and stdout (`worker.tcl`). Loading took 494 ms.
Its worst setup slack was -1.049352 ns, the same as signoff's. An unknown command came back as an
error line.

| request (200 round trips) | median (ms) | max (ms) |
| --- | --- | --- |
| empty command | 0.020 | 0.062 |
| worst setup slack, nothing changed | 0.023 | 0.094 |
| pi model set again, then worst slack | 0.231 | 2.987 |

## Not settled

- Every time was measured on 430 nets. How a full update scales to the 30,000-cell core was not
  measured.
- The tool's own pi and Elmore reduction does not exist yet. Its agreement with OpenSTA's was not
  measured. Only OpenSTA's own values were fed back.
- Partial SPEF was tried with ground capacitance and resistance changes only. Coupling
  capacitance to other nets was not changed.
- The generated double-cut via was extracted but not run through the router's check or the
  KLayout DRC deck.
- gcd has no SRAM, so signoff's repair of the SRAM Liberty capacitance limit and macro timing
  were not exercised. Only one mode was timed.
- signoff's note that extract_parasitics drops the router's patches was read, not tested.
- The fill hand check (rules table against the measured 0.519 fF) agrees to 6% only, and the
  remainder was not traced.
