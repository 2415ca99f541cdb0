import time
from dataclasses import dataclass, field

import numpy as np

from .. import shapes
from ..errors import CheckFailed, InputError, Rejected
from ..records import ChangeRecord, Leftover
from .base import Editor, editor, undo_record

STAGE = "vias"
SIGNAL_TYPES = ("SIGNAL", "CLOCK")
DIRECTIONS = ((1, 0), (-1, 0), (0, 1), (0, -1))
BIG_LENGTH = 10 ** 7
BATCH = 20000

# leftover blocker for the reason that stopped a via's first variant
BLOCKER_OF = {
    "spacing": "neighbor", "short": "neighbor", "pin": "pin", "macro": "macro",
    "notch": "rule", "die": "rule", "cover": "rule", "cut_spacing": "neighbor",
    "adjacent_cuts": "rule", "enclosure": "rule", "timing": "timing",
    "antenna": "rule", "dont_touch": "dont_touch", "unsupported": "unsupported",
}


# kit rules

CUT_RULE_KEYS = {"width": "cut_size", "spacing": "cut_space",
                 "below_enclosure": "enclosure_below", "below_endcap": "endcap_below",
                 "above_enclosure": "enclosure_above", "above_endcap": "endcap_above"}


@dataclass
class CutRules:
    name: str
    bottom: str
    top: str
    width: int
    spacing: int
    adjacent_count: int
    adjacent_within: int
    adjacent_spacing: int
    below_enclosure: int
    below_endcap: int
    above_enclosure: int
    above_endcap: int
    names: dict = field(default_factory=dict)

    @property
    def pitch(self):
        return self.width + self.spacing


def read_cut_rules(rules, tech, cut, adjacent):
    """A cut layer's rules: sizes and enclosures from the kit rule file, adjacent cuts from the LEF.

    A layer for which the deck states no endcap rule takes its minimum enclosure
    as the endcap.
    """
    dbu = tech.getDbUnitsPerMicron()
    layer = tech.findLayer(cut)
    if layer is None or layer.getType() != "CUT":
        raise InputError(f"kit rule file: {cut} is no cut layer of the technology")
    values = {}
    names = {}
    for key, name in CUT_RULE_KEYS.items():
        dotted = f"via.{cut}.{name}"
        if key.endswith("endcap") and not rules.has(dotted):
            dotted = dotted.replace("endcap", "enclosure")
        entry = rules.entry(dotted)
        values[key] = int(round(entry["value"] * dbu))
        names[key] = entry["rule"]
    count, within, spacing = adjacent.get(cut, (0, 0, 0))
    names["adjacent_spacing"] = f"{cut} SPACING ADJACENTCUTS"
    return CutRules(name=cut, bottom=layer.getLowerLayer().getName(),
                    top=layer.getUpperLayer().getName(), adjacent_count=count,
                    adjacent_within=within, adjacent_spacing=spacing, names=names, **values)


def adjacent_cut_rules(tech):
    """{cut layer: (cuts, within, spacing)} of the LEF's SPACING ... ADJACENTCUTS rules.

    odb's Python binding cannot return these rules, so the technology is written
    out as LEF and the rules are read back from it.
    """
    import os
    import tempfile

    import odb

    dbu = tech.getDbUnitsPerMicron()
    handle, path = tempfile.mkstemp(suffix=".lef")
    os.close(handle)
    try:
        odb.write_tech_lef(tech, path)
        with open(path) as stream:
            text = stream.read()
    finally:
        os.unlink(path)
    found = {}
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif "ADJACENTCUTS" in words and words[0] == "SPACING" and layer is not None:
            at = words.index("ADJACENTCUTS")
            if words[at + 2] != "WITHIN":
                raise CheckFailed(f"technology LEF, layer {layer}: unread rule {line.strip()}")
            found[layer] = (int(words[at + 1]), int(round(float(words[at + 3]) * dbu)),
                            int(round(float(words[1]) * dbu)))
    return found


class SpacingTable:
    """The technology LEF's spacing table of one metal layer, read through odb.

    odb's Python binding cannot return the table itself, so its steps are found
    by bisection on findV55Spacing, which is monotonic in width and run length.
    """

    def __init__(self, layer):
        self.name = layer.getName()
        self.pitch = layer.getPitch()
        if not layer.hasV55SpacingRules():
            self.width_steps = np.zeros(0, np.int64)
            self.length_steps = np.zeros(0, np.int64)
            self.table = np.array([[layer.getSpacing()]], np.int64)
        else:
            find = layer.findV55Spacing
            widths = set(_steps(lambda w: find(w, BIG_LENGTH), 0, BIG_LENGTH))
            lengths = set()
            for width in [0, *sorted(widths)]:
                lengths.update(_steps(lambda p: find(width, p), 0, BIG_LENGTH))
            for length in sorted(lengths):
                widths.update(_steps(lambda w: find(w, length), 0, BIG_LENGTH))
            self.width_steps = np.array(sorted(widths), np.int64)
            self.length_steps = np.array(sorted(lengths), np.int64)
            self.table = np.array([[find(int(w), int(p)) for p in [0, *self.length_steps]]
                                   for w in [0, *self.width_steps]], np.int64)
        self.largest = int(self.table.max())

    def lookup(self, width, length):
        row = np.searchsorted(self.width_steps, width, side="right")
        column = np.searchsorted(self.length_steps, np.maximum(length, 0), side="right")
        return self.table[row, column]


def _steps(function, low, high):
    if function(low) == function(high):
        return []
    if high - low == 1:
        return [high]
    middle = (low + high) // 2
    return _steps(function, low, middle) + _steps(function, middle, high)


# via masters and variants

@dataclass
class Master:
    name: str
    via: object
    generated: bool
    cut: str
    bottom: str
    top: str
    cuts: list
    bottom_box: tuple
    top_box: tuple
    number: int = -1

    @property
    def single(self):
        return len(self.cuts) == 1


def read_master(index, via):
    tech = index.tech
    cuts, bottom, top = [], [], []
    cut_name = via.getBottomLayer().getUpperLayer().getName() if via.getBottomLayer() else ""
    for layer, rect in index.via_shapes(via):
        kind = tech.findLayer(layer).getType()
        if kind == "CUT":
            cut_name = layer
            cuts.append(rect)
        elif layer == via.getBottomLayer().getName():
            bottom.append(rect)
        else:
            top.append(rect)
    return Master(name=via.getName(), via=via, generated=type(via).__name__ == "dbVia",
                  cut=cut_name, bottom=via.getBottomLayer().getName(),
                  top=via.getTopLayer().getName(), cuts=cuts,
                  bottom_box=_bbox(bottom), top_box=_bbox(top))


def _bbox(rects):
    if not rects:
        return None
    array = np.array(rects)
    return (int(array[:, 0].min()), int(array[:, 1].min()), int(array[:, 2].max()),
            int(array[:, 3].max()))


@dataclass
class Variant:
    name: str
    kit: object
    params: dict
    direction: int
    bottom_box: tuple
    top_box: tuple
    new_cut: tuple


def enclosure_fault(cut, metal, minimum, endcap):
    """Why metal does not enclose cut under a minimum and an endcap rule, or ''."""
    if metal is None:
        return "no metal"
    left, bottom = cut[0] - metal[0], cut[1] - metal[1]
    right, top = metal[2] - cut[2], metal[3] - cut[3]
    if min(left, bottom, right, top) < minimum:
        return "minimum"
    if min(left, right) < endcap and min(bottom, top) < endcap:
        return "endcap"
    return ""


def screen_enclosure(cuts, bottom_box, top_box, rules):
    """The deck's enclosure screen of a via: '' when it passes, else the rule name."""
    for cut in cuts:
        fault = enclosure_fault(cut, bottom_box, rules.below_enclosure, rules.below_endcap)
        if fault:
            key = "below_enclosure" if fault == "minimum" else "below_endcap"
            return rules.names[key]
        fault = enclosure_fault(cut, top_box, rules.above_enclosure, rules.above_endcap)
        if fault:
            key = "above_enclosure" if fault == "minimum" else "above_endcap"
            return rules.names[key]
    return ""


