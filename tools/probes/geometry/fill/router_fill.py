"""Whether the detailed router avoids, and its own check reports, fill and FIXED special shapes."""

import json
import os
import re
import time
from pathlib import Path

import odb
from openroad import Design, Tech

MODE = os.environ["MODE"]
OUT = Path(os.environ["OUT"])
SPACING = {"Metal1": 180, "Metal2": 210, "Metal3": 210, "Metal4": 210, "Metal5": 210}
NETS = int(os.environ.get("NETS", "12"))

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}


def tcl(command):
    return design.evalTclString(command)


def segments(net):
    """[(layer, x1, y1, x2, y2)] of a net's wire, vias as their metal and cut boxes."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths, path, item = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                dx, dy = shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin()
                for box in via.getBoxes():
                    found.append((box.getTechLayer().getName(), box.xMin() + dx, box.yMin() + dy,
                                  box.xMax() + dx, box.yMax() + dy))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def gap(a, b):
    """Euclidean distance between two boxes, negative when they overlap."""
    dx = max(a[0] - b[2], b[0] - a[2])
    dy = max(a[1] - b[3], b[1] - a[3])
    if dx < 0 and dy < 0:
        return max(dx, dy)
    return (max(dx, 0) ** 2 + max(dy, 0) ** 2) ** 0.5


def all_shapes():
    """Every wire, special wire and fill shape, {layer: [(box, owner)]}."""
    shapes = {}
    for net in block.getNets():
        for layer, *box in segments(net):
            shapes.setdefault(layer, []).append((tuple(box), net.getName()))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                shapes.setdefault(sbox.getTechLayer().getName(), []).append(
                    ((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), net.getName()))
    for fill in block.getFills():
        rect = fill.getRect()
        shapes.setdefault(fill.getTechLayer().getName(), []).append(
            ((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), "fill"))
    return shapes


def density_fill():
    start = time.time()
    tcl(f"density_fill -rules {os.environ['FILL_CONFIG']}")
    counts = {}
    for fill in block.getFills():
        counts[fill.getTechLayer().getName()] = counts.get(fill.getTechLayer().getName(), 0) + 1
    return {"fill_shapes": counts, "fill_seconds": round(time.time() - start, 1)}


def check(name):
    """The router's own check over the die: {marker type: count} and the markers."""
    die = block.getDieArea()
    report = OUT / f"{name}.rpt"
    tcl(f"drt::check_drc -box {{{die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}}} "
        f"-output_file {report} -marker_name {name}")
    markers, current = [], None
    for line in report.read_text().splitlines():
        if line.startswith("violation type:"):
            current = {"type": line.split(":", 1)[1].strip()}
            markers.append(current)
        elif current is not None and line.strip().startswith("srcs:"):
            current["sources"] = line.split(":", 1)[1].split()
        elif current is not None and (match := re.search(
                r"bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)", line)):
            current["box"] = [float(value) for value in match.groups()[:4]]
            current["layer"] = match[5]
    counts = {}
    for marker in markers:
        counts[marker["type"]] = counts.get(marker["type"], 0) + 1
    return counts, markers


