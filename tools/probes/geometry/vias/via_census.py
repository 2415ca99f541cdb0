"""Single and double cuts on signal and clock nets, and which single vias could take a double-cut
via in place by a plain spacing test.

Wide-metal spacing, adjacent cuts, minimum step and antenna effects are not tested.
"""

import json
import os
import re
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

RULES = Path(os.environ.get("RULES_FILE", Path(__file__).resolve().parents[4] / "trefoil" / "kit" / "sg13g2.rules.toml"))
BUCKET = 2000

rules = tomllib.loads(RULES.read_text())
space = {name: round(entry["space"]["value"] * 1000) for name, entry in rules["layer"].items()}
space |= {name: round(entry["cut_space"]["value"] * 1000) for name, entry in rules["via"].items()}
usable = defaultdict(list)
for name, entry in rules["double"].items():
    if not entry["breaks"]["value"]:
        usable[entry["cut_layer"]["value"]].append(name)

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])
block = design.getBlock()
db_tech = block.getTech()


def via_boxes(via, dx=0, dy=0):
    return [(box.getTechLayer().getName(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
            for box in via.getBoxes()]


def cut_layer(via):
    layers = [box.getTechLayer() for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
    return layers[0].getName(), len(layers)


def wire_shapes(net):
    """Wire segments and via placements of a net: ([(layer, box)], [(via, origin)])."""
    shapes, vias = [], []
    if net.getWire() is None:
        return shapes, vias
    paths, path, item = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                origin = (shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin())
                vias.append((via, origin))
                shapes += [(layer, tuple(box)) for layer, *box in via_boxes(via, *origin)]
            else:
                shapes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes, vias


class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, layer, box, owner):
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.cells[(layer, bx, by)].append((box, owner))

    def near(self, layer, box, reach):
        seen = set()
        for bx in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
            for by in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
                for other, owner in self.cells.get((layer, bx, by), ()):
                    if (other, owner) not in seen:
                        seen.add((other, owner))
                        yield other, owner


ORIENT = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
          "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}


def placed(inst, box):
    """A master's box in block coordinates."""
    a, b, c, d = ORIENT[inst.getOrient()]
    x, y = inst.getOrigin()
    xs = [a * px + b * py + x for px, py in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax()))]
    ys = [c * px + d * py + y for px, py in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax()))]
    return (min(xs), min(ys), max(xs), max(ys))


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2])
    dy = max(a[1] - b[3], b[1] - a[3])
    if dx < 0 and dy < 0:
        return -1
    return (max(dx, 0) ** 2 + max(dy, 0) ** 2) ** 0.5


index = Index()
routed = []
for net in block.getNets():
    shapes, vias = wire_shapes(net)
    for layer, box in shapes:
        index.add(layer, box, net.getName())
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                origin = sbox.getViaXY()
                for layer, *box in via_boxes(via, *origin):
                    index.add(layer, tuple(box), net.getName())
            else:
                index.add(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), net.getName())
    if net.getSigType() in ("SIGNAL", "CLOCK") and not net.isSpecial():
        routed.append((net, vias))
# the router's patches (DEF RECT in a wire) are not given by the wire path iterator, so read them from the DEF
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", Path(os.environ["DEF"]).read_text(), re.M | re.S)
if not nets_section:
    raise SystemExit(f"{os.environ['DEF']}: no NETS section")
patches = 0
for statement in nets_section[1].split(";"):
    name = re.match(r"\s*-\s+(\S+)", statement)
    for layer, x, y, x1, y1, x2, y2 in re.findall(
            r"(?:NEW|ROUTED)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)",
            statement):
        x, y = int(x), int(y)
        index.add(layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2)), name[1].replace("\\", ""))
        patches += 1
for inst in block.getInsts():
    for iterm in inst.getITerms():
        owner = iterm.getNet().getName() if iterm.getNet() else f"pin:{inst.getName()}/{iterm.getMTerm().getName()}"
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                index.add(box.getTechLayer().getName(), placed(inst, box), owner)
    for box in inst.getMaster().getObstructions():
        index.add(box.getTechLayer().getName(), placed(inst, box), f"obs:{inst.getName()}")


def fits(net_name, candidate, origin, own_cuts):
    for layer, *box in via_boxes(candidate, *origin):
        box = tuple(box)
        reach = space.get(layer, 0)
        for other, owner in index.near(layer, box, reach):
            if layer in rules["via"]:
                if other in own_cuts:
                    continue
                if gap(box, other) < reach:
                    return False
            else:
                distance = gap(box, other)
                # shapes of the own net merge when they touch, and otherwise keep the space too (notch)
                if distance < reach and not (owner == net_name and distance <= 0):
                    return False
    return True


counts = Counter()
doublable = Counter()
used = Counter()
blocked_examples = defaultdict(list)
swaps = []
for net, vias in routed:
    for via, origin in vias:
        layer, cuts = cut_layer(via)
        used[via.getName()] += 1
        if cuts > 1:
            counts[(layer, "double")] += 1
            continue
        counts[(layer, "single")] += 1
        own_cuts = {tuple(box) for name, *box in via_boxes(via, *origin) if name == layer}
        options = [db_tech.findVia(name) for name in usable.get(layer, [])]
        chosen = next((option for option in options if fits(net.getName(), option, origin, own_cuts)), None)
        if chosen is not None:
            doublable[layer] += 1
            # later vias must keep clear of this one, so that the swaps hold together
            for name, *box in via_boxes(chosen, *origin):
                index.add(name, tuple(box), net.getName())
            swaps.append({"net": net.getName(), "via": chosen.getName(), "origin": origin})
        elif len(blocked_examples[layer]) < 5:
            blocked_examples[layer].append(f"{net.getName()} at ({origin[0] / 1000:.3f}, {origin[1] / 1000:.3f})")

layers = sorted({layer for layer, _ in counts}, key=lambda name: db_tech.findLayer(name).getNumber())
summary = {"block": block.getName(), "wire_patches": patches, "vias_used": dict(sorted(used.items())), "layers": {}}
for layer in layers:
    single, double = counts[(layer, "single")], counts[(layer, "double")]
    summary["layers"][layer] = {"single": single, "double": double,
                                "single_doublable": doublable[layer],
                                "doublable_pct": round(100.0 * doublable[layer] / single, 1) if single else None,
                                "blocked_examples": blocked_examples[layer]}
total_single = sum(counts[(layer, "single")] for layer in layers)
total = total_single + sum(counts[(layer, "double")] for layer in layers)
summary["signal_vias"] = total
summary["single"] = total_single
summary["doublable"] = sum(doublable.values())
summary["double_cut_share_if_all_doublable_pct"] = round(100.0 * (total - total_single + summary["doublable"]) / total, 1) if total else None
print(json.dumps(summary, indent=1))
Path(os.environ["OUT"]).write_text(json.dumps(summary, indent=1))
Path(os.environ["OUT"]).with_suffix(".swaps.json").write_text(json.dumps(swaps))
