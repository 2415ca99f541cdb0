"""Closing's router check on a finished block against its start, with the finished
list's applied records; prints the new markers and the records they map to.

openroad -python -exit tools/probes/geometry/router_closing.py SETTINGS FINISHED.odb CHANGES FOLDER
"""
import json
import logging
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from trefoil import block as blocks  # noqa: E402
from trefoil import config, kitrules, records  # noqa: E402
from trefoil.context import Context  # noqa: E402
from trefoil.stages import closing  # noqa: E402

settings_path, finished, changes_path, folder = sys.argv[1:5]
logging.basicConfig(level=logging.INFO, format="%(asctime)s %(message)s", stream=sys.stdout)
settings = config.load(settings_path)
rules = kitrules.load(settings.kit_rules)

# the start stays the settings' block; the block checked now is the finished one
now = config.load(settings_path)
now.odb = Path(finished)
design, db, block = blocks.open_block(now)
changes = records.ChangeList.read(changes_path)
context = Context(settings=settings, rules=rules, design=design, db=db, block=block,
                  changes=changes, timing=None, dont_touch=set())
applied = changes.applied()
markers = closing.router_markers(context, applied, Path(folder))
result = {"figures": context.figures["router_drc"], "applied": len(applied),
          "markers": [{"rule": m.rule, "sources": m.text, "box": list(m.box), "records": m.records}
                      for m in markers]}
Path(folder, "router_closing.json").write_text(json.dumps(result, indent=1) + "\n")
print(json.dumps(result, indent=1))