def free_spot(shapes, layer, distance, length=2000, width=1000):
    """A box beside a straight signal segment at the given edge distance (negative: across it), clear of all else."""
    for box, owner in sorted(shapes.get(layer, []), key=lambda item: item[0]):
        if owner in ("fill", "VDD", "VSS") or owner.startswith("probe"):
            continue
        x1, y1, x2, y2 = box
        horizontal = x2 - x1 > y2 - y1
        if max(x2 - x1, y2 - y1) < length + 1000:
            continue
        if horizontal:
            xs = (x1 + x2) // 2 - length // 2
            spot = (xs, y2 + distance, xs + length, y2 + distance + width)
        else:
            ys = (y1 + y2) // 2 - length // 2
            spot = (x2 + distance, ys, x2 + distance + width, ys + length)
        spot = tuple(value // 5 * 5 for value in spot)
        clear = all(gap(spot, other) >= 1000 for other, other_owner in shapes[layer]
                    if other_owner != owner and other != box)
        near = min(gap(spot, other) for other, other_owner in shapes[layer] if other_owner == owner)
        if clear and (near < 0) == (distance < 0):
            return spot, owner
    raise SystemExit(f"no place on {layer} for a planted shape {distance} from a wire")


def plant():
    result = density_fill()
    result["before"], _ = check("filled")
    shapes = all_shapes()
    special = odb.dbNet_create(block, "probe_obstruction")
    special.setSpecial()
    special.setSigType("GROUND")
    swire = odb.dbSWire_create(special, "FIXED")
    planted = []
    for kind, layer, distance in (("fill", "Metal2", 100), ("fill", "Metal3", -100),
                                  ("special", "Metal2", 100), ("special", "Metal3", -100)):
        box, victim = free_spot(shapes, layer, distance)
        if kind == "fill":
            odb.dbFill_create(block, False, 0, layers[layer], *box)
        else:
            odb.dbSBox_create(swire, layers[layer], *box, "STRIPE")
        shapes[layer].append((box, "probe"))
        planted.append({"kind": kind, "layer": layer, "edge_distance_um": distance / 1000, "victim": victim,
                        "box_um": [value / 1000 for value in box]})
    result["after"], markers = check("planted")
    for entry in planted:
        box = [value * 1000 for value in entry["box_um"]]
        entry["markers"] = sorted({marker["type"] for marker in markers if "box" in marker
                                   and gap(box, [value * 1000 for value in marker["box"]]) <= 300})
    result["planted"] = planted
    design.writeDb(str(OUT / "planted.odb"))
    odb.write_def(block, str(OUT / "planted.def"))
    return result


def reroute():
    result = density_fill()
    candidates = []
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        if net.getSigType() != "SIGNAL" or net.isSpecial() or net.getWire() is None:
            continue
        long = [shape for shape in segments(net) if shape[0] in ("Metal2", "Metal3")
                and max(shape[3] - shape[1], shape[4] - shape[2]) > 8000]
        if long:
            candidates.append(net)
    chosen = candidates[:NETS]
    if len(chosen) < NETS:
        raise SystemExit(f"only {len(chosen)} nets have a long Metal2 or Metal3 segment")
    old = {net.getName(): segments(net) for net in chosen}

    tcl("set_routing_layers -signal Metal2-Metal5")
    tcl("set_global_routing_layer_adjustment Metal2-Metal5 0.05")
    tcl("global_route -start_incremental")
    special = odb.dbNet_create(block, "probe_obstruction")
    special.setSpecial()
    special.setSigType("GROUND")
    swire = odb.dbSWire_create(special, "FIXED")
    blockers = {}
    for index, net in enumerate(chosen):
        group = "fill" if index % 2 == 0 else "special"
        for layer, x1, y1, x2, y2 in old[net.getName()]:
            if layer not in SPACING or layer == "Metal1" or max(x2 - x1, y2 - y1) < 4000:
                continue
            if x2 - x1 > y2 - y1:
                box = (x1 + 1000, y1, x2 - 1000, y2)
            else:
                box = (x1, y1 + 1000, x2, y2 - 1000)
            if group == "fill":
                odb.dbFill_create(block, False, 0, layers[layer], *box)
            else:
                odb.dbSBox_create(swire, layers[layer], *box, "STRIPE")
            blockers.setdefault(net.getName(), []).append((layer, *box))
        odb.dbWire_destroy(net.getWire())
    tcl("global_route -end_incremental")
    start = time.time()
    tcl(f"detailed_route -output_drc {OUT / 'reroute_drc.rpt'} -verbose 1")
    result["route_seconds"] = round(time.time() - start, 1)
    result["after"], _ = check("rerouted")

    nets = []
    for index, net in enumerate(chosen):
        group = "fill" if index % 2 == 0 else "special"
        mine = blockers.get(net.getName(), [])
        new = segments(net)
        crossings = sum(1 for layer, *box in new for blayer, *bbox in mine if layer == blayer and gap(box, bbox) < 0)
        close = sum(1 for layer, *box in new for blayer, *bbox in mine
                    if layer == blayer and 0 <= gap(box, bbox) < SPACING[layer])
        same_track = sum(1 for shape in new if shape in old[net.getName()])
        nets.append({"net": net.getName(), "blocked_by": group, "blockers": len(mine), "new_shapes": len(new),
                     "shapes_unchanged": same_track, "shapes_crossing_blocker": crossings,
                     "shapes_too_close": close, "routed": net.getWire() is not None})
    result["nets"] = nets
    for group in ("fill", "special"):
        mine = [entry for entry in nets if entry["blocked_by"] == group]
        result[f"{group}_nets"] = len(mine)
        result[f"{group}_nets_crossing"] = sum(1 for entry in mine if entry["shapes_crossing_blocker"])
        result[f"{group}_nets_too_close"] = sum(1 for entry in mine if entry["shapes_too_close"])
    design.writeDb(str(OUT / "rerouted.odb"))
    odb.write_def(block, str(OUT / "rerouted.def"))
    return result


OUT.mkdir(parents=True, exist_ok=True)
summary = plant() if MODE == "plant" else reroute()
(OUT / f"{MODE}.json").write_text(json.dumps(summary, indent=1))
print(json.dumps({key: value for key, value in summary.items() if key != "nets"}, indent=1))
