"""Filler planted beside and across a wire, checked by the windowed kit DRC of closing."""
import argparse

import odb

import orkit
from trefoil import drc
from trefoil.records import ChangeRecord
from trefoil.stages import fill

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("folder")
arguments = parser.parse_args()

context = orkit.context(arguments.settings)
start = drc.start_layout(context.settings, context.rules)
layer = context.block.getTech().findLayer("Metal3")
planted = {"F000001": (10000, 13400, 15000, 15400),
           "F000002": (20000, 12500, 22000, 14500),
           "F000003": (30000, 20000, 35000, 22000)}
records = []
for ident, rect in planted.items():
    odb.dbFill_create(context.block, False, 0, layer, *rect)
    records.append(ChangeRecord(id=ident, stage="fill", kind="fill",
                                objects={"layer": "Metal3", "window": [0, 0, 40000, 30000]},
                                expect={"layer": "Metal3"}, after={"rects": [list(rect)]}))
result = drc.check(context, fill.block_layout(context, fresh=True), start, records,
                   arguments.folder, threads=1)
orkit.emit({"new": [marker.to_json() for marker in result["new"]],
            "windows": result["windows"], "whole_block": result.get("whole_block")})
