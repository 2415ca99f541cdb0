# usage: openroad -python -no_splash -exit db_figures.py DATABASE OUTPUT.json
import json
import os
import sys

import odb


def master_kind(master):
    """core, diode, physical (fill, decap, tap: no signal pin) or macro."""
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_ANTENNACELL":
        return "diode"
    signals = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
    return "core" if signals else "physical"


def via_cuts(via):
    layers = {}
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            layers[layer.getName()] = layers.get(layer.getName(), 0) + 1
    if len(layers) != 1:
        raise SystemExit(f"db_figures: via {via.getName()} has cuts on {len(layers)} layers")
    return next(iter(layers.items()))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("db_figures: give the database and the output file")
    if not os.path.isfile(sys.argv[1]):
        raise SystemExit(f"db_figures: {sys.argv[1]} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"db_figures: {sys.argv[1]} holds no block")
    block = db.getChip().getBlock()
    square = block.getDbUnitsPerMicron() ** 2

    cells = {kind: {"count": 0, "area_um2": 0.0} for kind in ("core", "diode", "physical", "macro")}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = cells[master_kind(master)]
        kind["count"] += 1
        kind["area_um2"] += master.getWidth() * master.getHeight() / square

    vias, unrouted = {}, 0
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted += 1
            continue
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == decoder.END_DECODE:
                break
            if step not in (decoder.VIA, decoder.TECH_VIA):
                continue
            via = decoder.getVia() if step == decoder.VIA else decoder.getTechVia()
            layer, cuts = via_cuts(via)
            counts = vias.setdefault(layer, {"single": 0, "multi": 0})
            counts["single" if cuts == 1 else "multi"] += 1
    if not vias:
        raise SystemExit("db_figures: no via on any signal net, so the database is not routed")

    fills = {}
    for fill in block.getFills():
        name = fill.getTechLayer().getName()
        fills[name] = fills.get(name, 0) + 1

    result = {"design": block.getName(), "cells": cells, "vias": dict(sorted(vias.items())),
              "unrouted_nets": unrouted, "fill_shapes": dict(sorted(fills.items()))}
    with open(sys.argv[2], "w") as output:
        json.dump(result, output, indent=1)
        output.write("\n")


main()
