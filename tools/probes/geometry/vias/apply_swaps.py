"""Draw the accepted double-cut vias over a block's GDS, for the kit deck to judge.

The double-cut via is added to the single via's shapes, not put in their place; its metal covers
the single via's cut, so enclosure markers can only be missed where the single pad overhangs.
"""

import json
import sys
import tomllib
from pathlib import Path

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from via_screen import LEF, RULES, parse_lef  # noqa: E402

gds_in, top, swaps_file, gds_out = sys.argv[1:5]
rules = tomllib.loads(RULES.read_text())
gds = {name: entry["gds"]["value"] for group in ("layer", "via") for name, entry in rules[group].items()}
vias = parse_lef(LEF)[0]
layout = db.Layout()
layout.read(gds_in)
cell = layout.cell(top)
swaps = json.loads(Path(swaps_file).read_text())
for swap in swaps:
    x, y = (value / 1000.0 for value in swap["origin"])
    for layer, x1, y1, x2, y2 in vias[swap["via"]]["shapes"]:
        cell.shapes(layout.layer(*gds[layer])).insert(db.DBox(x + x1, y + y1, x + x2, y + y2))
layout.write(gds_out)
print(f"{len(swaps)} double-cut vias drawn")
