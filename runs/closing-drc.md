# Closing's kit DRC: main deck in tiles

Closing checked the changed parts of a block with `kit.drc_deck`, and the core's
settings named the kit's extra deck (`sg13g2_maximal.drc`). That deck holds the
latch-up, filler and recommended rules but not the main width and space rules, so
closing never ran M2.a, and in the core-small rehearsal sign-off found 6 new M2.a
markers that closing had not seen. The extra deck also ignores `no_feol`, so its
latch-up rules ran on the whole block: 1,598 s flat on one core for core-small, and
over an hour on the full core (`runs/core-finish.md`).

Fix: the settings name the main deck (`ihp-sg13g2.drc`) with its back-end tables, as
sign-off runs it; a run whose report lacks M1.a, M1.b, M2.a, V1.a or TM2.a fails; and
the area is checked in tiles of about 250 um with a 12 um border, up to `run.threads`
runs at once (`doc/stage-fill.rst`, Windowed DRC). The committed settings failed the
new deck test first (`test_deck_of_the_committed_settings_runs_in_closing`: "the DRC
deck declared no rule M1.a, M1.b, M2.a, TM2.a, V1.a").

Probe: `tools/probes/geometry/closing_drc.py` on the whole of core-small's finished
block from the rehearsal of commit 2baedac, against its own start, 12 runs at once:

| | runs | seconds | start markers | new markers |
| --- | --- | --- | --- | --- |
| extra deck, whole block, flat, one core (rehearsal) | 2 | 1,598 | | 0 |
| main deck, 16 tiles | 32 | 66 | 1,024 `metal1_pin_Offgrid` | 6 M2.a |
| sign-off on the streamed blocks (rehearsal) | | | 0 | 6 M2.a |

The six M2.a boxes are the ones sign-off reported. The 1,024 start markers are
`metal1_pin_Offgrid` points at macro pin corners in the layout as the tool draws it;
sign-off does not see them in the flow's stream. They are the same in both blocks, so
none is new. Not run yet: closing with the new check inside a full tool run, which
will now undo the records behind such markers.
