"""Closing's kit DRC on the tiny block with planted filler, cut into small tiles and in one tile."""
import argparse
from pathlib import Path

import odb

import orkit
from trefoil import drc
from trefoil.records import ChangeRecord
from trefoil.stages import fill

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("folder")
parser.add_argument("--tile-um", type=float, default=20.0)
arguments = parser.parse_args()
folder = Path(arguments.folder)

context = orkit.context(arguments.settings)
start = drc.start_layout(context.settings, context.rules)
layer = context.block.getTech().findLayer("Metal3")

# filler 0.3 um from mid's Metal3 run, on both sides of the line x = 20 um, and filler wider than
# the deck allows across x = 20 um and across y = 15 um
planted = {"F000001": (10000, 13400, 15000, 15400),
           "F000002": (18000, 13400, 22000, 15400),
           "F000003": (27000, 12000, 33000, 18000),
           "F000004": (17000, 20000, 23000, 26000)}
records = []
for ident, rect in planted.items():
    odb.dbFill_create(context.block, False, 0, layer, *rect)
    records.append(ChangeRecord(id=ident, stage="fill", kind="fill",
                                objects={"layer": "Metal3", "window": [0, 0, 40000, 30000]},
                                expect={"layer": "Metal3"}, after={"rects": [list(rect)]}))
layout = fill.block_layout(context, fresh=True)


def summary(result):
    return {"tiles": result.get("tiles"), "whole_block": result.get("whole_block"),
            "start": result.get("start"), "now": result.get("now"),
            "new": [marker.to_json() for marker in result["new"]]}


results = {}
drc.TILE_UM = arguments.tile_um
result = drc.check(context, layout, start, records, folder / "module", threads=2)
results["module"] = summary(result)

# tile_runs takes its default size when the module is imported, so the size is handed on
plain_runs = drc.tile_runs
for name, size in (("tiled", arguments.tile_um), ("single", 1000.0)):
    drc.TILE_UM = size

    def sized_runs(area, chip, dbu, tile_um=size, border_um=drc.BORDER_UM):
        return plain_runs(area, chip, dbu, tile_um, border_um)

    drc.tile_runs = sized_runs
    results[name] = summary(drc.check(context, layout, start, records, folder / name, threads=2))
drc.tile_runs = plain_runs

orkit.emit(results)
