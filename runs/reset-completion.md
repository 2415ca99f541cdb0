# Completions next to a bus reset, and the starts' timing after the reset change

## A response flag that falls at once

After the reset-crossing change (`runs/reset-crossing.md`) the bus interface still registered a completion
(`bus_done`) and its read data (`bus_rdata`) from the device's `resp_valid` at a rising edge of `bus_clk`, and the
core took them one core period later. A device whose `resp_valid` falls at once when it resets, with `bus_rst_n`
falling just before that edge, can reach the load enables of some of the 33 flip-flops before the edge and of the
others after it. The core then wrote a word that mixed two responses into the line (0x11110237 for 0x11111111
in the refill case of the core's reset sweep). The L2's memory interface had the same fault on its 65 flip-flops.
The specifications had ruled such a device out; that rule is gone.

The mend (`c7c2539`) samples the synchronized bus (memory) reset with a flip-flop on the falling core (l2) clock
edge between the edge that registers a completion and the edge that takes it. The sequencer takes a completion
only with that copy high, and otherwise waits for the bus interface, which is in reset past its next rising edge,
to issue the transfer again. The SDC's 5 ns limit on the reset pins keeps the reset's path to that flip-flop
inside half a core period. Array writes stay on the completion's arrival, so the half-cycle path from the new
flip-flop reaches only the sequencer, the transfer registers and the load data register, not the SRAM pins; a
refill word (and, on the core, the line's tag) written from a discarded completion is written again when the
transfer is issued again, before the controller finishes. Lint passes, and the benches pass with the cycle counts
of the earlier RTL in every run (core full, small and drop in Verilator and Icarus, 24, 24 and 28 runs; L2, 8
runs).

The reset sweeps gained a device (memory) that resets 1 ps after its reset falls, dropping `req_ready` and
`resp_valid` and inverting its response data, so that any bit loaded after the reset is wrong whatever its enable.
The core sweeps it around words 0 and 3 of a refill and an uncached load of a new program (`line`, which loads
every word of the line and stores each load to the device); the L2 around words 0 and 3 of the last refill of a
new list (`read-back`, a written-back line whose words alternate with their complements). The bus (memory) reset
is swept at the port clock's rising edges and, at the edge that takes the response, from 410 ps before it to 10 ps
after in 10 ps steps. All four runs are the default targets, the earlier RTL with `--rtl`, one at a time with four
jobs at a load of 35 to 85:

| target | RTL | sweep points | trials | failed | minutes |
| --- | --- | --- | --- | --- | --- |
| `make core-tb-resets` | `cd790c0` (before the mend) | 2,850 | 2,910 | 113 | 48.1 |
| `make core-tb-resets` | `c7c2539` | 2,850 | 2,910 | 0 | 40.2 |
| `make l2-tb-resets` | `cd790c0` | 1,460 | 1,500 | 54 | 58.5 |
| `make l2-tb-resets` | `c7c2539` | 1,460 | 1,500 | 0 | 57.6 |

On the earlier RTL every failure is at the edge that takes the response, with the reset 20 to 250 ps before it,
in all three new core scenarios and both L2 ones; the older scenarios pass on both. The core's first: the reset
170 ps before the edge that takes refill word 0, and the device saw a store of 0x10001083 for 0x11111111, the word
never fetched again. The L2's first: 80 ps before the edge, and response 10 came back as `...1706011413121100`
for `...1716151413121110`. On the mended RTL every reset in those windows makes the device take the word a second
time after release. The L2's first version of the scenario failed on one seed only, because neighbouring words of
the bench's memory differ in few bits and `memory_done`'s drawn delay left an 80 ps window that the 50 ps grid
crossed once; the complemented words and the 10 ps steps reach it on both. The falling edge at which the new
flip-flop samples the reset is not in either target; swept once with `--only` from 410 ps before it to 10 ps after,
on both core netlists and both L2 seeds, it passed, crossing the point where a completion turns from discarded to
taken whole. The L2 target's 58 minutes exceed the 45 aimed at.

## Timing of the starts

The starts rebuilt after the reset-crossing change missed figures stated before: the core's start failed setup at
11.7 ns by 0.2651 ns (it had met by 0.1659 ns), the L2's at 17.2 ns by 1.4137 ns on 33 endpoints (0.217 ns on 3).
The RTL of `7457862` (before the change) was taken through the same flow on this machine first: the core's start
met by exactly +0.1659 ns again and the L2's failed by exactly 0.2172 ns on 3 endpoints, so the flow repeats
itself across machines, and both losses came with the new netlists. All starts below were judged by the project's
judge in a fresh process, at the slow corner in the func mode (the test mode's figures are the same).

### Core

| RTL | flow setting | setup WNS / TNS | failing | hold WNS fast | cells |
| --- | --- | --- | --- | --- | --- |
| before the change (`7457862`) | stock | +0.1659 ns | 0 | +0.0955 ns | 17,097 |
| reset change (`8fe0e88`) | stock | -0.2651 / -0.2773 ns | 2 | +0.1003 ns | 17,096 |
| mended (`c7c2539`) | stock (setup margin 0) | -0.0986 / -0.1964 ns | 2 | +0.0989 ns | 17,039 |
| mended | setup margin 0.4 ns | +0.3687 ns | 0 | +0.0898 ns | 17,044 |
| mended | setup margin 0.9 ns (`488aedc`) | +0.9769 ns | 0 | +0.0956 ns | 17,065 |

The worst path of the `8fe0e88` start ran from the cache controller's `state[3]` to an instruction cache address
pin through a hold delay cell of 0.99 ns (`hold7486`, `sg13g2_dlygate4sd3_1`). The cell serves a short path from
`fetch_address[4]` to the same pin, whose hold check at the fast corner passes by 0.51 ns with it. The flow's
hold repair put it there after the clock tree was built, judging setup on placement estimates; timed with those
estimates the same layout gives the path +0.60 ns and the block +0.58 ns, against -0.27 ns from the judge's
extraction. The mended RTL's stock start again had two delay cells (0.68 and 0.66 ns) on its worst path, the
RTL before the change one (0.70 ns). The cells' count did not change much, so their place, not their number, set
the loss.

A setup slack margin makes repair aim past the estimate's error and keeps hold repair from spending a path's setup
slack below it. With 0.9 ns the repair after global routing reached +0.891 ns on its estimate, the worst
judged path (to a fetch address register) no longer passes a delay cell, and the judge gives +0.9769 ns. core-small shares the setting.

### L2

| RTL | flow setting | setup WNS / TNS | failing | hold WNS fast |
| --- | --- | --- | --- | --- |
| before the change (`7457862`) | stock | -0.2172 / -0.4816 ns | 3 | +0.1030 ns |
| reset change (`8fe0e88`) | stock | -1.4137 / -14.7088 ns | 33 | +0.0488 ns |
| mended (`c7c2539`) | stock | -0.9532 / -8.8377 ns | 28 | +0.0973 ns |
| mended | setup margin 0.8 ns | -1.9361 / -87.0181 ns | 163 | +0.0951 ns |
| mended | setup margin 1.6 ns | +0.0991 ns | 0 | +0.0999 ns |
| mended | capacitance 1.2 times, setup margin 0.8 ns (`17f7741`) | +1.0527 ns | 0 | +0.0955 ns |

The L2's worst paths run from the request queue's read pointer through the queue head and the tag compare to the
lookup and victim line registers, over nets of 130 to 250 fF driven by single-strength buffers. Timed with the
flow's placement estimate, the `8fe0e88` start's worst path had +1.04 ns where the judge gives -1.41 ns, and its
worst slack was +0.23 ns. The judge's extracted capacitance of the L2's 25,710 signal nets came to 1.20 times
the placement estimate and 1.27 times the global route estimate (1.26 to 1.60 on nets above 50 fF), while the
core's matched its estimate within 1.4%. A margin alone made the start worse at 0.8 ns and
met by +0.0991 ns at 1.6 ns, where the repair aims at 9% of the period. The L2's flow now reads its own layer figures (`tests/cases/l2/flow/rc.tcl`), the
core's with the capacitance raised by 1.2, with the margin of 0.8 ns. The share of the loss that the RTL change
caused through the new `miss_tag` and `miss_set` registers was not measured apart from the flow's own variation.

The L2 runs of this table read the raised figures from a copy of the core's `rc.tcl` in their clone, with the same
commands as the committed L2 file. The committed flow was not run from scratch, so that its stage digests differ
from the results' and a `make l2-all` builds the L2 again.

### The blocks on the new starts

| result | setup WNS / TNS slow | failing | hold WNS fast | antenna nets (OpenROAD / deck) | diodes |
| --- | --- | --- | --- | --- | --- |
| core start | +0.9769 ns | 0 | +0.0956 ns | 56 / 36 | 0 |
| core stock baseline | +0.9470 ns | 0 | +0.0964 ns | 0 / 0 | 122, 664.07 um2 |
| core stock reference | +1.0002 ns | 0 | +0.0954 ns | 0 / 0 | 42, 228.61 um2 |
| core-small start | +1.0636 ns | 0 | +0.0394 ns | 25 / 0 | 0 |
| drop start (ECO version 5 on the new core start) | -0.5144 / -4.3882 ns | 30 | +0.1013 ns | 60 / 36 | 0 |
| drop stock baseline | -0.5291 / -5.1877 ns | 31 | +0.1021 ns | 0 / 0 | 118, 642.30 um2 |
| L2 start | +1.0527 ns | 0 | +0.0955 ns | 297 / 1,830 | 0 |
| L2 stock baseline | +1.0810 ns | 0 | +0.1017 ns | 0 / 20 | 426, 2,318.80 um2 |
| L2 stock reference | +1.2251 ns | 0 | +0.1075 ns | 0 / 0 | 227, 1,235.61 um2 |

The drop's judge list of cells that may move was generated again from the new patch (1,152 cells added, 242
removed), and its judges passed their frozen-cell check. The drop's start fails setup by more than on the
`8fe0e88` start (-0.3829 ns on 14) and by less than before the reset change (-0.946 ns on 76); its worst path
runs from `wb_is_load` to the fetch address registers, which the ECO's repair may not restructure. It was not
traced further. The L2's baseline and reference were built in two clones of the L2 runs' state and compared with the start (`make l2-compare`) after the reference was brought into the first.

The core was finished by the tool of release 2.1 (`make core-tool-finish core-bars`): one antenna net left
(`test_mode`, dont-touch, its 12 deck markers), 25 diodes (136.08 um2), 88.10% of the signal vias double cut, every
metal layer filled to its limit (TopMetal2 26.02%, so the window of `8fe0e88` is gone), setup WNS +0.9858 ns at
the end, no endpoint that passed failing, 91,466 records replayed to an identical block. The pass took 80.0
minutes without the router (antenna 749 s outside 4 router calls of 3,806 s, vias 1,019 s, fill 520 s, closing
2,513 s) at a load near 50; bars met or listed (`bars.py` exit 0), the pass time and double-cut share among the
listed. core-small's bars (`make core-small-bars`): met or listed, setup WNS +1.0172 ns at the end, 87.25% double
cut, 13 diodes, one Metal2 density window as before, pass 35.0 minutes, 61,565 records replayed.

## Runs

All runs were on one machine of 15 cores shared by every run below and the reset sweeps (load 35 to 70), so
every time is a shared-machine time. The variants ran in clones of `c7c2539` with the setting changed in the
working tree and an empty build folder; the chosen core start was moved into the release clone at `488aedc`,
whose later stages found it up to date. The release clone's judge kept the summary code of `488aedc` after
`b9b89a8` (which only reads hour-long step times) so that its judged stages stayed valid.

| target | seconds |
| --- | --- |
| `core-start` of `7457862`, the core variants (each with its clock tree) | about 4,200 each |
| `core-judge-start` | 1,650 to 1,750 |
| `l2-start` of `7457862` and the L2 variants | about 7,300 to 8,000 each |
| `l2-judge-start` | 2,600 to 3,800 (one variant's judge was killed by the kernel for memory and run again) |
| `core-all` after the start (baseline 2,656, judge 2,222, reference, judges, compare) | 8,958 |
| `core-tool-finish`, `core-bars` | 8,748 and 1,755 |
| `core-drop-start` (one attempt killed for memory), `core-drop-baseline`, `core-drop-compare` | 3,845, 972, 1,743 |
| `core-small-all`, `core-small-bars` | 4,609 and 4,814 |
| `l2-reference` | 5,304 |