def stretch(old, cut, direction, minimum, endcap, style):
    """old metal grown to enclose a second cut: endcap at the far end, or across."""
    dx, dy = direction
    far, across = (endcap, minimum) if style == "end" else (minimum, endcap)
    if dx:
        grown = (cut[0] - (far if dx < 0 else 0), cut[1] - across,
                 cut[2] + (far if dx > 0 else 0), cut[3] + across)
    else:
        grown = (cut[0] - across, cut[1] - (far if dy < 0 else 0),
                 cut[2] + across, cut[3] + (far if dy > 0 else 0))
    return (min(old[0], grown[0]), min(old[1], grown[1]), max(old[2], grown[2]),
            max(old[3], grown[3]))


def via_params(master, rules, direction, bottom_box, top_box, grid):
    """odb via parameters for a two-cut array at the master's cut and its neighbour."""
    cut = master.cuts[0]
    dx, dy = direction
    size_x, size_y = cut[2] - cut[0], cut[3] - cut[1]
    center_x = (cut[0] + cut[2]) // 2 + dx * rules.pitch // 2
    center_y = (cut[1] + cut[3]) // 2 + dy * rules.pitch // 2
    array = (center_x - size_x // 2 - (rules.pitch // 2 if dx else 0),
             center_y - size_y // 2 - (rules.pitch // 2 if dy else 0),
             center_x + size_x // 2 + (rules.pitch // 2 if dx else 0),
             center_y + size_y // 2 + (rules.pitch // 2 if dy else 0))
    params = {"cut": master.cut, "bottom": master.bottom, "top": master.top,
              "cut_size": [size_x, size_y], "cut_spacing": [rules.spacing, rules.spacing],
              "rows": 1 if dx else 2, "columns": 2 if dx else 1,
              "origin": [center_x, center_y]}
    boxes = {}
    for side, box in (("bottom", bottom_box), ("top", top_box)):
        left, right = array[0] - box[0], box[2] - array[2]
        low, high = array[1] - box[1], box[3] - array[3]
        # enclosure and offset describe a box centred on the array, so an odd sum
        # of the two sides is grown by one grid step to keep both edges on grid
        right += grid * (((left + right) // grid) % 2)
        high += grid * (((low + high) // grid) % 2)
        params[f"{side}_enclosure"] = [(left + right) // 2, (low + high) // 2]
        params[f"{side}_offset"] = [(right - left) // 2, (high - low) // 2]
        boxes[side] = (array[0] - left, array[1] - low, array[2] + right, array[3] + high)
    return params, boxes["bottom"], boxes["top"]


def params_name(params):
    bottom = "_".join(str(v) for v in params["bottom_enclosure"] + params["bottom_offset"])
    top = "_".join(str(v) for v in params["top_enclosure"] + params["top_offset"])
    origin = "_".join(str(v) for v in params["origin"])
    return (f"tf_{params['cut']}_{params['rows']}x{params['columns']}_o{origin}"
            f"_b{bottom}_t{top}").replace("-", "m")


def make_variants(master, rules, kit_vias, grid):
    """Every two-cut replacement of a single-cut master, kit vias first."""
    cut = master.cuts[0]
    found = []
    seen = set()
    if (cut[2] - cut[0], cut[3] - cut[1]) != (rules.width, rules.width):
        return found
    for number, direction in enumerate(DIRECTIONS):
        dx, dy = direction
        second = (cut[0] + dx * rules.pitch, cut[1] + dy * rules.pitch,
                  cut[2] + dx * rules.pitch, cut[3] + dy * rules.pitch)
        for kit in kit_vias:
            if sorted(kit.cuts) != sorted([cut, second]):
                continue
            key = (kit.bottom_box, kit.top_box, second)
            seen.add(key)
            found.append(Variant(kit.name, kit.via, None, number, kit.bottom_box, kit.top_box,
                                 second))
        for bottom_style in ("end", "across"):
            for top_style in ("end", "across"):
                bottom = stretch(master.bottom_box, second, direction, rules.below_enclosure,
                                 rules.below_endcap, bottom_style)
                top = stretch(master.top_box, second, direction, rules.above_enclosure,
                              rules.above_endcap, top_style)
                params, bottom, top = via_params(master, rules, direction, bottom, top, grid)
                key = (bottom, top, second)
                if key in seen:
                    continue
                seen.add(key)
                if screen_enclosure([cut, second], bottom, top, rules):
                    continue
                found.append(Variant(params_name(params), None, params, number, bottom, top,
                                     second))
    return found


def create_generated(block, name, params):
    import odb

    via = block.findVia(name)
    if via is not None:
        return via
    tech = block.getTech()
    values = odb.dbViaParams()
    values.setCutLayer(tech.findLayer(params["cut"]))
    values.setBottomLayer(tech.findLayer(params["bottom"]))
    values.setTopLayer(tech.findLayer(params["top"]))
    values.setXCutSize(params["cut_size"][0])
    values.setYCutSize(params["cut_size"][1])
    values.setXCutSpacing(params["cut_spacing"][0])
    values.setYCutSpacing(params["cut_spacing"][1])
    values.setNumCutRows(params["rows"])
    values.setNumCutCols(params["columns"])
    values.setXOrigin(params["origin"][0])
    values.setYOrigin(params["origin"][1])
    values.setXBottomEnclosure(params["bottom_enclosure"][0])
    values.setYBottomEnclosure(params["bottom_enclosure"][1])
    values.setXTopEnclosure(params["top_enclosure"][0])
    values.setYTopEnclosure(params["top_enclosure"][1])
    values.setXBottomOffset(params["bottom_offset"][0])
    values.setYBottomOffset(params["bottom_offset"][1])
    values.setXTopOffset(params["top_offset"][0])
    values.setYTopOffset(params["top_offset"][1])
    via = odb.dbVia.create(block, name)
    via.setViaParams(values)
    return via


# the stage's view of the block

class Kit:
    """Rules, spacing tables, via masters and their variants, built once per block."""

    def __init__(self, context):
        self.context = context
        self.block = context.block
        self.tech = context.block.getTech()
        self.index = shapes.index_for(context)
        self.dbu = self.tech.getDbUnitsPerMicron()
        self.grid = self.tech.getManufacturingGrid() if self.tech.hasManufacturingGrid() else 1
        self.cut_rules = {}
        self.spacing = {}
        self.masters = {}
        self.master_list = []
        self.variants = {}
        self.kit_doubles = {}
        self.screened_out = {}
        self.layer_names = []
        self.layer_codes = {}
        self.variant_list = []
        self.variant_boxes = np.zeros((0, 3, 4), np.int64)
        self.variant_kit = np.zeros(0, bool)
        self.variant_direction = np.zeros(0, np.int64)
        self.ndr = {}
        self.adjacent = adjacent_cut_rules(self.tech)
        for layer in self.tech.getLayers():
            if layer.getType() == "ROUTING":
                self.spacing[layer.getName()] = SpacingTable(layer)
        for via in self.tech.getVias():
            master = self.master(via)
            if len(master.cuts) != 2 or master.cut not in self._cut_layers():
                continue
            rules = self.rules(master.cut)
            fault = screen_enclosure(master.cuts, master.bottom_box, master.top_box, rules)
            if fault:
                self.screened_out[master.name] = fault
                continue
            self.kit_doubles.setdefault(master.cut, []).append(master)
        for net in self.block.getNets():
            rule = net.getNonDefaultRule()
            if rule is None or net.isSpecial():
                continue
            owner = self.index.owners.net(net.getName())
            for name in self.spacing:
                layer_rule = rule.getLayerRule(self.tech.findLayer(name))
                if layer_rule is not None and layer_rule.getSpacing():
                    self.ndr.setdefault(name, {})[owner] = layer_rule.getSpacing()

    def _cut_layers(self):
        return [layer.getName() for layer in self.tech.getLayers()
                if layer.getType() == "CUT" and layer.getLowerLayer() is not None
                and layer.getLowerLayer().getType() == "ROUTING"]

    def code(self, layer):
        found = self.layer_codes.get(layer)
        if found is None:
            found = self.layer_codes[layer] = len(self.layer_names)
            self.layer_names.append(layer)
        return found

    def rules(self, cut):
        found = self.cut_rules.get(cut)
        if found is None:
            found = self.cut_rules[cut] = read_cut_rules(self.context.rules, self.tech, cut,
                                                         self.adjacent)
        return found

    def master(self, via):
        key = (type(via).__name__, via.getName())
        found = self.masters.get(key)
        if found is None:
            found = self.masters[key] = read_master(self.index, via)
            found.number = len(self.master_list)
            self.master_list.append(found)
        return found

    def variants_of(self, master):
        """Global numbers of a single-cut master's variants."""
        key = (master.generated, master.name)
        found = self.variants.get(key)
        if found is None:
            made = make_variants(master, self.rules(master.cut),
                                 self.kit_doubles.get(master.cut, []), self.grid)
            first = len(self.variant_list)
            self.variant_list.extend(made)
            boxes = np.array([[v.bottom_box, v.top_box, v.new_cut] for v in made],
                             np.int64).reshape(-1, 3, 4)
            self.variant_boxes = np.concatenate([self.variant_boxes, boxes])
            self.variant_kit = np.concatenate([self.variant_kit,
                                               np.array([v.kit is not None for v in made], bool)])
            self.variant_direction = np.concatenate(
                [self.variant_direction, np.array([v.direction for v in made], np.int64)])
            found = self.variants[key] = np.arange(first, first + len(made))
        return found

    def register(self, variant):
        """Global number of a variant made outside make_variants, as on replay."""
        for number, known in enumerate(self.variant_list):
            if (known.name, known.bottom_box, known.top_box, known.new_cut) == \
                    (variant.name, variant.bottom_box, variant.top_box, variant.new_cut):
                return number
        self.variant_list.append(variant)
        self.variant_boxes = np.concatenate([self.variant_boxes, np.array(
            [[variant.bottom_box, variant.top_box, variant.new_cut]], np.int64)])
        self.variant_kit = np.append(self.variant_kit, variant.kit is not None)
        self.variant_direction = np.append(self.variant_direction, variant.direction)
        return len(self.variant_list) - 1

    def ndr_spacing(self, layer, owners):
        table = self.ndr.get(layer)
        if not table:
            return np.zeros(len(owners), np.int64)
        lookup = np.zeros(max(max(table), int(owners.max(initial=0))) + 1, np.int64)
        lookup[list(table)] = list(table.values())
        return lookup[owners]


class Occurrences:
    """Vias on the wires of signal and clock nets, as arrays."""

    def __init__(self, kit, items):
        self.items = items
        count = len(items)
        self.net = [net for net, _, _, _ in items]
        self.owner = np.array([kit.index.owners.net(net) for net in self.net], np.int64)
        self.point = np.array([(x, y) for _, x, y, _ in items], np.int64).reshape(count, 2)
        self.master = np.array([m.number for _, _, _, m in items], np.int64)

    def __len__(self):
        return len(self.items)

    def subset(self, rows):
        return [self.items[row] for row in rows]


def signal_vias(kit):
    """(net, x, y, master) of every via on signal and clock wires, in wire order."""
    found = []
    for net in kit.block.getNets():
        if net.isSpecial() or net.getSigType() not in SIGNAL_TYPES or net.getWire() is None:
            continue
        name = net.getName()
        for op in shapes.decode_wire(net):
            if op.code in ("VIA", "TECH_VIA"):
                found.append((name, op.point[0], op.point[1], kit.master(op.args[0])))
    return found


# legality screen

@dataclass
class Candidates:
    """One variant for each of a set of via occurrences, as arrays."""
    owner: np.ndarray
    point: np.ndarray
    cut: np.ndarray
    bottom: np.ndarray
    top: np.ndarray
    old_bottom: np.ndarray
    old_top: np.ndarray
    old_cut: np.ndarray
    new_bottom: np.ndarray
    new_top: np.ndarray
    new_cut: np.ndarray

    def __len__(self):
        return len(self.owner)


def candidates(kit, occurrences, rows, variants):
    masters = [kit.master_list[m] for m in occurrences.master[rows].tolist()]
    point = occurrences.point[rows]
    shift = np.concatenate([point, point], axis=1)
    new = kit.variant_boxes[variants]
    return Candidates(
        owner=occurrences.owner[rows], point=point,
        cut=np.array([kit.code(m.cut) for m in masters], np.int64),
        bottom=np.array([kit.code(m.bottom) for m in masters], np.int64),
        top=np.array([kit.code(m.top) for m in masters], np.int64),
        old_bottom=np.array([m.bottom_box for m in masters], np.int64).reshape(-1, 4) + shift,
        old_top=np.array([m.top_box for m in masters], np.int64).reshape(-1, 4) + shift,
        old_cut=np.array([m.cuts[0] for m in masters], np.int64).reshape(-1, 4) + shift,
        new_bottom=new[:, 0] + shift, new_top=new[:, 1] + shift, new_cut=new[:, 2] + shift)


def _gaps(a, b):
    dx = np.maximum(0, np.maximum(b[:, 0] - a[:, 2], a[:, 0] - b[:, 2]))
    dy = np.maximum(0, np.maximum(b[:, 1] - a[:, 3], a[:, 1] - b[:, 3]))
    return dx, dy


def _run_length(a, b, dx, dy):
    x_overlap = np.minimum(a[:, 2], b[:, 2]) - np.maximum(a[:, 0], b[:, 0])
    y_overlap = np.minimum(a[:, 3], b[:, 3]) - np.maximum(a[:, 1], b[:, 1])
    return np.where(dx > 0, np.where(dy > 0, -1, y_overlap), x_overlap)


def _width(box):
    return np.minimum(box[:, 2] - box[:, 0], box[:, 3] - box[:, 1])


class Verdicts:
    def __init__(self, count):
        self.blocked = np.zeros(count, bool)
        self.reason = np.full(count, "", object)
        self.other = np.full(count, -1, np.int64)
        self.value = np.zeros(count, np.int64)

    def mark(self, rows, why, owners=None, values=None):
        rows = np.asarray(rows, np.int64)
        if not len(rows):
            return
        rows, first = np.unique(rows, return_index=True)
        fresh = ~self.blocked[rows]
        rows, first = rows[fresh], first[fresh]
        self.blocked[rows] = True
        self.reason[rows] = why
        if owners is not None:
            self.other[rows] = np.asarray(owners)[first]
        if values is not None:
            self.value[rows] = np.asarray(values)[first]


class Screen:
    """Legality of candidate variants against the shape index, vectorized."""

    def __init__(self, kit):
        self.kit = kit
        self.index = kit.index

    def check(self, cands):
        verdicts = Verdicts(len(cands))

        # die edge
        x0, y0, x1, y1 = self.index.die
        for boxes in (cands.new_bottom, cands.new_top, cands.new_cut):
            outside = (boxes[:, 0] < x0) | (boxes[:, 1] < y0) | (boxes[:, 2] > x1) | (boxes[:, 3] > y1)
            verdicts.mark(np.nonzero(outside)[0], "die")

        # metal, by layer
        for code in np.unique(np.concatenate([cands.bottom, cands.top])).tolist():
            below = np.nonzero(cands.bottom == code)[0]
            above = np.nonzero(cands.top == code)[0]
            rows = np.concatenate([below, above])
            new = np.concatenate([cands.new_bottom[below], cands.new_top[above]])
            old = np.concatenate([cands.old_bottom[below], cands.old_top[above]])
            self._metal(self.kit.layer_names[code], rows, new, old, cands, verdicts)

        # cuts, by layer
        for code in np.unique(cands.cut).tolist():
            rows = np.nonzero(cands.cut == code)[0]
            self._cut(self.kit.layer_names[code], rows, cands, verdicts)
        return verdicts

    def _metal(self, layer, rows, new, old, cands, verdicts):
        table = self.kit.spacing[layer]
        owner = cands.owner[rows]
        query, shape = self.index.join(layer, new, table.largest)
        if len(query):
            boxes, owners, kinds, _ = self.index.shapes(layer, shape)
            mine = new[query]
            dx, dy = _gaps(mine, boxes)
            distance = np.hypot(dx, dy)
            length = _run_length(mine, boxes, dx, dy)
            need = table.lookup(np.maximum(_width(mine), _width(boxes)), length)
            same = owners == owner[query]
            need = np.maximum(need, np.where(same, 0, self.kit.ndr_spacing(layer, owner[query])))
            need = self._merged_run(table, query, mine, boxes, same, distance, dx, dy, need)
            bad = np.where(same, (distance > 0) & (distance < need), distance < need)
            bad &= ~self._bridged(query, mine, boxes, same, bad)
            hit_rows = rows[query[bad]]
            hit_owner = owners[bad]
            why = np.where(same[bad], "notch",
                           np.where(kinds[bad] == shapes.PIN, "pin",
                                    np.where(distance[bad] == 0, "short", "spacing")))
            macro = np.array([self.index.is_macro(o) for o in hit_owner.tolist()], bool)
            why = np.where(macro & ~same[bad], "macro", why)
            for reason in ("short", "macro", "pin", "spacing", "notch"):
                pick = why == reason
                verdicts.mark(hit_rows[pick], reason, hit_owner[pick],
                              np.round(distance[bad][pick]).astype(np.int64))

        # old metal left uncovered by the new via must lie on the net's own metal
        pieces, piece_rows = _difference(old, new)
        if len(pieces):
            query, shape = self.index.join(layer, pieces, 0)
            boxes, owners, kinds, _ = self.index.shapes(layer, shape)
            piece = pieces[query]
            source = old[piece_rows[query]]
            inside = ((boxes[:, 0] <= piece[:, 0]) & (boxes[:, 1] <= piece[:, 1])
                      & (boxes[:, 2] >= piece[:, 2]) & (boxes[:, 3] >= piece[:, 3]))
            itself = (kinds == shapes.VIA) & np.all(boxes == source, axis=1)
            mine = ~itself & (owners == owner[piece_rows[query]])
            covered = np.zeros(len(pieces), bool)
            covered[query[inside & mine]] = True
            covered |= _covered_together(pieces, query[mine], boxes[mine], ~covered)
            verdicts.mark(rows[piece_rows[~covered]], "cover")

    @staticmethod
    def _bridged(query, mine, boxes, same, bad):
        """Same-net gaps that one shape of the net fills, so they are no notch."""
        gaps = np.nonzero(same & bad)[0]
        fillers = np.nonzero(same)[0]
        bridged = np.zeros(len(query), bool)
        if not len(gaps):
            return bridged
        a, b = mine[gaps], boxes[gaps]
        gap = np.column_stack([np.minimum(a[:, 2], b[:, 2]), np.minimum(a[:, 3], b[:, 3]),
                               np.maximum(a[:, 0], b[:, 0]), np.maximum(a[:, 1], b[:, 1])])
        gap = np.column_stack([np.minimum(gap[:, 0], gap[:, 2]), np.minimum(gap[:, 1], gap[:, 3]),
                               np.maximum(gap[:, 0], gap[:, 2]), np.maximum(gap[:, 1], gap[:, 3])])
        order = np.argsort(query[fillers], kind="stable")
        fillers = fillers[order]
        keys = query[fillers]
        first = np.searchsorted(keys, query[gaps], side="left")
        counts = np.searchsorted(keys, query[gaps], side="right") - first
        pair = np.repeat(np.arange(len(gaps)), counts)
        offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
        filler = boxes[fillers[np.repeat(first, counts) + offset]]
        inside = ((filler[:, 0] <= gap[pair, 0]) & (filler[:, 1] <= gap[pair, 1])
                  & (filler[:, 2] >= gap[pair, 2]) & (filler[:, 3] >= gap[pair, 3]))
        filled = np.zeros(len(gaps), bool)
        filled[pair[inside]] = True
        bridged[gaps[filled]] = True
        return bridged

    @staticmethod
    def _merged_run(table, query, mine, boxes, same, distance, dx, dy, need):
        """Spacing needed once the new metal merges with the net's metal it touches.

        The router measures run length on the merged shape, so a short via box
        beside a pin can make a long run against a wide rail. For each
        neighbour that a longer run would bring too close, the run and width are
        taken over the new box and every touching shape of the net that also
        lies within that longer reach.
        """
        widest = table.lookup(np.maximum(_width(mine), _width(boxes)), BIG_LENGTH)
        risky = np.nonzero(~same & (distance < widest) & (need < widest))[0]
        touching = np.nonzero(same & (distance == 0))[0]
        if not len(risky) or not len(touching):
            return need
        order = np.argsort(query[touching], kind="stable")
        touching = touching[order]
        keys = query[touching]
        first = np.searchsorted(keys, query[risky], side="left")
        last = np.searchsorted(keys, query[risky], side="right")
        counts = last - first
        pair = np.repeat(risky, counts)
        offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
        other = touching[np.repeat(first, counts) + offset]
        if not len(pair):
            return need
        neighbour = boxes[pair]
        part = boxes[other]
        gx, gy = _gaps(part, neighbour)
        reach = table.lookup(np.maximum(_width(part), _width(neighbour)), BIG_LENGTH)
        near = np.hypot(gx, gy) < reach
        pair, part, neighbour = pair[near], part[near], neighbour[near]
        across = dy[pair] > 0
        low = np.where(across, part[:, 0], part[:, 1])
        high = np.where(across, part[:, 2], part[:, 3])
        span_low = np.where(dy > 0, mine[:, 0], mine[:, 1]).astype(np.int64)
        span_high = np.where(dy > 0, mine[:, 2], mine[:, 3]).astype(np.int64)
        width = np.maximum(_width(mine), _width(boxes))
        np.minimum.at(span_low, pair, low)
        np.maximum.at(span_high, pair, high)
        np.maximum.at(width, pair, _width(part))
        edge_low = np.where(dy > 0, boxes[:, 0], boxes[:, 1])
        edge_high = np.where(dy > 0, boxes[:, 2], boxes[:, 3])
        run = np.minimum(span_high, edge_high) - np.maximum(span_low, edge_low)
        run = np.where((dx > 0) & (dy > 0), -1, run)
        merged = table.lookup(width, run)
        return np.where(np.isin(np.arange(len(need)), risky), np.maximum(need, merged), need)

    def _cut(self, cut, rows, cands, verdicts):
        rules = self.kit.rules(cut)
        new = cands.new_cut[rows]
        old = cands.old_cut[rows]
        query, shape = self.index.join(cut, new, max(rules.spacing, rules.adjacent_within))
        boxes, owners, kinds, _ = self.index.shapes(cut, shape)
        dx, dy = _gaps(new[query], boxes)
        distance = np.hypot(dx, dy)
        close = distance < rules.spacing
        verdicts.mark(rows[query[close]], "cut_spacing", owners[close],
                      np.round(distance[close]).astype(np.int64))

        # adjacent cuts: the new cut, the old one and each neighbour of the new one
        if not rules.adjacent_count:
            return
        counted = (kinds == shapes.VIA) | (kinds == shapes.SPECIAL)
        near = counted & (distance < rules.adjacent_within)
        crowd = np.bincount(query[near], minlength=len(rows))
        verdicts.mark(rows[crowd >= rules.adjacent_count], "adjacent_cuts")
        around_old, _ = self._neighbours(cut, old, rules)
        verdicts.mark(rows[around_old + 1 >= rules.adjacent_count], "adjacent_cuts")
        others = near & ~np.all(boxes == old[query], axis=1)
        if others.any():
            their = boxes[others]
            count, closest = self._neighbours(cut, their, rules)
            crowded = (count + 1 >= rules.adjacent_count) & (
                (distance[others] < rules.adjacent_spacing) | (closest < rules.adjacent_spacing))
            verdicts.mark(rows[query[others][crowded]], "adjacent_cuts")

    def _neighbours(self, cut, boxes, rules):
        """Count and nearest distance of the cuts within reach of each box, itself apart."""
        query, shape = self.index.join(cut, boxes, rules.adjacent_within)
        found, _, kinds, _ = self.index.shapes(cut, shape)
        dx, dy = _gaps(boxes[query], found)
        distance = np.hypot(dx, dy)
        keep = ((distance < rules.adjacent_within)
                & ((kinds == shapes.VIA) | (kinds == shapes.SPECIAL))
                & ~np.all(found == boxes[query], axis=1))
        count = np.bincount(query[keep], minlength=len(boxes))
        closest = np.full(len(boxes), np.inf)
        np.minimum.at(closest, query[keep], distance[keep])
        return count, closest


def _covered_together(pieces, query, boxes, open_pieces):
    """Pieces that several of the net's shapes cover between them."""
    import klayout.db as kdb

    covered = np.zeros(len(pieces), bool)
    for piece in np.nonzero(open_pieces)[0].tolist():
        near = boxes[query == piece]
        if len(near) < 2:
            continue
        region = kdb.Region(kdb.Box(*pieces[piece].tolist()))
        cover = kdb.Region()
        for box in near.tolist():
            cover.insert(kdb.Box(*box))
        covered[piece] = (region - cover).is_empty()
    return covered


def _difference(old, new):
    """Rectangles of old outside new, with the row each came from."""
    clipped = np.column_stack([np.maximum(old[:, 0], new[:, 0]), np.maximum(old[:, 1], new[:, 1]),
                               np.minimum(old[:, 2], new[:, 2]), np.minimum(old[:, 3], new[:, 3])])
    apart = (clipped[:, 0] >= clipped[:, 2]) | (clipped[:, 1] >= clipped[:, 3])
    clipped = np.where(apart[:, None], old, clipped)
    pieces = [old[apart]]
    rows = [np.nonzero(apart)[0]]
    o, c = old, clipped
    sides = (
        (o[:, 0] < c[:, 0], np.column_stack([o[:, 0], o[:, 1], c[:, 0], o[:, 3]])),
        (c[:, 2] < o[:, 2], np.column_stack([c[:, 2], o[:, 1], o[:, 2], o[:, 3]])),
        (o[:, 1] < c[:, 1], np.column_stack([c[:, 0], o[:, 1], c[:, 2], c[:, 1]])),
        (c[:, 3] < o[:, 3], np.column_stack([c[:, 0], c[:, 3], c[:, 2], o[:, 3]])),
    )
    for present, piece in sides:
        present = present & ~apart
        pieces.append(piece[present])
        rows.append(np.nonzero(present)[0])
    return np.concatenate(pieces).reshape(-1, 4), np.concatenate(rows)


def conflicts(kit, cands, priority):
    """Rows that clash with a row of higher priority (lower number) in the same set."""
    loser = np.zeros(len(cands), bool)
    groups = []
    for code in np.unique(np.concatenate([cands.bottom, cands.top])).tolist():
        below = np.nonzero(cands.bottom == code)[0]
        above = np.nonzero(cands.top == code)[0]
        rows = np.concatenate([below, above])
        groups.append(("metal", code, rows,
                       np.concatenate([cands.new_bottom[below], cands.new_top[above]]),
                       np.zeros(len(rows), bool)))
    # a new cut near another winner's old cut changes that cut's adjacent count,
    # which the screen could not see, so old cuts take part here too
    for code in np.unique(cands.cut).tolist():
        rows = np.nonzero(cands.cut == code)[0]
        groups.append(("cut", code, np.concatenate([rows, rows]),
                       np.concatenate([cands.new_cut[rows], cands.old_cut[rows]]),
                       np.repeat([False, True], len(rows))))
    for kind, code, rows, boxes, old in groups:
        layer = kit.layer_names[code]
        if kind == "metal":
            halo = kit.spacing[layer].largest
        else:
            rules = kit.rules(layer)
            halo = max(rules.spacing, rules.adjacent_within)
        scratch = shapes.LayerShapes(layer, kit.index.tile)
        scratch.add(boxes, 0, shapes.VIA)
        first, second = scratch.join(boxes, halo)
        keep = (first < second) & (rows[first] != rows[second]) & ~(old[first] & old[second])
        first, second = first[keep], second[keep]
        a, b = boxes[first], boxes[second]
        dx, dy = _gaps(a, b)
        distance = np.hypot(dx, dy)
        if kind == "metal":
            need = kit.spacing[layer].lookup(np.maximum(_width(a), _width(b)),
                                             _run_length(a, b, dx, dy))
            same = cands.owner[rows[first]] == cands.owner[rows[second]]
            bad = np.where(same, (distance > 0) & (distance < need), distance < need)
        else:
            bad = distance < halo
        ra, rb = rows[first[bad]], rows[second[bad]]
        loser[np.where(priority[ra] > priority[rb], ra, rb)] = True
    return loser


# one pass over the vias

def order_variants(kit, occurrences):
    """Each occurrence's variants, least new metal first, counting the net's own metal."""
    orders = [None] * len(occurrences)
    index = kit.index
    for number in np.unique(occurrences.master).tolist():
        master = kit.master_list[number]
        rows = np.nonzero(occurrences.master == number)[0]
        variants = kit.variants_of(master) if master.single else np.zeros(0, np.int64)
        if len(variants) < 2:
            for row in rows.tolist():
                orders[row] = variants
            continue
        new = kit.variant_boxes[variants]
        cost = np.zeros((len(rows), len(variants)))
        point = occurrences.point[rows]
        spot = np.concatenate([point, point], axis=1)
        for side, layer, old in ((0, master.bottom, master.bottom_box),
                                 (1, master.top, master.top_box)):
            boxes_new = new[:, side]
            old_box = np.array([old], np.int64)
            base = _area(_clip(boxes_new, old_box))
            best = np.tile(base, (len(rows), 1))
            query, shape = index.join(layer, spot, 0)
            boxes, owners, _, _ = index.shapes(layer, shape)
            mine = owners == occurrences.owner[rows][query]
            query, boxes = query[mine], boxes[mine] - spot[query[mine]]
            for chunk in range(0, len(query), 20000):
                q = query[chunk:chunk + 20000]
                own = boxes[chunk:chunk + 20000]
                on_new = _clip4(boxes_new[None, :, :], own[:, None, :])
                both = _clip4(on_new, old_box[None, :, :])
                covered = base[None, :] + _area4(on_new) - _area4(both)
                np.maximum.at(best, q, covered)
            cost += _area(boxes_new)[None, :] - best
        keys = np.lexsort((np.broadcast_to(kit.variant_direction[variants], cost.shape),
                           np.broadcast_to(~kit.variant_kit[variants], cost.shape), cost), axis=1)
        for local, row in enumerate(rows.tolist()):
            orders[row] = variants[keys[local]]
    return orders


def _clip(a, b):
    return np.column_stack([np.maximum(a[:, 0], b[:, 0]), np.maximum(a[:, 1], b[:, 1]),
                            np.minimum(a[:, 2], b[:, 2]), np.minimum(a[:, 3], b[:, 3])])


def _clip4(a, b):
    return np.stack(np.broadcast_arrays(np.maximum(a[..., 0], b[..., 0]),
                                        np.maximum(a[..., 1], b[..., 1]),
                                        np.minimum(a[..., 2], b[..., 2]),
                                        np.minimum(a[..., 3], b[..., 3])), axis=-1)


def _area(box):
    return (np.maximum(0, box[:, 2] - box[:, 0]).astype(float)
            * np.maximum(0, box[:, 3] - box[:, 1]))


def _area4(box):
    return (np.maximum(0, box[..., 2] - box[..., 0]).astype(float)
            * np.maximum(0, box[..., 3] - box[..., 1]))


def describe(kit, variant, why, other, value):
    owners = kit.index.owners
    name = variant.name
    if why in ("spacing", "short", "pin", "macro", "cut_spacing"):
        what = owners.describe(other) if other >= 0 else "a shape"
        if why == "short" or value == 0:
            return f"{name} would touch {what}"
        return f"{name} would come {value / kit.dbu:.3f} um from {what}"
    return {
        "notch": f"{name} would leave a notch against the net's own metal",
        "die": f"{name} would reach past the die edge",
        "cover": f"{name} would uncover metal of the old via that no other shape of the net covers",
        "adjacent_cuts": f"{name} would break the adjacent-cut rule",
    }.get(why, f"{name}: {why}")


@dataclass
class Search:
    variant: np.ndarray
    tried: np.ndarray
    blocker: np.ndarray
    detail: np.ndarray
    rounds: int


def search(kit, occurrences, priority, apply_round):
    """Find a legal variant for every occurrence, round by round.

    Each round screens the current variant of every open occurrence against the
    index and keeps the winners that clash with no winner of higher priority.
    apply_round(rows, variants) must bring the index up to date and may refuse
    some (it returns the rows it kept). A blocked occurrence moves on to its
    next variant; a deferred one tries the same variant again.
    """
    count = len(occurrences)
    screen = Screen(kit)
    orders = order_variants(kit, occurrences)
    found = Search(np.full(count, -1, np.int64), np.zeros(count, np.int64),
                   np.full(count, "", object), np.full(count, "", object), 0)
    position = np.zeros(count, np.int64)
    lengths = np.array([len(order) for order in orders], np.int64)
    none = lengths == 0
    found.blocker[none] = "enclosure"
    found.detail[none] = ("no two-cut via of this cut size and layer passes the enclosure "
                          "screen")
    open_rows = np.nonzero(~none)[0]
    while len(open_rows):
        found.rounds += 1
        variants = np.array([orders[row][position[row]] for row in open_rows.tolist()], np.int64)
        cands = candidates(kit, occurrences, open_rows, variants)
        verdicts = screen.check(cands)
        blocked = verdicts.blocked
        found.tried[open_rows] += 1
        first = blocked & (found.blocker[open_rows] == "")
        for local in np.nonzero(first)[0].tolist():
            row = open_rows[local]
            found.blocker[row] = verdicts.reason[local]
            found.detail[row] = describe(kit, kit.variant_list[variants[local]],
                                         verdicts.reason[local], verdicts.other[local],
                                         verdicts.value[local])
        passed = np.nonzero(~blocked)[0]
        deferred = np.zeros(len(open_rows), bool)
        if len(passed):
            sub = candidates(kit, occurrences, open_rows[passed], variants[passed])
            lost = conflicts(kit, sub, priority[open_rows[passed]])
            deferred[passed[lost]] = True
            found.tried[open_rows[passed[lost]]] -= 1
            winners = passed[~lost]
            if len(winners):
                kept = apply_round(open_rows[winners], variants[winners])
                found.variant[kept] = variants[winners][np.isin(open_rows[winners], kept)]
        position[open_rows[blocked]] += 1
        again = deferred | (blocked & (position[open_rows] < lengths[open_rows]))
        open_rows = open_rows[again]
    return found


def add_to_index(kit, occurrences, rows, variants):
    """Put the winners' new shapes into the index, leaving the database alone."""
    point = occurrences.point[rows]
    shift = np.concatenate([point, point], axis=1)
    new = kit.variant_boxes[variants]
    masters = [kit.master_list[m] for m in occurrences.master[rows].tolist()]
    owners = occurrences.owner[rows]
    for side, layer_of in ((0, "bottom"), (1, "top"), (2, "cut")):
        layers = np.array([kit.code(getattr(m, layer_of)) for m in masters], np.int64)
        for code in np.unique(layers).tolist():
            pick = layers == code
            kit.index.add(kit.layer_names[code], new[pick, side] + shift[pick], owners[pick],
                          shapes.VIA)
    return rows


# wire edits

def rewrite_vias(net, swaps):
    """Replace vias on a net's wire: swaps maps (x, y, old name) to the new via.

    The wire is decoded and encoded again, and the result must decode to the
    same ops except the swapped vias.
    """
    ops = shapes.decode_wire(net)
    expected = []
    done = set()
    for op in ops:
        if op.code in ("VIA", "TECH_VIA"):
            key = (op.point[0], op.point[1], op.args[0].getName())
            if key in swaps and key not in done:
                via = swaps[key]
                op.code = "VIA" if type(via).__name__ == "dbVia" else "TECH_VIA"
                op.args = (via,)
                done.add(key)
        expected.append(shapes.op_signature(op))
    if set(swaps) - done:
        raise Rejected("via moved")
    shapes.encode_wire(net, ops)
    if [shapes.op_signature(op) for op in shapes.decode_wire(net)] != expected:
        raise CheckFailed(f"net {net.getName()}: wire does not decode as written after a via swap")


def resolve_via(block, after):
    if after.get("params"):
        via = block.findVia(after["via"])
        if via is not None:
            if not via.hasParams() or params_name(read_params(via)) != after["via"]:
                raise Rejected(f"via {after['via']} exists with other parameters")
            return via
        return create_generated(block, after["via"], after["params"])
    via = block.getTech().findVia(after["via"])
    if via is None:
        raise Rejected(f"unsupported via {after['via']}")
    return via


def read_params(via):
    values = via.getViaParams()
    return {"cut": values.getCutLayer().getName(), "bottom": values.getBottomLayer().getName(),
            "top": values.getTopLayer().getName(),
            "cut_size": [values.getXCutSize(), values.getYCutSize()],
            "cut_spacing": [values.getXCutSpacing(), values.getYCutSpacing()],
            "rows": values.getNumCutRows(), "columns": values.getNumCutCols(),
            "origin": [values.getXOrigin(), values.getYOrigin()],
            "bottom_enclosure": [values.getXBottomEnclosure(), values.getYBottomEnclosure()],
            "bottom_offset": [values.getXBottomOffset(), values.getYBottomOffset()],
            "top_enclosure": [values.getXTopEnclosure(), values.getYTopEnclosure()],
            "top_offset": [values.getXTopOffset(), values.getYTopOffset()]}


def find_via(block, name):
    return block.getTech().findVia(name) or block.findVia(name)


def variant_from_via(kit, master, via):
    other = kit.master(via)
    new_cuts = [cut for cut in other.cuts if cut not in master.cuts]
    if len(other.cuts) != 2 or len(new_cuts) != 1 or other.cut != master.cut:
        raise Rejected(f"unsupported via {via.getName()}")
    variant = Variant(via.getName(), via if not other.generated else None,
                      read_params(via) if other.generated else None, -1,
                      other.bottom_box, other.top_box, new_cuts[0])
    return kit.register(variant)


@editor("via_swap")
class ViaSwap(Editor):
    def apply(self, context, record):
        block = context.block
        net = block.findNet(record.expect["net"])
        if net is None:
            raise Rejected("net missing")
        x, y = record.expect["point"]
        old_name = record.expect["via"]
        old = find_via(block, old_name)
        if old is None or not any(op.code in ("VIA", "TECH_VIA") and op.point == (x, y)
                                  and op.args[0].getName() == old_name
                                  for op in shapes.decode_wire(net)):
            raise Rejected("via moved")
        kit = kit_for(context)
        master = kit.master(old)
        new = resolve_via(block, record.after)
        number = variant_from_via(kit, master, new)
        occurrences = Occurrences(kit, [(net.getName(), x, y, master)])
        cands = candidates(kit, occurrences, np.array([0]), np.array([number]))
        verdicts = Screen(kit).check(cands)
        if verdicts.blocked[0]:
            raise Rejected(f"illegal: {rule_name(kit, master.cut, verdicts.reason[0])}")
        rewrite_vias(net, {(x, y, old_name): new})
        kit.index.refresh_net(net)

    def undo(self, context, record):
        block = context.block
        net = block.findNet(record.expect["net"])
        x, y = record.expect["point"]
        old = find_via(block, record.expect["via"])
        rewrite_vias(net, {(x, y, record.after["via"]): old})
        kit_for(context).index.refresh_net(net)


def rule_name(kit, cut, why):
    rules = kit.rules(cut)
    table = {"cut_spacing": rules.names["spacing"],
             "adjacent_cuts": rules.names["adjacent_spacing"],
             "spacing": "metal spacing", "short": "metal short", "pin": "metal spacing to a pin",
             "macro": "metal spacing to a macro", "notch": "metal notch",
             "cover": "coverage of the old via", "die": "die edge"}
    return table.get(why, why)


def kit_for(context):
    kit = getattr(context, "via_kit", None)
    if kit is None:
        kit = Kit(context)
        context.via_kit = kit
    return kit


# census

def _share(part, whole):
    return round(100.0 * part / whole, 2) if whole else 0.0


def pins_at(kit, occurrences, rows):
    """'master/pin' of the cell pin under each via, '' where there is none."""
    index = kit.index
    found = np.full(len(rows), "", object)
    bottoms = np.array([kit.code(kit.master_list[m].bottom)
                        for m in occurrences.master[rows].tolist()], np.int64)
    for code in np.unique(bottoms).tolist():
        local = np.nonzero(bottoms == code)[0]
        point = occurrences.point[rows[local]]
        query, shape = index.join(kit.layer_names[code], np.concatenate([point, point], axis=1), 0)
        _, owners, kinds, items = index.shapes(kit.layer_names[code], shape)
        good = (kinds == shapes.PIN) & (owners == occurrences.owner[rows[local]][query]) & (items >= 0)
        for q, item in zip(query[good].tolist(), items[good].tolist()):
            _, master, pin = index.items[item]
            if master:
                found[local[q]] = f"{master}/{pin}"
    return found


def tally(kit, occurrences, doubled):
    """Counts by cut layer, by master and by cell pin; doubled marks single vias that can be doubled."""
    by_layer, by_master, at_pins = {}, {}, {}
    single = np.array([kit.master_list[m].single for m in occurrences.master.tolist()], bool)
    for number in np.unique(occurrences.master).tolist():
        master = kit.master_list[number]
        rows = occurrences.master == number
        total = int(rows.sum())
        done = int((rows & doubled).sum())
        layer = by_layer.setdefault(master.cut, {"vias": 0, "single": 0, "multi": 0,
                                                 "doublable": 0})
        layer["vias"] += total
        layer["single" if master.single else "multi"] += total
        layer["doublable"] += done
        by_master[master.name] = {"layer": master.cut, "vias": total,
                                  "single": total if master.single else 0, "doublable": done}
    rows = np.nonzero(single)[0]
    pins = pins_at(kit, occurrences, rows)
    for pin, done in zip(pins.tolist(), doubled[rows].tolist()):
        if pin:
            entry = at_pins.setdefault(pin, {"single": 0, "doublable": 0})
            entry["single"] += 1
            entry["doublable"] += int(done)
    return by_layer, by_master, at_pins


def priorities(context, occurrences):
    """Lower goes first: vias on the nets with the least setup slack."""
    slack = {}
    if context.timing is not None:
        slack = {net: values[0] for net, values in context.timing.criticality().items()}
    worst = np.array([slack.get(net, np.inf) for net in occurrences.net])
    names = np.array(occurrences.net, object)
    order = np.lexsort((occurrences.point[:, 1], occurrences.point[:, 0], names, worst))
    priority = np.empty(len(occurrences), np.int64)
    priority[order] = np.arange(len(occurrences))
    return priority


def gather(context, kit):
    everything = Occurrences(kit, signal_vias(kit))
    single = np.array([kit.master_list[m].single for m in everything.master.tolist()], bool)
    touchable = single & np.array([net not in context.dont_touch for net in everything.net], bool)
    return everything, single, touchable


def census(context):
    started = time.monotonic()
    kit = kit_for(context)
    everything, single, touchable = gather(context, kit)
    rows = np.nonzero(touchable)[0]
    open_vias = Occurrences(kit, everything.subset(rows))
    priority = priorities(context, open_vias)
    kit.index.checkpoint()
    try:
        found = search(kit, open_vias, priority,
                       lambda chosen, variants: add_to_index(kit, open_vias, chosen, variants))
    finally:
        kit.index.rollback()
    doubled = np.zeros(len(everything), bool)
    doubled[rows] = found.variant >= 0
    by_layer, by_master, at_pins = tally(kit, everything, doubled)
    multi = int((~single).sum())
    blockers = {}
    for blocker in found.blocker[found.variant < 0].tolist():
        blockers[blocker] = blockers.get(blocker, 0) + 1
    return {
        "vias": len(everything),
        "single": int(single.sum()),
        "multi": multi,
        "multi_pct": _share(multi, len(everything)),
        "dont_touch_single": int((single & ~touchable).sum()),
        "doublable": int(doubled.sum()),
        "reachable_pct": _share(multi + int(doubled.sum()), len(everything)),
        "by_layer": by_layer,
        "by_master": by_master,
        "single_at_pins": at_pins,
        "blocked_by": blockers,
        "kit_vias_screened_out": kit.screened_out,
        "rounds": found.rounds,
        "seconds": round(time.monotonic() - started, 1),
    }


# the stage

def neighbour_nets(kit, occurrences, rows, variants):
    """For each winner, the other nets with a shape within one pitch of its new metal."""
    index = kit.index
    found = [set() for _ in rows]
    point = occurrences.point[rows]
    shift = np.concatenate([point, point], axis=1)
    new = kit.variant_boxes[variants]
    masters = [kit.master_list[m] for m in occurrences.master[rows].tolist()]
    for side in (0, 1):
        layers = np.array([kit.code(m.bottom if side == 0 else m.top) for m in masters], np.int64)
        for code in np.unique(layers).tolist():
            layer = kit.layer_names[code]
            local = np.nonzero(layers == code)[0]
            query, shape = index.join(layer, new[local, side] + shift[local],
                                      kit.spacing[layer].pitch)
            _, owners, kinds, _ = index.shapes(layer, shape)
            keep = np.isin(kinds, (shapes.WIRE, shapes.VIA, shapes.PIN)) & (
                owners != occurrences.owner[rows[local]][query])
            for q, owner in zip(query[keep].tolist(), owners[keep].tolist()):
                if index.owners.kinds[owner] == "net":
                    found[local[q]].add(index.owners.names[owner])
    return [sorted(names) for names in found]


def make_records(context, kit, occurrences, rows, variants, depends):
    records = []
    around = neighbour_nets(kit, occurrences, rows, variants)
    for local, row in enumerate(rows.tolist()):
        net, x, y, master = occurrences.items[row]
        variant = kit.variant_list[variants[local]]
        after = {"via": variant.name, "cuts": 2}
        if variant.params:
            after["params"] = variant.params
        records.append(ChangeRecord(
            id=context.changes.new_id(STAGE), stage=STAGE, kind="via_swap",
            objects={"net": net, "layer": master.cut, "point": [x, y]},
            expect={"net": net, "via": master.name, "point": [x, y]},
            after=after, nets=[net], affected_nets=[net] + around[local],
            depends_on=list(depends.get(net, []))))
    return records


def _by_net(records):
    groups = {}
    for record in records:
        groups.setdefault(record.expect["net"], []).append(record)
    return groups


def apply_records(context, kit, records):
    """Apply via_swap records net by net and bring the index up to date."""
    for name, group in _by_net(records).items():
        net = context.block.findNet(name)
        swaps = {}
        for record in group:
            x, y = record.expect["point"]
            swaps[(x, y, record.expect["via"])] = resolve_via(context.block, record.after)
        rewrite_vias(net, swaps)
        kit.index.refresh_net(net)


def undo_records(context, kit, records):
    for name, group in _by_net(records).items():
        net = context.block.findNet(name)
        swaps = {}
        for record in group:
            x, y = record.expect["point"]
            swaps[(x, y, record.after["via"])] = find_via(context.block, record.expect["via"])
        rewrite_vias(net, swaps)
        kit.index.refresh_net(net)


def earlier_records(context):
    """Applied records of earlier stages by net: a swap stands on the wire they left."""
    found = {}
    for record in context.changes.applied():
        if record.stage != STAGE:
            for net in record.nets:
                found.setdefault(net, []).append(record.id)
    return found


def antenna_failures(context, nets):
    """Nets among nets that OpenROAD's antenna checker finds in violation."""
    design = getattr(context, "design", None)
    if design is None:
        raise CheckFailed("the antenna check needs the block in OpenROAD's own database")
    failing = set()
    for name in sorted(nets):
        answer = str(design.evalTclString(f"check_antennas -net {{{name}}}")).strip()
        if not answer.isdigit():
            raise CheckFailed(f"check_antennas -net {name} answered {answer!r}")
        if int(answer):
            failing.add(name)
    return failing


def leave_single(context, item, blocker, detail):
    net, x, y, master = item
    context.leave(Leftover("single_via", {"net": net, "layer": master.cut, "point": [x, y],
                                          "via": master.name}, blocker, detail, STAGE))


def run(context):
    clock = {}
    started = time.monotonic()
    kit = kit_for(context)
    everything, single, touchable = gather(context, kit)
    start_layers, _, _ = tally(kit, everything, np.zeros(len(everything), bool))
    for row in np.nonzero(single & ~touchable)[0].tolist():
        leave_single(context, everything.items[row], "dont_touch",
                     "The net is dont-touch, so its vias stay as they are.")
    rows = np.nonzero(touchable)[0]
    open_vias = Occurrences(kit, everything.subset(rows))
    priority = priorities(context, open_vias)
    depends = earlier_records(context)
    record_of = {}
    timing_seconds = [0.0]
    refused = []
    clock["prepare"] = time.monotonic() - started

    def apply_round(chosen, variants):
        kept = []
        for first in range(0, len(chosen), BATCH):
            part = chosen[first:first + BATCH]
            records = make_records(context, kit, open_vias, part, variants[first:first + BATCH],
                                   depends)
            for record in records:
                context.changes.add(record)
            apply_records(context, kit, records)
            begun = time.monotonic()
            verdicts = context.timing.try_changes(records)
            timing_seconds[0] += time.monotonic() - begun
            row_of = {record.id: row for record, row in zip(records, part.tolist())}
            if sorted(verdict.record.id for verdict in verdicts) != sorted(row_of):
                raise CheckFailed("the timer did not answer exactly once for each swap")
            refused_now = []
            for verdict in verdicts:
                record = verdict.record
                row = row_of[record.id]
                record.timing = verdict.deltas
                record_of[row] = record
                if verdict.ok:
                    kept.append(row)
                else:
                    record.status = "rejected"
                    record.reason = f"timing: {verdict.reason}"
                    refused_now.append(record)
            if refused_now:
                undo_records(context, kit, refused_now)
                refused.extend(refused_now)
        return np.array(kept, np.int64)

    begun = time.monotonic()
    found = search(kit, open_vias, priority, apply_round)
    clock["screen_and_apply"] = time.monotonic() - begun - timing_seconds[0]
    clock["timing"] = timing_seconds[0]

    # second cuts add cut area, so the antenna rule is checked again
    begun = time.monotonic()
    standing = [r for r in record_of.values() if r.status == "applied"]
    failing = antenna_failures(context, {r.expect["net"] for r in standing})
    antenna_undone = []
    if failing:
        suspects = [r for r in standing if r.expect["net"] in failing]
        undo_records(context, kit, suspects)
        still = antenna_failures(context, failing)
        redo = [r for r in suspects if r.expect["net"] in still]
        if redo:
            apply_records(context, kit, redo)
        antenna_undone = [r for r in suspects if r.expect["net"] not in still]
        for record in antenna_undone:
            record.status = "undone"
            record.reason = "antenna: the second cut breaks the net's antenna rule"
        if antenna_undone:
            context.timing.forget(antenna_undone)
    clock["antenna"] = time.monotonic() - begun

    # stage end: full extraction and timing, then the suspects are undone
    begun = time.monotonic()
    stage_undone = []
    passes = 0
    while True:
        passes += 1
        result = context.timing.stage_end(STAGE)
        suspects = [r for r in result.suspects if r.status == "applied" and r.stage == STAGE]
        if not suspects:
            break
        if passes > 3:
            raise CheckFailed(f"vias: {len(suspects)} suspects remain after three stage-end passes")
        undone = []
        for record in suspects:
            if record.status != "applied":
                continue
            cascade = context.changes.dependents(record.id)
            undo_record(context, record)
            record.reason = "timing: on a path that fails at the end of the stage"
            undone.extend([record, *cascade])
        context.timing.forget(undone)
        stage_undone.extend(undone)
    clock["stage_end"] = time.monotonic() - begun

    # leftovers and figures
    leftovers = {}
    for local, row in enumerate(rows.tolist()):
        record = record_of.get(local)
        if record is not None and record.status == "applied":
            continue
        if record is not None:
            blocker = "timing" if record.reason.startswith("timing") else "rule"
            detail = f"{record.kind} {record.id} was {record.status}: {record.reason}"
        else:
            blocker = BLOCKER_OF.get(found.blocker[local], "no_space")
            detail = found.detail[local] or "No variant fits."
            if found.tried[local] > 1:
                detail = f"{detail}; {found.tried[local]} variants were tried"
        leftovers[blocker] = leftovers.get(blocker, 0) + 1
        leave_single(context, everything.items[row], blocker, detail)
    after = Occurrences(kit, signal_vias(kit))
    end_layers, end_masters, _ = tally(kit, after, np.zeros(len(after), bool))
    multi = int(sum(not kit.master_list[m].single for m in after.master.tolist()))
    kept = [r for r in record_of.values() if r.status == "applied"]
    return {
        "start": {"by_layer": start_layers, "vias": len(everything),
                  "multi": int((~single).sum()),
                  "multi_pct": _share(int((~single).sum()), len(everything))},
        "end": {"by_layer": end_layers, "by_master": end_masters, "vias": len(after),
                "multi": multi, "multi_pct": _share(multi, len(after))},
        "target_pct": context.settings.double_cut_target_pct,
        "swaps": {"applied": len(kept), "timing_rejected": len(refused),
                  "antenna_undone": len(antenna_undone), "stage_end_undone": len(stage_undone),
                  "generated": sum(1 for r in kept if "params" in r.after)},
        "leftovers": leftovers,
        "rounds": found.rounds,
        "seconds": {key: round(value, 1) for key, value in clock.items()},
        "total_seconds": round(time.monotonic() - started, 1),
    }
