# trefoil-dfm

trefoil-dfm is a post-route finishing tool for IHP SG13G2 blocks. It repairs
antenna violations, doubles via cuts and inserts timing-aware metal fill on a
routed, extracted block, judges every change with OpenSTA at every mode and
corner, and writes the finished DEF, a replayable change list and a report with a
reason for everything it leaves behind. It is written in Python and Tcl on
OpenROAD.

The specification is `doc/reference.rst`, the review table
`doc/design_review.rst`, and the core test block's specification
`doc/core.rst`.

## Use

    bin/trefoil check  SETTINGS.toml
    bin/trefoil finish SETTINGS.toml [--stages antenna,vias,fill]
    bin/trefoil replay SETTINGS.toml CHANGES.jsonl

## Tests

Test command: `make ci`

`make ci` runs the unit tests, takes the small core test block (core-small)
through the stock flow, judges its start, runs the tool on it end to end, judges
the result, and plants the listed faults in copies of the tool and its settings.
It needs OpenROAD, OpenSTA, Yosys, KLayout, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, the IHP SG13G2 kit and signoff on the PATH or in
`$FLOW_HOME` and `$PDK_ROOT`.

Full-size runs are make targets run outside CI:

| target | result |
| --- | --- |
| `make core-all` | start, baseline and reference of the core, each judged |
| `make core-tool` | the tool on the core start, judged |

## Status

See the known issues below; nothing here is claimed beyond what runs/ records.

## Known issues
