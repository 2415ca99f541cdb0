"""Closing's kit DRC on a whole finished block against its start, at a given tile size.

Run in openroad -python from the project's root:
    openroad -python tools/probes/geometry/closing_drc.py SETTINGS FINISHED.odb FOLDER [--tile UM] [--threads N]
It prints the figures of drc.check and the new markers by rule as JSON.
"""
import argparse
import dataclasses
import json
import sys
from collections import Counter
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from trefoil import config, drc, kitrules  # noqa: E402
from trefoil.records import ChangeRecord  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("finished")
parser.add_argument("folder")
parser.add_argument("--tile", type=float, default=drc.TILE_UM)
parser.add_argument("--threads", type=int, default=12)
arguments = parser.parse_args()

settings = config.load(arguments.settings)
rules = kitrules.load(settings.kit_rules)
start = drc.start_layout(settings, rules)
finished = drc.start_layout(dataclasses.replace(settings, odb=Path(arguments.finished).resolve()), rules)
chip = finished.chip()
record = ChangeRecord(id="P000001", stage="fill", kind="fill", objects={"layer": "Metal1"},
                      expect={}, after={"rects": [[chip.left, chip.bottom, chip.right, chip.top]]})
context = SimpleNamespace(block=SimpleNamespace(getName=lambda: finished.top.name), settings=settings)
drc.TILE_UM = arguments.tile
result = drc.check(context, finished, start, [record], arguments.folder, threads=arguments.threads)
new = result.pop("new")
result["new_by_rule"] = dict(Counter(marker.rule for marker in new))
result["start_by_rule"] = dict(Counter(marker.rule for _, kept in drc.START_MARKERS.values() for marker in kept))
result["start_markers"] = [marker.to_json() for _, kept in drc.START_MARKERS.values() for marker in kept][:40]
result["new_markers"] = [marker.to_json() for marker in new]
print(json.dumps(result, indent=1))
