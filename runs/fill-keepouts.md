# Fill keep-outs from setup slack on data nets

On core-small the fill stage left Metal4 at 29.1% against the deck's 35% global
minimum, with the blocker `timing`: the filler it lacked lay within keep-outs. The
block has 0.99 ns of setup slack at the slow corner, so every keep-out came from hold
slack (0.074 ns at the fast corner). Fill only adds delay to a data net, so its hold
checks can only gain; hold slack now sets a keep-out only on nets that the timer finds
on a clock path (new worker op `clock_nets`, `doc/stage-fill.rst`, Keep-outs). Every
fill record is still timed in both variants.

`bin/trefoil finish` with `--stages fill` on the core-small start of the CI rehearsal
(settings copy with absolute paths, `build/probes/fill-clock`):

| | keep-out nets | Metal2 | Metal3 | Metal4 | records rejected |
| --- | --- | --- | --- | --- | --- |
| before (same stage alone, earlier run) | not kept | 25.4% | 28.1% | 29.2% | 0 |
| hold slack on clock-path nets only | 487 | 28.2% | 31.7% | 36.0% | 0 |

Metal4 now meets the minimum. Metal2 and Metal3 stay below it with the blocker
`no_space` (room for 1.9 and 2.7 points more under the filler rules). No endpoint
failed, and closing's deck found no new marker. Not run yet: the same with the
antenna and via stages before it, which the CI run does.
