import re
import time
from bisect import bisect_right
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from .. import shapes, wires
from ..errors import CheckFailed, InputError, Rejected
from ..records import ChangeRecord, Leftover
from .antenna import coupling_reach
from .base import Editor, editor, undo_record

STAGE = "vias"
SIGNAL_TYPES = ("SIGNAL", "CLOCK")
DIRECTIONS = ((1, 0), (-1, 0), (0, 1), (0, -1))
BIG_LENGTH = 10 ** 7
BATCH = 20000
# candidates that one screen call takes, which bounds its memory: with every placement
# and metal option of the L2's blocked vias at once the coordinator reached 9.7 GB
SCREEN_CHUNK = 200000
# query boxes a neighbour search joins at once, which bounds its memory
NEIGHBOUR_CHUNK = 20000
# offsets of the first cut of a redrawn pair from the router's cut, in cut pitches
REDRAW_SHIFTS = (0.25, 0.5, 0.75)
# pairs set beside the router's cut, tried where no pair on its lines fits: steps along the
# pair and offsets across it, in database units
OFFSET_ALONG_STEP = 50
OFFSET_ACROSS = (-70, -45, -20, 20, 45, 70)
FAMILIES = ("line", "offset")
# screen reasons whose neighbour a reroute can move
MOVING_REASONS = ("spacing", "short", "cut_spacing")
# a redraw is taken only where no swap fits
REDRAW_COST = 1e12
NO_BOX = (0, 0, 0, 0)
# more nets than this are checked for antennas in one run on the whole block
NETS_CHECKED_ONE_BY_ONE = 500
NET_LINE = re.compile(r"^Net:\s+(\S+)\s*$", re.M)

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
ADJACENT_KEYS = {"adjacent_spacing": "adjacent_space", "adjacent_within": "adjacent_within"}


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
    generate_rule: str = ""
    names: dict = field(default_factory=dict)

    @property
    def pitch(self):
        return self.width + self.spacing


def read_cut_rules(rules, tech, cut):
    """A cut layer's rules from the kit rule file, table via.<cut>.

    A layer for which the deck states no endcap rule takes its minimum enclosure
    as the endcap. A layer without the LEF's adjacent-cut entries has no such rule.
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
    values["adjacent_count"] = 0
    values["adjacent_within"] = values["adjacent_spacing"] = 0
    names["adjacent_spacing"] = ""
    if rules.has(f"via.{cut}.adjacent_cuts"):
        values["adjacent_count"] = int(rules.value(f"via.{cut}.adjacent_cuts"))
        for key, name in ADJACENT_KEYS.items():
            entry = rules.entry(f"via.{cut}.{name}")
            values[key] = int(round(entry["value"] * dbu))
            names[key] = f"{cut} {entry['rule']}"
    bottom = layer.getLowerLayer().getName()
    top = layer.getUpperLayer().getName()
    return CutRules(name=cut, bottom=bottom, top=top, names=names,
                    generate_rule=generate_rule_of(tech, bottom, cut, top), **values)


def generate_rule_of(tech, bottom, cut, top):
    """Name of the technology's VIARULE GENERATE for the three layers, or ''."""
    for rule in tech.getViaGenerateRules():
        layers = {rule.getViaLayerRule(k).getLayer().getName()
                  for k in range(rule.getViaLayerRuleCount())}
        if layers == {bottom, cut, top}:
            return rule.getName()
    return ""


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
        self.narrow = int(self.table[:-1].max()) if len(self.table) > 1 else self.largest
        self.widths = self.width_steps.tolist()
        self.lengths = self.length_steps.tolist()
        self.rows = self.table.tolist()

    def lookup(self, width, length):
        row = np.searchsorted(self.width_steps, width, side="right")
        column = np.searchsorted(self.length_steps, np.maximum(length, 0), side="right")
        return self.table[row, column]

    def lookup_one(self, width, length):
        row = self.rows[bisect_right(self.widths, width)]
        return row[bisect_right(self.lengths, max(length, 0))]


def _steps(function, low, high):
    if function(low) == function(high):
        return []
    if high - low == 1:
        return [high]
    middle = (low + high) // 2
    return _steps(function, low, middle) + _steps(function, middle, high)


# via masters, placements and variants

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


def _shift(box, dx, dy):
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


def _union(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))


@dataclass
class Variant:
    name: str
    params: dict
    direction: int
    shift: int
    bottom_box: tuple
    top_box: tuple
    cuts: tuple
    moved: bool
    kit: str = ""


@dataclass
class Placement:
    """Two cuts of a single-cut master's replacement, with the metal that may enclose them."""
    master: object
    direction: int
    shift: int
    cuts: tuple
    bottom: list
    top: list
    kit: dict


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


def grown(box, direction, along, across):
    if direction[0]:
        return (box[0] - along, box[1] - across, box[2] + along, box[3] + across)
    return (box[0] - across, box[1] - along, box[2] + across, box[3] + along)


def far_end(cut, direction, far, across):
    """A cut grown by far at its end in direction and by across on both sides."""
    dx, dy = direction
    if dx:
        return (cut[0] - (far if dx < 0 else 0), cut[1] - across,
                cut[2] + (far if dx > 0 else 0), cut[3] + across)
    return (cut[0] - across, cut[1] - (far if dy < 0 else 0),
            cut[2] + across, cut[3] + (far if dy > 0 else 0))


def representable(box, array, grid):
    """box as a via rule can draw it around array: an odd sum of the two sides grows by a grid step."""
    left, right = array[0] - box[0], box[2] - array[2]
    low, high = array[1] - box[1], box[3] - array[3]
    right += grid * (((left + right) // grid) % 2)
    high += grid * (((low + high) // grid) % 2)
    return (array[0] - left, array[1] - low, array[2] + right, array[3] + high)


def make_placements(master, rules, kit_vias, grid, shifts):
    """Every pair of cuts for a single-cut master, with the metal shapes that enclose both.

    Shift 0 keeps the router's cut and adds one a cut pitch away (a swap); other
    shifts move both cuts along the same line (a redraw). Each layer offers the
    pair's own box with the endcap along the pair or across it, and the same
    grown from the old via's box, so that it covers what the old one covered.
    """
    cut = master.cuts[0]
    found = []
    if (cut[2] - cut[0], cut[3] - cut[1]) != (rules.width, rules.width):
        return found
    pitch = rules.pitch
    for number, direction in enumerate(DIRECTIONS):
        dx, dy = direction
        for shift in shifts:
            first = _shift(cut, dx * shift, dy * shift)
            second = _shift(cut, dx * (shift + pitch), dy * (shift + pitch))
            array = _union(first, second)
            sides = []
            for old, minimum, endcap in ((master.bottom_box, rules.below_enclosure, rules.below_endcap),
                                         (master.top_box, rules.above_enclosure, rules.above_endcap)):
                boxes = [grown(array, direction, endcap, minimum), grown(array, direction, minimum, endcap)]
                if shift == 0:
                    boxes += [_union(old, far_end(second, direction, endcap, minimum)),
                              _union(old, far_end(second, direction, minimum, endcap))]
                else:
                    boxes += [_union(old, box) for box in boxes]
                options = []
                for box in boxes:
                    box = representable(box, array, grid)
                    if box not in options and all(not enclosure_fault(c, box, minimum, endcap)
                                                  for c in (first, second)):
                        options.append(box)
                sides.append(options)
            kits = {}
            if shift == 0:
                for kit in kit_vias:
                    if sorted(kit.cuts) != sorted([first, second]):
                        continue
                    if (representable(kit.bottom_box, array, grid) != kit.bottom_box
                            or representable(kit.top_box, array, grid) != kit.top_box):
                        continue
                    for side, box in ((0, kit.bottom_box), (1, kit.top_box)):
                        if box not in sides[side]:
                            sides[side].append(box)
                    kits[(kit.bottom_box, kit.top_box)] = kit.name
            found.append(Placement(master, number, shift, (first, second), sides[0], sides[1], kits))
    return found


def offset_placements(master, rules, grid, along_step, across):
    """Pairs beside the router's cut: moved across the pair's line, and along it in steps.

    Every pair overlaps the router's cut, so its metal overlaps the old via's and
    the net stays joined where the coverage check holds.
    """
    cut = master.cuts[0]
    found = []
    if (cut[2] - cut[0], cut[3] - cut[1]) != (rules.width, rules.width) or not across:
        return found
    pitch = rules.pitch
    span = pitch + rules.width
    steps = range(-span + along_step, rules.width, along_step)
    for number in (0, 2):
        direction = DIRECTIONS[number]
        dx, dy = direction
        for along in steps:
            for aside in across:
                ox, oy = (along, aside) if dx else (aside, along)
                first = _shift(cut, ox, oy)
                second = _shift(first, dx * pitch, dy * pitch)
                array = _union(first, second)
                if (min(array[2], cut[2]) <= max(array[0], cut[0])
                        or min(array[3], cut[3]) <= max(array[1], cut[1])):
                    continue
                sides = []
                for side, old, minimum, endcap in (
                        (0, master.bottom_box, rules.below_enclosure, rules.below_endcap),
                        (1, master.top_box, rules.above_enclosure, rules.above_endcap)):
                    boxes = [grown(array, direction, endcap, minimum),
                             grown(array, direction, minimum, endcap)]
                    # lower metal grown from the old via's box seldom fits beside a pin, and
                    # leaving it out halves the cost of this family
                    if side == 1:
                        boxes += [_union(old, box) for box in boxes]
                    options = []
                    for box in boxes:
                        box = representable(box, array, grid)
                        if box not in options:
                            options.append(box)
                    sides.append(options)
                found.append(Placement(master, number, 1, (first, second), sides[0], sides[1], {}))
    return found


def via_params(rules, cuts, bottom_box, top_box):
    """odb via parameters for the two-cut array of cuts with the given metal boxes."""
    first, second = cuts
    array = _union(first, second)
    across = first[1] == second[1]
    params = {"cut": rules.name, "bottom": rules.bottom, "top": rules.top,
              "rule": rules.generate_rule,
              "cut_size": [rules.width, rules.width], "cut_spacing": [rules.spacing, rules.spacing],
              "rows": 1 if across else 2, "columns": 2 if across else 1,
              "origin": [(array[0] + array[2]) // 2, (array[1] + array[3]) // 2]}
    for side, box in (("bottom", bottom_box), ("top", top_box)):
        left, right = array[0] - box[0], box[2] - array[2]
        low, high = array[1] - box[1], box[3] - array[3]
        if (left + right) % 2 or (low + high) % 2:
            raise CheckFailed(f"{rules.name}: metal {box} cannot be drawn around the cuts {cuts}")
        params[f"{side}_enclosure"] = [(left + right) // 2, (low + high) // 2]
        params[f"{side}_offset"] = [(right - left) // 2, (high - low) // 2]
    return params


def params_name(params):
    bottom = "_".join(str(v) for v in params["bottom_enclosure"] + params["bottom_offset"])
    top = "_".join(str(v) for v in params["top_enclosure"] + params["top_offset"])
    origin = "_".join(str(v) for v in params["origin"])
    return (f"tf_{params['cut']}_{params['rows']}x{params['columns']}_o{origin}"
            f"_b{bottom}_t{top}").replace("-", "m")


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
    # the rule keeps the via in DEF as VIARULE and parameters, not as bare rectangles
    if params.get("rule"):
        rule = tech.findViaGenerateRule(params["rule"])
        if rule is None:
            raise Rejected(f"unsupported via rule {params['rule']}")
        via.setViaGenerateRule(rule)
    via.setViaParams(values)
    return via


# the stage's view of the block

class Kit:
    """Rules, spacing tables, via masters, placements and variants, built once per block."""

    def __init__(self, context, shifts=None):
        self.context = context
        self.block = context.block
        self.tech = context.block.getTech()
        self.index = shapes.index_for(context)
        self.dbu = self.tech.getDbUnitsPerMicron()
        self.grid = self.tech.getManufacturingGrid() if self.tech.hasManufacturingGrid() else 1
        self.shift_fractions = REDRAW_SHIFTS if shifts is None else shifts
        self.offset_along = OFFSET_ALONG_STEP
        self.offset_across = OFFSET_ACROSS
        self.cut_rules = {}
        self.spacing = {}
        self.masters = {}
        self.master_list = []
        self.kit_doubles = {}
        self.screened_out = {}
        self.layer_names = []
        self.layer_codes = {}
        self.placements = {}
        self.placement_list = []
        self.variants = {}
        self.variant_list = []
        self.variant_boxes = np.zeros((0, 4, 4), np.int64)
        self.recorded = {}
        self.table = None
        self.wide = {}
        self.min_width = {}
        self.ndr = {}
        self.coupling_reach = None
        self.wire_cache = {}
        self.macro_cells = None
        self.checked_vias = {}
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

    def wire_ops(self, net):
        """The net's wire decoded and its stored entries; the ops are kept from the last
        decode while the entries are unchanged."""
        data = shapes.wire_data(net)
        kept = self.wire_cache.get(net.getName())
        if kept is not None and kept[1] == data:
            return kept
        kept = self.wire_cache[net.getName()] = (shapes.decode_wire(net), data)
        return kept

    def remember_wire(self, net, ops, data):
        self.wire_cache[net.getName()] = (ops, data if data is not None else shapes.wire_data(net))

    def code(self, layer):
        found = self.layer_codes.get(layer)
        if found is None:
            found = self.layer_codes[layer] = len(self.layer_names)
            self.layer_names.append(layer)
        return found

    def rules(self, cut):
        found = self.cut_rules.get(cut)
        if found is None:
            found = self.cut_rules[cut] = read_cut_rules(self.context.rules, self.tech, cut)
        return found

    def master(self, via):
        key = (type(via).__name__, via.getName())
        found = self.masters.get(key)
        if found is None:
            found = self.masters[key] = read_master(self.index, via)
            found.number = len(self.master_list)
            self.master_list.append(found)
        return found

    def master_table(self):
        """Layer codes and boxes of every master, as arrays by master number."""
        if self.table is None or len(self.table["cut"]) != len(self.master_list):
            masters = self.master_list
            self.table = {
                "cut": np.array([self.code(m.cut) for m in masters], np.int64),
                "bottom": np.array([self.code(m.bottom) for m in masters], np.int64),
                "top": np.array([self.code(m.top) for m in masters], np.int64),
                "bottom_box": np.array([m.bottom_box or NO_BOX for m in masters],
                                       np.int64).reshape(-1, 4),
                "top_box": np.array([m.top_box or NO_BOX for m in masters], np.int64).reshape(-1, 4),
                "cut_box": np.array([m.cuts[0] if m.cuts else NO_BOX for m in masters],
                                    np.int64).reshape(-1, 4)}
        return self.table

    def shifts(self, rules):
        steps = [int(round(fraction * rules.pitch / self.grid)) * self.grid
                 for fraction in self.shift_fractions]
        return [0] + [-step for step in steps if 0 < step < rules.pitch]

    def placements_of(self, master, family="line"):
        """Global numbers of a single-cut master's placements of one family."""
        key = (master.generated, master.name, family)
        found = self.placements.get(key)
        if found is None:
            rules = self.rules(master.cut)
            if family == "line":
                made = make_placements(master, rules, self.kit_doubles.get(master.cut, []),
                                       self.grid, self.shifts(rules))
            else:
                made = offset_placements(master, rules, self.grid, self.offset_along,
                                         self.offset_across)
            first = len(self.placement_list)
            self.placement_list.extend(made)
            found = self.placements[key] = np.arange(first, first + len(made))
        return found

    def variant(self, placement, bottom, top):
        """Global number of the variant made of a placement and one metal box on each layer."""
        key = (placement, bottom, top)
        found = self.variants.get(key)
        if found is None:
            chosen = self.placement_list[placement]
            master = chosen.master
            rules = self.rules(master.cut)
            bottom_box, top_box = chosen.bottom[bottom], chosen.top[top]
            params = via_params(rules, chosen.cuts, bottom_box, top_box)
            made = Variant(params_name(params), params, chosen.direction, chosen.shift,
                           bottom_box, top_box, chosen.cuts, chosen.shift != 0,
                           chosen.kit.get((bottom_box, top_box), ""))
            found = self.variants[key] = self.register(made)
        return found

    def register(self, variant):
        self.variant_list.append(variant)
        boxes = np.array([[variant.bottom_box, variant.top_box, *variant.cuts]], np.int64)
        self.variant_boxes = np.concatenate([self.variant_boxes, boxes])
        return len(self.variant_list) - 1

    def near_shapes(self, layer, boxes):
        """Pairs (query, shape) of the layer's shapes within the spacing that could apply.

        Only shapes at least as wide as the table's widest step need its largest
        spacing, so they are kept apart and joined with that halo, and all others
        with the largest spacing of narrower shapes.
        """
        table = self.spacing[layer]
        found = self.index.layers.get(layer)
        if found is None:
            return np.zeros(0, np.int64), np.zeros(0, np.int64)
        if not len(table.width_steps):
            return self.index.join(layer, boxes, table.largest)
        narrow = table.narrow
        query, shape = self.index.join(layer, boxes, narrow)
        wide = self._wide(layer, found, table)
        if len(wide["ids"]) and narrow < table.largest:
            far_query, far = wide["shapes"].join(boxes, table.largest)
            far = wide["ids"][far]
            live = found.alive[far]
            query = np.concatenate([query, far_query[live]])
            shape = np.concatenate([shape, far[live]])
            key = np.unique(query * np.int64(found.size) + shape)
            query, shape = key // found.size, key % found.size
        return query, shape

    def _wide(self, layer, found, table):
        """The layer's shapes at least as wide as the spacing table's widest step, kept up to date."""
        wide = self.wide.get(layer)
        if wide is None or wide["size"] != found.size:
            first = wide["size"] if wide is not None else 0
            limit = int(table.width_steps[-1])
            tail = found.box[first:found.size]
            ids = first + np.nonzero(np.minimum(tail[:, 2] - tail[:, 0], tail[:, 3] - tail[:, 1])
                                     >= limit)[0]
            if wide is None or len(ids):
                every = np.concatenate([wide["ids"], ids]) if wide is not None else ids
                scratch = shapes.LayerShapes(layer, self.index.tile)
                scratch.add(found.box[every], 0, shapes.WIRE)
                wide = {"ids": every, "shapes": scratch}
            wide["size"] = found.size
            self.wide[layer] = wide
        return wide

    def near_one(self, layer, box):
        """Ids of the shapes that near_shapes pairs with one box, in increasing order."""
        table = self.spacing[layer]
        found = self.index.layers.get(layer)
        if found is None:
            return shapes.NO_IDS
        if not len(table.width_steps):
            return found.near(box, table.largest)
        ids = found.near(box, table.narrow)
        wide = self._wide(layer, found, table)
        if len(wide["ids"]) and table.narrow < table.largest:
            far = wide["ids"][wide["shapes"].near(box, table.largest)]
            far = far[found.alive[far]]
            if len(far):
                ids = np.union1d(ids, far)
        return ids

    def macro_outlines(self, cells, macros):
        """Live outlines of the macros among the cell shapes; the owners are looked up
        again whenever shapes were added."""
        key = (cells.size, len(macros))
        if self.macro_cells is None or self.macro_cells[0] != key:
            ids = np.nonzero(np.isin(cells.owner[:cells.size],
                                     np.array(sorted(macros), np.int64)))[0]
            self.macro_cells = (key, ids, cells.box[ids].tolist())
        _, ids, boxes = self.macro_cells
        return [box for box, live in zip(boxes, cells.alive[ids].tolist()) if live]

    def min_width_of(self, layer):
        width = self.min_width.get(layer)
        if width is None:
            width = self.min_width[layer] = int(round(
                self.context.rules.value(f"layer.{layer}.min_width") * self.dbu))
        return width

    def thin_joint(self, layer, mine, boxes):
        """Pairs that touch or overlap in a strip narrower than the layer's minimum width.

        The router's check reports two shapes of one net joined so (NS Metal), so a
        new via's metal must meet another via's metal of its net broadly or not at all.
        """
        width = self.min_width_of(layer)
        across = np.minimum(mine[:, 2], boxes[:, 2]) - np.maximum(mine[:, 0], boxes[:, 0])
        along = np.minimum(mine[:, 3], boxes[:, 3]) - np.maximum(mine[:, 1], boxes[:, 1])
        touching = (across >= 0) & (along >= 0)
        inside = (np.all(mine[:, :2] <= boxes[:, :2], axis=1) & np.all(mine[:, 2:] >= boxes[:, 2:], axis=1)) | (
            np.all(boxes[:, :2] <= mine[:, :2], axis=1) & np.all(boxes[:, 2:] >= mine[:, 2:], axis=1))
        return touching & ~inside & (np.minimum(across, along) < width)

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

PARTS = ("bottom", "top", "cut")


@dataclass
class Candidates:
    """One variant for each of a set of via occurrences, as arrays in block coordinates."""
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
    cut_a: np.ndarray
    cut_b: np.ndarray

    def __len__(self):
        return len(self.owner)


def candidates(kit, occurrences, rows, variants):
    new = kit.variant_boxes[variants]
    return make_candidates(kit, occurrences, rows, new[:, 0], new[:, 1], new[:, 2], new[:, 3])


def make_candidates(kit, occurrences, rows, bottom, top, cut_a, cut_b):
    """Candidates from boxes relative to each occurrence's point."""
    table = kit.master_table()
    number = occurrences.master[rows]
    point = occurrences.point[rows]
    shift = np.concatenate([point, point], axis=1)
    return Candidates(
        owner=occurrences.owner[rows], point=point, cut=table["cut"][number],
        bottom=table["bottom"][number], top=table["top"][number],
        old_bottom=table["bottom_box"][number] + shift, old_top=table["top_box"][number] + shift,
        old_cut=table["cut_box"][number] + shift,
        new_bottom=bottom + shift, new_top=top + shift, cut_a=cut_a + shift, cut_b=cut_b + shift)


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
    """Legality of candidate variants against the shape index, vectorized.

    The old via's own cut and metal are left out of every check, because the
    variant replaces them.
    """

    def __init__(self, kit):
        self.kit = kit
        self.index = kit.index

    def check(self, cands, parts=PARTS):
        verdicts = Verdicts(len(cands))

        # die edge
        x0, y0, x1, y1 = self.index.die
        boxes = {"bottom": [cands.new_bottom], "top": [cands.new_top],
                 "cut": [cands.cut_a, cands.cut_b]}
        for part in parts:
            for box in boxes[part]:
                outside = (box[:, 0] < x0) | (box[:, 1] < y0) | (box[:, 2] > x1) | (box[:, 3] > y1)
                verdicts.mark(np.nonzero(outside)[0], "die")

        # macro outlines: a macro's own layout can hold shapes that its LEF leaves out, so
        # nothing is added inside one beyond the old via's own shapes
        if self.index.owners.macros:
            olds = {"bottom": [cands.old_bottom], "top": [cands.old_top],
                    "cut": [cands.old_cut, cands.old_cut]}
            added = [(box, old) for part in parts for box, old in zip(boxes[part], olds[part])]
            box = np.concatenate([box for box, _ in added])
            old = np.concatenate([old for _, old in added])
            row = np.tile(np.arange(len(cands)), len(added))
            beyond = np.nonzero(~((box[:, 0] >= old[:, 0]) & (box[:, 1] >= old[:, 1])
                                  & (box[:, 2] <= old[:, 2]) & (box[:, 3] <= old[:, 3])))[0]
            query, shape = self.index.join(shapes.CELL_LAYER, box[beyond], 0)
            found, owners, _, _ = self.index.shapes(shapes.CELL_LAYER, shape)
            mine = box[beyond][query]
            inside = ((np.minimum(mine[:, 2], found[:, 2]) > np.maximum(mine[:, 0], found[:, 0]))
                      & (np.minimum(mine[:, 3], found[:, 3]) > np.maximum(mine[:, 1], found[:, 1]))
                      & np.isin(owners, np.array(sorted(self.index.owners.macros), np.int64)))
            verdicts.mark(row[beyond[query[inside]]], "macro", owners[inside])

        # metal, by layer
        sides = [side for side in ("bottom", "top") if side in parts]
        codes = np.unique(np.concatenate([getattr(cands, side) for side in sides] or [[]]))
        for code in codes.astype(np.int64).tolist():
            rows = [np.nonzero(getattr(cands, side) == code)[0] for side in sides]
            new = np.concatenate([getattr(cands, f"new_{side}")[r] for side, r in zip(sides, rows)])
            old = np.concatenate([getattr(cands, f"old_{side}")[r] for side, r in zip(sides, rows)])
            self._metal(self.kit.layer_names[code], np.concatenate(rows), new, old, cands, verdicts)

        # cuts, by layer
        if "cut" in parts:
            for code in np.unique(cands.cut).tolist():
                rows = np.nonzero(cands.cut == code)[0]
                self._cut(self.kit.layer_names[code], rows, cands, verdicts)
        return verdicts

    def _metal(self, layer, rows, new, old, cands, verdicts):
        table = self.kit.spacing[layer]
        owner = cands.owner[rows]
        query, shape = self.kit.near_shapes(layer, new)
        if len(query):
            boxes, owners, kinds, _ = self.index.shapes(layer, shape)
            itself = ((owners == owner[query]) & (kinds == shapes.VIA)
                      & np.all(boxes == old[query], axis=1))
            query, boxes, owners, kinds = query[~itself], boxes[~itself], owners[~itself], kinds[~itself]
            mine = new[query]
            dx, dy = _gaps(mine, boxes)
            distance = np.hypot(dx, dy)
            length = _run_length(mine, boxes, dx, dy)
            need = table.lookup(np.maximum(_width(mine), _width(boxes)), length)
            same = owners == owner[query]
            ndr = np.maximum(self.kit.ndr_spacing(layer, owner[query]),
                             self.kit.ndr_spacing(layer, owners.astype(np.int64)))
            need = np.maximum(need, np.where(same, 0, ndr))
            need = self._merged_run(table, query, mine, boxes, same, distance, dx, dy, need)
            bad = np.where(same, (distance > 0) & (distance < need), distance < need)
            bad &= ~self._bridged(query, mine, boxes, same, bad)
            bad |= self._thin(query, mine, boxes, same, kinds, layer)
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
            covered |= _covered_together(pieces, query[mine], boxes[mine], ~covered,
                                         old[piece_rows])
            verdicts.mark(rows[piece_rows[~covered]], "cover")

    def _thin(self, query, mine, boxes, same, kinds, layer):
        """Joints with another via's metal of the net narrower than the minimum width,
        where no third shape of the net holds the joint."""
        thin = same & (kinds == shapes.VIA) & self.kit.thin_joint(layer, mine, boxes)
        joints = np.nonzero(thin)[0]
        if not len(joints):
            return thin
        a, b = mine[joints], boxes[joints]
        joint = np.column_stack([np.maximum(a[:, 0], b[:, 0]), np.maximum(a[:, 1], b[:, 1]),
                                 np.minimum(a[:, 2], b[:, 2]), np.minimum(a[:, 3], b[:, 3])])
        others = np.nonzero(same)[0]
        order = np.argsort(query[others], kind="stable")
        others = others[order]
        keys = query[others]
        first = np.searchsorted(keys, query[joints], side="left")
        counts = np.searchsorted(keys, query[joints], side="right") - first
        pair = np.repeat(np.arange(len(joints)), counts)
        offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
        filler = others[np.repeat(first, counts) + offset]
        box = boxes[filler]
        inside = ((box[:, 0] <= joint[pair, 0]) & (box[:, 1] <= joint[pair, 1])
                  & (box[:, 2] >= joint[pair, 2]) & (box[:, 3] >= joint[pair, 3])
                  & (filler != joints[pair]))
        thin[joints[pair[inside]]] = False
        return thin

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
        which = np.concatenate([rows, rows])
        new = np.concatenate([cands.cut_a[rows], cands.cut_b[rows]])
        query, shape = self.index.join(cut, new, max(rules.spacing, rules.adjacent_within))
        boxes, owners, kinds, _ = self.index.shapes(cut, shape)
        itself = ((owners == cands.owner[which[query]])
                  & np.all(boxes == cands.old_cut[which[query]], axis=1))
        query, shape = query[~itself], shape[~itself]
        boxes, owners, kinds = boxes[~itself], owners[~itself], kinds[~itself]
        dx, dy = _gaps(new[query], boxes)
        distance = np.hypot(dx, dy)
        close = distance < rules.spacing
        verdicts.mark(which[query[close]], "cut_spacing", owners[close],
                      np.round(distance[close]).astype(np.int64))
        if not rules.adjacent_count:
            return

        # each new cut counts its partner and the cuts within reach
        counted = (kinds == shapes.VIA) | (kinds == shapes.SPECIAL)
        near = counted & (distance < rules.adjacent_within)
        crowd = np.bincount(query[near], minlength=len(new)) + 1
        verdicts.mark(which[crowd >= rules.adjacent_count], "adjacent_cuts")

        # and every cut within reach gains the new cuts and loses the old one
        if not near.any():
            return
        size = max(1, self.index.layers[cut].size)
        key = np.unique(which[query[near]] * size + shape[near])
        row, other = key // size, key % size
        their = self.index.layers[cut].box[other]
        count, closest = self._neighbours(cut, their, rules, cands.old_cut[row])
        for added in (cands.cut_a[row], cands.cut_b[row]):
            gx, gy = _gaps(their, added)
            reach = np.hypot(gx, gy)
            inside = reach < rules.adjacent_within
            count = count + inside
            closest = np.where(inside, np.minimum(closest, reach), closest)
        crowded = (count >= rules.adjacent_count) & (closest < rules.adjacent_spacing)
        verdicts.mark(row[crowded], "adjacent_cuts")

    def _neighbours(self, cut, boxes, rules, skip):
        """Count and nearest distance of the cuts within reach of each box, itself and skip apart."""
        query, shape = self.index.join(cut, boxes, rules.adjacent_within)
        found, _, kinds, _ = self.index.shapes(cut, shape)
        dx, dy = _gaps(boxes[query], found)
        distance = np.hypot(dx, dy)
        keep = ((distance < rules.adjacent_within)
                & ((kinds == shapes.VIA) | (kinds == shapes.SPECIAL))
                & ~np.all(found == boxes[query], axis=1)
                & ~np.all(found == skip[query], axis=1))
        count = np.bincount(query[keep], minlength=len(boxes))
        closest = np.full(len(boxes), np.inf)
        np.minimum.at(closest, query[keep], distance[keep])
        return count, closest

    # one candidate at a time

    def legal_alone(self, one):
        """True where one candidate passes every check of check over the same shapes,
        False where it fails one or where check must decide.

        Distances are compared as squared integers, which gives the rounded distance's
        answer except where a diagonal distance equals its limit exactly, and such a
        tie is left to check.
        """
        one.gone = {}
        try:
            return (self._die_alone(one) and self._macro_alone(one)
                    and self._metal_alone(one, "bottom", one.new_bottom, one.old_bottom)
                    and self._metal_alone(one, "top", one.new_top, one.old_top)
                    and self._cut_alone(one))
        except Undecided:
            return False

    def _die_alone(self, one):
        x0, y0, x1, y1 = self.index.die
        return all(box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1
                   for box in (one.new_bottom, one.new_top, one.cut_a, one.cut_b))

    def _macro_alone(self, one):
        macros = self.index.owners.macros
        cells = self.index.layers.get(shapes.CELL_LAYER)
        if not macros or cells is None:
            return True
        outlines = None
        for box, old in ((one.new_bottom, one.old_bottom), (one.new_top, one.old_top),
                         (one.cut_a, one.old_cut), (one.cut_b, one.old_cut)):
            if _inside_one(box, old):
                continue
            if outlines is None:
                outlines = self.kit.macro_outlines(cells, macros)
            for found in outlines:
                if (min(box[2], found[2]) > max(box[0], found[0])
                        and min(box[3], found[3]) > max(box[1], found[1])):
                    return False
        return True

    def _metal_alone(self, one, side, new, old):
        kit = self.kit
        layer, owner = getattr(one, side), one.owner
        table = kit.spacing[layer]
        found = self.index.layers.get(layer)
        min_width = kit.min_width_of(layer)
        old = list(old)
        rows = []
        every = []
        # every shape that touches this box is among those found
        seen = _grown_one(new, table.narrow if table.widths else table.largest)
        if found is not None:
            ids = kit.near_one(layer, new)
            ndr = kit.ndr.get(layer) or {}
            own_ndr = ndr.get(owner, 0)
            new_width = _width_one(new)
            itself = []
            for ident, box, other, kind in zip(ids.tolist(), found.box[ids].tolist(),
                                               found.owner[ids].tolist(), found.kind[ids].tolist()):
                every.append((box, other, kind))
                if other == owner and kind == shapes.VIA and box == old:
                    itself.append(ident)
                    continue
                dx, dy = _gap_one(new, box)
                width = max(new_width, _width_one(box))
                if dx > 0:
                    run = -1 if dy > 0 else min(new[3], box[3]) - max(new[1], box[1])
                else:
                    run = min(new[2], box[2]) - max(new[0], box[0])
                need = table.lookup_one(width, run)
                same = other == owner
                if not same:
                    need = max(need, own_ndr, ndr.get(other, 0))
                rows.append([box, same, kind, dx, dy, width, need])
            if _touch_one(old, seen):
                one.gone[side] = itself[:1]

        # a run measured on the new metal merged with the net's metal it touches
        touching = [row[0] for row in rows if row[1] and not row[3] and not row[4]]
        if touching:
            for row in rows:
                box, same, _, dx, dy, width, need = row
                if same:
                    continue
                widest = table.lookup_one(width, BIG_LENGTH)
                if not (need < widest and _below(dx, dy, widest)):
                    continue
                across = dy > 0
                low, high = (new[0], new[2]) if across else (new[1], new[3])
                merged_width = width
                for part in touching:
                    gx, gy = _gap_one(part, box)
                    reach = table.lookup_one(max(_width_one(part), _width_one(box)), BIG_LENGTH)
                    if _below(gx, gy, reach):
                        low = min(low, part[0] if across else part[1])
                        high = max(high, part[2] if across else part[3])
                        merged_width = max(merged_width, _width_one(part))
                edge_low, edge_high = (box[0], box[2]) if across else (box[1], box[3])
                run = -1 if dx > 0 and dy > 0 else min(high, edge_high) - max(low, edge_low)
                row[6] = max(need, table.lookup_one(merged_width, run))

        # spacing, with same-net gaps that one shape of the net fills let through
        own = [row[0] for row in rows if row[1]]
        for row in rows:
            box, same, _, dx, dy, _, need = row
            if not same:
                if _below(dx, dy, need):
                    return False
            elif (dx or dy) and _below(dx, dy, need):
                gap = (min(new[2], box[2]), min(new[3], box[3]), max(new[0], box[0]),
                       max(new[1], box[1]))
                gap = (min(gap[0], gap[2]), min(gap[1], gap[3]), max(gap[0], gap[2]),
                       max(gap[1], gap[3]))
                if not any(_inside_one(gap, filler) for filler in own):
                    return False

        # thin joints with another via's metal of the net, unless a third shape holds them
        for row in rows:
            box, same, kind = row[0], row[1], row[2]
            if not same or kind != shapes.VIA:
                continue
            across = min(new[2], box[2]) - max(new[0], box[0])
            along = min(new[3], box[3]) - max(new[1], box[1])
            if (across < 0 or along < 0 or _inside_one(new, box) or _inside_one(box, new)
                    or min(across, along) >= min_width):
                continue
            joint = (max(new[0], box[0]), max(new[1], box[1]), min(new[2], box[2]),
                     min(new[3], box[3]))
            if not any(other is not row and other[1] and _inside_one(joint, other[0])
                       for other in rows):
                return False

        # old metal outside the new metal must lie in one shape of the net; coverage by
        # several shapes together is left to check
        for piece in _difference_one(old, new):
            if found is None:
                return False
            if _inside_one(piece, seen):
                near = every
            else:
                ids = found.near(piece)
                near = zip(found.box[ids].tolist(), found.owner[ids].tolist(),
                           found.kind[ids].tolist())
            if not any(other == owner and not (kind == shapes.VIA and box == old)
                       and _inside_one(piece, box) for box, other, kind in near):
                return False
        return True

    def _cut_alone(self, one):
        rules = self.kit.rules(one.cut)
        found = self.index.layers.get(one.cut)
        if found is None:
            return True
        reach = max(rules.spacing, rules.adjacent_within)
        old = list(one.old_cut)
        counted = {}
        for new in (one.cut_a, one.cut_b):
            ids = found.near(new, reach)
            crowd = 1
            itself = []
            for ident, box, other, kind in zip(ids.tolist(), found.box[ids].tolist(),
                                               found.owner[ids].tolist(), found.kind[ids].tolist()):
                if other == one.owner and box == old:
                    if kind == shapes.VIA:
                        itself.append(ident)
                    continue
                dx, dy = _gap_one(new, box)
                if _below(dx, dy, rules.spacing):
                    return False
                if (rules.adjacent_count and kind in (shapes.VIA, shapes.SPECIAL)
                        and _below(dx, dy, rules.adjacent_within)):
                    crowd += 1
                    counted[ident] = box
            if rules.adjacent_count and crowd >= rules.adjacent_count:
                return False
            if new is one.cut_a and _touch_one(old, _grown_one(new, reach)):
                one.gone["cut"] = itself[:1]
        if not rules.adjacent_count:
            return True

        # every cut within reach gains the new cuts and loses the old one
        for box in counted.values():
            gaps = self._neighbours_one(found, box, rules, old)
            for added in (one.cut_a, one.cut_b):
                gx, gy = _gap_one(box, added)
                if _below(gx, gy, rules.adjacent_within):
                    gaps.append((gx, gy))
            if len(gaps) >= rules.adjacent_count and any(
                    _below(gx, gy, rules.adjacent_spacing) for gx, gy in gaps):
                return False
        return True

    @staticmethod
    def _neighbours_one(found, box, rules, skip):
        ids = found.near(box, rules.adjacent_within)
        gaps = []
        for other, kind in zip(found.box[ids].tolist(), found.kind[ids].tolist()):
            if kind not in (shapes.VIA, shapes.SPECIAL) or other == box or other == skip:
                continue
            dx, dy = _gap_one(box, other)
            if _below(dx, dy, rules.adjacent_within):
                gaps.append((dx, dy))
        return gaps


class Undecided(Exception):
    """A comparison that only the array screen's own rounding can settle."""


def _below(dx, dy, limit):
    """hypot(dx, dy) < limit for integers."""
    squared, bound = dx * dx + dy * dy, limit * limit
    if squared == bound and dx and dy:
        raise Undecided
    return squared < bound


def _gap_one(a, b):
    return max(0, b[0] - a[2], a[0] - b[2]), max(0, b[1] - a[3], a[1] - b[3])


def _width_one(box):
    return min(box[2] - box[0], box[3] - box[1])


def _grown_one(box, halo):
    return (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)


def _touch_one(a, b):
    return a[0] <= b[2] and a[2] >= b[0] and a[1] <= b[3] and a[3] >= b[1]


def _inside_one(inner, outer):
    return (outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2]
            and outer[3] >= inner[3])


def _difference_one(old, new):
    """Rectangles of old outside new, as _difference cuts them."""
    x0, y0 = max(old[0], new[0]), max(old[1], new[1])
    x1, y1 = min(old[2], new[2]), min(old[3], new[3])
    if x0 >= x1 or y0 >= y1:
        return [tuple(old)]
    pieces = []
    if old[0] < x0:
        pieces.append((old[0], old[1], x0, old[3]))
    if x1 < old[2]:
        pieces.append((x1, old[1], old[2], old[3]))
    if old[1] < y0:
        pieces.append((x0, old[1], x1, y0))
    if y1 < old[3]:
        pieces.append((x0, y1, x1, old[3]))
    return pieces


def _covered_together(pieces, query, boxes, open_pieces, sources):
    """Pieces that several of the net's shapes cover between them.

    A piece that one shape covers except for parts that each lie in one other
    shape is found with arrays. Pieces that need three or more shapes at once are
    judged with KLayout, those cut from the same old via together.
    """
    covered = np.zeros(len(pieces), bool)
    several = np.bincount(query, minlength=len(pieces)) >= 2
    wanted = open_pieces & several
    pick = np.nonzero(wanted[query])[0]
    if not len(pick):
        return covered
    query, boxes = query[pick], boxes[pick]
    order = np.argsort(query, kind="stable")
    query, boxes = query[order], boxes[order]
    start = np.searchsorted(query, np.arange(len(pieces) + 1))

    # what is left of each piece beside one shape must lie in one other shape
    left, pair = _difference(pieces[query], boxes)
    owner = query[pair]
    counts = start[owner + 1] - start[owner]
    expanded = np.repeat(np.arange(len(left)), counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    other = boxes[np.repeat(start[owner], counts) + offset]
    part = left[expanded]
    inside = ((other[:, 0] <= part[:, 0]) & (other[:, 1] <= part[:, 1])
              & (other[:, 2] >= part[:, 2]) & (other[:, 3] >= part[:, 3]))
    held = np.zeros(len(left), bool)
    held[expanded[inside]] = True
    bare = np.zeros(len(query), bool)
    bare[pair[~held]] = True
    covered[np.unique(query[~bare])] = True

    rest = np.nonzero(wanted & ~covered & (np.bincount(query, minlength=len(pieces)) >= 3))[0]
    if len(rest):
        covered[rest] = _covered_by_regions(pieces, query, boxes, start, rest, sources)
    return covered


def _covered_by_regions(pieces, query, boxes, start, wanted, sources):
    """Coverage of pieces by the union of their shapes, all pieces in one pass.

    Shapes of one net never overlap another net's via, so the shapes of all
    pieces can be merged. Old via boxes are left out of that union, because a
    piece must not be covered by the box it was cut from; a piece that only
    another old via of its net covers is left uncovered.
    """
    import klayout.db as kdb

    own = {tuple(box) for box in sources[wanted].tolist()}
    cover = kdb.Region()
    for piece in wanted.tolist():
        for box in boxes[start[piece]:start[piece + 1]].tolist():
            if tuple(box) not in own:
                cover.insert(kdb.Box(*box))
    unique, inverse = np.unique(pieces[wanted], axis=0, return_inverse=True)
    region = kdb.Region()
    region.merged_semantics = False
    for box in unique.tolist():
        region.insert(kdb.Box(*box))
    bare = {(b.left, b.bottom, b.right, b.top) for b in
            (polygon.bbox() for polygon in region.overlapping(region - cover).each())}
    whole = np.array([tuple(box) not in bare for box in unique.tolist()], bool)
    return whole[inverse.reshape(-1)]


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
        kept = np.all(cands.cut_a[rows] == cands.old_cut[rows], axis=1)
        groups.append(("cut", code, np.concatenate([rows, rows, rows]),
                       np.concatenate([cands.cut_a[rows], cands.cut_b[rows], cands.old_cut[rows]]),
                       np.concatenate([kept, np.zeros(len(rows), bool), np.ones(len(rows), bool)])))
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
            ndr = np.maximum(kit.ndr_spacing(layer, cands.owner[rows[first]]),
                             kit.ndr_spacing(layer, cands.owner[rows[second]]))
            need = np.maximum(need, np.where(same, 0, ndr))
            bad = np.where(same, (distance > 0) & (distance < need), distance < need)
            bad |= same & kit.thin_joint(layer, a, b)
        else:
            bad = distance < halo
        ra, rb = rows[first[bad]], rows[second[bad]]
        loser[np.where(priority[ra] > priority[rb], ra, rb)] = True
    for code in np.unique(cands.cut).tolist():
        rows = np.nonzero((cands.cut == code) & ~loser)[0]
        _shared_neighbours(kit, kit.layer_names[code], rows, cands, priority, loser)
    return loser


def _shared_neighbours(kit, cut, rows, cands, priority, loser):
    """Winners whose new cuts, apart but together, crowd one cut beyond the adjacent-cut rule.

    Each winner was screened alone, so a cut that two winners' new cuts reach
    from opposite sides is counted here with all of them.
    """
    rules = kit.rules(cut)
    if not rules.adjacent_count or not len(rows):
        return
    moved = ~np.all(cands.cut_a[rows] == cands.old_cut[rows], axis=1)
    owner = np.concatenate([rows, rows[moved]])
    new = np.concatenate([cands.cut_b[rows], cands.cut_a[rows[moved]]])
    query, shape = kit.index.join(cut, new, rules.adjacent_within)
    layer = kit.index.layers[cut]
    boxes, kinds = layer.box[shape], layer.kind[shape]
    dx, dy = _gaps(new[query], boxes)
    distance = np.hypot(dx, dy)
    gone = np.all(boxes == cands.old_cut[owner[query]], axis=1) & ~np.all(
        cands.cut_a[owner[query]] == cands.old_cut[owner[query]], axis=1)
    keep = (distance < rules.adjacent_within) & ((kinds == shapes.VIA) | (kinds == shapes.SPECIAL)) & ~gone
    query, shape, distance = query[keep], shape[keep], distance[keep]
    if not len(query):
        return
    winner = owner[query]
    shared = []
    for target in np.unique(shape).tolist():
        pick = shape == target
        if len(np.unique(winner[pick])) >= 2:
            shared.append(target)
    if not shared:
        return
    shared = np.array(shared, np.int64)
    count, closest = Screen(kit)._neighbours(cut, layer.box[shared], rules, layer.box[shared])
    for number, target in enumerate(shared.tolist()):
        pick = shape == target
        touching = np.unique(winner[pick])
        removed = 0
        for row in touching.tolist():
            if not np.array_equal(cands.cut_a[row], cands.old_cut[row]):
                gx, gy = _gaps(layer.box[[target]], cands.old_cut[[row]])
                removed += int(np.hypot(gx, gy)[0] < rules.adjacent_within)
        total = count[number] - removed + int(pick.sum())
        nearest = min(closest[number], float(distance[pick].min()))
        if total >= rules.adjacent_count and nearest < rules.adjacent_spacing:
            best = touching[np.argmin(priority[touching])]
            loser[touching[touching != best]] = True


# the search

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


def option_costs(kit, occurrences, rows, layer, old, boxes):
    """New metal of each option box at each occurrence: its area less the part that the
    old via's box or one shape of the net at the via's point already covers."""
    index = kit.index
    old_box = np.array([old], np.int64)
    base = _area(_clip(boxes, old_box))
    best = np.tile(base, (len(rows), 1))
    point = occurrences.point[rows]
    spot = np.concatenate([point, point], axis=1)
    query, shape = index.join(layer, spot, 0)
    found, owners, _, _ = index.shapes(layer, shape)
    mine = owners == occurrences.owner[rows][query]
    query, found = query[mine], found[mine] - spot[query[mine]]
    for chunk in range(0, len(query), 20000):
        q = query[chunk:chunk + 20000]
        own = found[chunk:chunk + 20000]
        on_new = _clip4(boxes[None, :, :], own[:, None, :])
        both = _clip4(on_new, old_box[None, :, :])
        covered = base[None, :] + _area4(on_new) - _area4(both)
        np.maximum.at(best, q, covered)
    return _area(boxes)[None, :] - best


class Menu:
    """The placements and metal options of the occurrences of one master, with their costs."""

    def __init__(self, kit, occurrences, rows, master, family="line"):
        self.rows = rows
        self.placements = kit.placements_of(master, family)
        self.cuts = np.array([kit.placement_list[p].cuts for p in self.placements.tolist()],
                             np.int64).reshape(-1, 2, 4)
        self.penalty = np.array([REDRAW_COST if kit.placement_list[p].shift else 0.0
                                 for p in self.placements.tolist()])
        self.option_place, self.option_index, self.option_box, self.cost = [], [], [], []
        for side, layer, old in ((0, master.bottom, master.bottom_box), (1, master.top, master.top_box)):
            place, number, boxes = [], [], []
            for local, p in enumerate(self.placements.tolist()):
                options = kit.placement_list[p].bottom if side == 0 else kit.placement_list[p].top
                place += [local] * len(options)
                number += list(range(len(options)))
                boxes += options
            boxes = np.array(boxes, np.int64).reshape(-1, 4)
            self.option_place.append(np.array(place, np.int64))
            self.option_index.append(np.array(number, np.int64))
            self.option_box.append(boxes)
            self.cost.append(option_costs(kit, occurrences, rows, layer, old, boxes)
                             if len(rows) and len(boxes) else np.zeros((len(rows), len(boxes))))

    def combinations(self):
        return sum(int((self.option_place[0] == p).sum() * (self.option_place[1] == p).sum())
                   for p in range(len(self.placements)))

    def choose(self, local, cut_ok=None, bottom_ok=None, top_ok=None):
        """Cheapest placement and options for the given rows of this menu, among the legal
        ones where verdicts are given: (placement, bottom, top) local numbers, -1 for none."""
        count = len(local)
        places = len(self.placements)
        best = []
        for side, ok in ((0, bottom_ok), (1, top_ok)):
            cost = self.cost[side][local]
            if ok is not None:
                cost = np.where(ok, cost, np.inf)
            lowest = np.full((count, places), np.inf)
            which = np.full((count, places), -1, np.int64)
            place = self.option_place[side]
            for p in range(places):
                columns = np.nonzero(place == p)[0]
                if not len(columns):
                    continue
                pick = np.argmin(cost[:, columns], axis=1)
                lowest[:, p] = cost[np.arange(count), columns[pick]]
                which[:, p] = np.where(np.isfinite(lowest[:, p]), self.option_index[side][columns[pick]], -1)
            best.append((lowest, which))
        total = best[0][0] + best[1][0] + self.penalty[None, :]
        if cut_ok is not None:
            total = np.where(cut_ok, total, np.inf)
        pick = np.argmin(total, axis=1) if places else np.zeros(count, np.int64)
        rows = np.arange(count)
        possible = np.isfinite(total[rows, pick]) if places else np.zeros(count, bool)
        placement = np.where(possible, pick, -1)
        bottom = np.where(possible, best[0][1][rows, pick] if places else -1, -1)
        top = np.where(possible, best[1][1][rows, pick] if places else -1, -1)
        return placement, bottom, top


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
    parts: dict = field(default_factory=dict)


def screen_menu(kit, occurrences, menu, local, prune=True):
    """Every placement and metal option of the given rows of a menu, screened part by part.

    Returns {part: (blocked, reason)} with arrays of shape (rows, items). The parts
    are independent, since each is checked on its own layer only, so the lower
    metal goes first and a placement that it leaves without a legal option is
    not screened further (reason 'pruned').
    """
    screen = Screen(kit)
    rows = menu.rows[local]
    count = len(rows)
    places = len(menu.placements)
    master = kit.master_list[occurrences.master[rows[0]]] if count else None
    alive = np.ones((count, places), bool)
    results = {}
    for part in ("bottom", "top", "cut"):
        if part == "cut":
            item_place = np.arange(places)
        else:
            item_place = menu.option_place[0 if part == "bottom" else 1]
        items = len(item_place)
        blocked = np.ones((count, items), bool)
        reason = np.full((count, items), "pruned", object)
        every_pick, every_item = np.nonzero(alive[:, item_place] if prune
                                            else np.ones((count, items), bool))
        for first in range(0, len(every_pick), SCREEN_CHUNK):
            pick = every_pick[first:first + SCREEN_CHUNK]
            item = every_item[first:first + SCREEN_CHUNK]
            expanded = rows[pick]
            size = len(expanded)
            bottom = np.broadcast_to(np.array(master.bottom_box, np.int64), (size, 4))
            top = np.broadcast_to(np.array(master.top_box, np.int64), (size, 4))
            cut_a = cut_b = np.broadcast_to(np.array(master.cuts[0], np.int64), (size, 4))
            if part == "cut":
                cut_a, cut_b = menu.cuts[item, 0], menu.cuts[item, 1]
            elif part == "bottom":
                bottom = menu.option_box[0][item]
            else:
                top = menu.option_box[1][item]
            verdicts = screen.check(make_candidates(kit, occurrences, expanded, bottom, top,
                                                    cut_a, cut_b), (part,))
            blocked[pick, item] = verdicts.blocked
            reason[pick, item] = verdicts.reason
        results[part] = (blocked, reason)
        legal = ~blocked
        if part == "cut":
            alive &= legal
        else:
            for number in range(places):
                columns = item_place == number
                alive[:, number] &= legal[:, columns].any(axis=1) if columns.any() else False
    return results


def search(kit, occurrences, priority, apply_round, families=FAMILIES):
    """Find a legal variant for every occurrence, round by round.

    The first round screens each occurrence's cheapest variant. An occurrence
    that it blocks is then screened over every placement and metal option of
    the first family at once and takes the cheapest legal combination; where
    there is none, the next family follows in the next round. Winners that clash
    with a winner of higher priority are deferred to the next round.
    apply_round(rows, variants) must bring the index up to date and may refuse
    some (it returns the rows it kept).
    """
    count = len(occurrences)
    found = Search(np.full(count, -1, np.int64), np.zeros(count, np.int64),
                   np.full(count, "", object), np.full(count, "", object), 0)
    first_menus = {}
    for number in np.unique(occurrences.master).tolist():
        master = kit.master_list[number]
        if master.single:
            rows = np.nonzero(occurrences.master == number)[0]
            first_menus[number] = Menu(kit, occurrences, rows, master, families[0])
    local_of = np.zeros(count, np.int64)
    for menu in first_menus.values():
        local_of[menu.rows] = np.arange(len(menu.rows))
        found.tried[menu.rows] = menu.combinations()
    none = found.tried == 0
    found.blocker[none] = "enclosure"
    found.detail[none] = "no two-cut via of this cut size and layer passes the enclosure screen"

    # stage 0 tries the cheapest variant; stage k > 0 screens all of family k - 1
    stage = np.zeros(count, np.int64)
    open_rows = np.nonzero(~none)[0]
    screen = Screen(kit)
    while len(open_rows):
        found.rounds += 1
        variants = np.full(len(open_rows), -1, np.int64)
        for number in np.unique(occurrences.master[open_rows]).tolist():
            master = kit.master_list[number]
            for level in np.unique(stage[open_rows]).tolist():
                pick = np.nonzero((occurrences.master[open_rows] == number)
                                  & (stage[open_rows] == level))[0]
                if not len(pick):
                    continue
                rows = open_rows[pick]
                if level == 0:
                    menu = first_menus[number]
                    placement, bottom, top = menu.choose(local_of[rows])
                else:
                    family = families[level - 1]
                    menu = first_menus[number] if level == 1 else Menu(kit, occurrences, rows,
                                                                      master, family)
                    local = local_of[rows] if level == 1 else np.arange(len(rows))
                    if level > 1:
                        found.tried[rows] += menu.combinations()
                    parts = screen_menu(kit, occurrences, menu, local)
                    legal = [~parts[part][0] if part in parts else np.zeros((len(local), 0), bool)
                             for part in ("cut", "bottom", "top")]
                    placement, bottom, top = menu.choose(local, *legal)
                good = placement >= 0
                variants[pick[good]] = [kit.variant(int(menu.placements[p]), int(b), int(c))
                                        for p, b, c in zip(placement[good], bottom[good], top[good])]

        # first-stage variants are screened whole; the thorough ones are legal already
        level = stage[open_rows]
        advance = (level > 0) & (variants < 0)
        trial = np.nonzero((level == 0) & (variants >= 0))[0]
        if len(trial):
            verdicts = screen.check(candidates(kit, occurrences, open_rows[trial], variants[trial]))
            for local in np.nonzero(verdicts.blocked)[0].tolist():
                row = open_rows[trial[local]]
                found.blocker[row] = verdicts.reason[local]
                found.detail[row] = describe(kit, kit.variant_list[variants[trial[local]]],
                                             verdicts.reason[local], verdicts.other[local],
                                             verdicts.value[local])
            bad = trial[verdicts.blocked]
            variants[bad] = -1
            advance[bad] = True
        passed = np.nonzero(variants >= 0)[0]
        deferred = np.zeros(len(open_rows), bool)
        if len(passed):
            sub = candidates(kit, occurrences, open_rows[passed], variants[passed])
            lost = conflicts(kit, sub, priority[open_rows[passed]])
            deferred[passed[lost]] = True
            winners = passed[~lost]
            if len(winners):
                kept = apply_round(open_rows[winners], variants[winners])
                found.variant[kept] = variants[winners][np.isin(open_rows[winners], kept)]
        stage[open_rows[advance]] += 1
        again = deferred | (advance & (stage[open_rows] <= len(families)))
        open_rows = open_rows[again]
    return found


def index_swap(kit, occurrences, rows, variants):
    """Put the winners' new shapes into the index in place of the old via's, leaving the database alone."""
    point = occurrences.point[rows]
    shift = np.concatenate([point, point], axis=1)
    new = kit.variant_boxes[variants]
    masters = [kit.master_list[m] for m in occurrences.master[rows].tolist()]
    owners = occurrences.owner[rows]
    for side, layer_of, old_of in ((0, "bottom", "bottom_box"), (1, "top", "top_box"),
                                   (2, "cut", None)):
        layers = np.array([kit.code(getattr(m, layer_of)) for m in masters], np.int64)
        old = np.array([getattr(m, old_of) if old_of else m.cuts[0] for m in masters],
                       np.int64).reshape(-1, 4) + shift
        for code in np.unique(layers).tolist():
            pick = layers == code
            added = new[pick, side] + shift[pick]
            added_owners = owners[pick]
            if side == 2:
                added = np.concatenate([added, new[pick, 3] + shift[pick]])
                added_owners = np.concatenate([added_owners, owners[pick]])
            kit.index.replace(kit.layer_names[code], old[pick], owners[pick], added, added_owners,
                              shapes.VIA)
    return rows


# wire edits

# stored entries of swapped vias that a decode confirmed: by the old via's first opcode and
# the new via's kind, (old opcodes, old data after the via's id, new opcodes, new data after it)
SWAP_ENTRIES = {}
# ops that hold junction ids, which move when a swap changes the number of entries
JUNCTION_CODES = ("JUNCTION", "SHORT", "VWIRE")


def rewrite_vias(net, swaps, ops=None, data=None):
    """Replace vias on a net's wire: swaps maps (x, y, old name) to the new via.

    The wire is decoded (unless ops are given) and encoded again, and the result
    must decode to the same ops except the swapped vias. Returns the ops after the
    edit and, where data (the stored entries that ops decode from) is given, the
    entries after it. The ops given are not changed, because a kit keeps them for
    the net's next edit.

    Given data, the result is first compared with the stored entries that the swap
    should leave, which is much faster than a decode: every entry as before, except
    each swapped via's, which must be replaced as in an earlier swap of the same
    entries that a decode confirmed. Only a wire that fails this is decoded.
    """
    ops = shapes.decode_wire(net) if ops is None else ops
    written = []
    swapped = []
    done = set()
    points = {(x, y) for x, y, _ in swaps}
    junctions = False
    for op in ops:
        if op.code in JUNCTION_CODES:
            junctions = True
        elif op.code in ("VIA", "TECH_VIA") and op.point in points:
            key = (op.point[0], op.point[1], op.args[0].getName())
            if key in swaps and key not in done:
                via = swaps[key]
                new = shapes.WireOp("VIA" if type(via).__name__ == "dbVia" else "TECH_VIA", (via,),
                                    op.junction, op.point, op.layer)
                swapped.append((op, new))
                done.add(key)
                op = new
        written.append(op)
    if set(swaps) - done:
        raise Rejected("via moved")
    shapes.encode_wire(net, written)
    after = shapes.wire_data(net) if data is not None else None
    if after is not None and not junctions:
        moved = _as_swapped(data, after, written, swapped)
        if moved is not None:
            return moved, after
    decoded = shapes.decode_wire(net)
    if [shapes.op_signature(op) for op in decoded] != [shapes.op_signature(op) for op in written]:
        raise CheckFailed(f"net {net.getName()}: wire does not decode as written after a via swap")
    if after is not None and not junctions and len(swapped) == 1:
        _learn_swap(data, after, written, decoded, *swapped[0])
    return decoded, after


def _as_swapped(before, after, written, swapped):
    """written with its junction ids as stored, where after holds exactly the entries
    that the swaps make of before; None where it does not or cannot be told. The wire
    holds no op with a junction id."""
    if not swapped:
        return None
    codes, values = before
    expected_codes, expected_values = list(codes), list(values)
    spans = []
    for old, new in reversed(swapped):
        start = old.junction
        for old_codes, old_rest, new_codes, new_rest in SWAP_ENTRIES.get((codes[start], new.code), ()):
            end = start + len(old_codes)
            if (tuple(codes[start:end]) == old_codes and values[start] == old.args[0].getId()
                    and tuple(values[start + 1:end]) == old_rest):
                expected_codes[start:end] = new_codes
                expected_values[start:end] = (new.args[0].getId(), *new_rest)
                spans.append((start, end, len(new_codes) - len(old_codes)))
                break
        else:
            return None
    if expected_codes != after[0] or expected_values != after[1]:
        return None
    if not any(shift for _, _, shift in spans):
        return written
    moved = []
    for op in written:
        shift = 0
        for start, end, change in spans:
            if start < op.junction < end:
                return None
            if op.junction >= end:
                shift += change
        moved.append(shapes.WireOp(op.code, op.args, op.junction + shift, op.point, op.layer)
                     if shift else op)
    return moved


def _learn_swap(before, after, written, decoded, old, new):
    """Keep the entries that one decoded swap replaced, with its junction ids checked. The
    wire holds no op with a junction id."""
    codes, values = before
    new_codes, new_values = after
    start = old.junction
    if codes[:start] != new_codes[:start] or values[:start] != new_values[:start]:
        return
    same = 0
    limit = min(len(codes), len(new_codes)) - start
    while (same < limit and codes[-1 - same] == new_codes[-1 - same]
           and values[-1 - same] == new_values[-1 - same]):
        same += 1
    end, new_end = len(codes) - same, len(new_codes) - same
    if not (start < end <= start + 4 and start < new_end <= start + 4):
        return
    if values[start] != old.args[0].getId() or new_values[start] != new.args[0].getId():
        return
    shift = (new_end - start) - (end - start)
    for mine, theirs in zip(written, decoded):
        if start < mine.junction < end:
            return
        if theirs.junction != mine.junction + (shift if mine.junction >= end else 0):
            return
    entry = (tuple(codes[start:end]), tuple(values[start + 1:end]),
             tuple(new_codes[start:new_end]), tuple(new_values[start + 1:new_end]))
    known = SWAP_ENTRIES.setdefault((codes[start], new.code), [])
    if entry not in known:
        known.append(entry)


def resolve_via(block, after, checked=None):
    """The via a record's after names; checked maps names to the ids of block vias whose
    parameters were found to match them, which never change once a via exists."""
    if after.get("params"):
        via = block.findVia(after["via"])
        if via is not None:
            if checked is not None and checked.get(after["via"]) == via.getId():
                return via
            if not via.hasParams() or params_name(read_params(via)) != after["via"]:
                raise Rejected(f"via {after['via']} exists with other parameters")
            if checked is not None:
                checked[after["via"]] = via.getId()
            return via
        return create_generated(block, after["via"], after["params"])
    via = block.getTech().findVia(after["via"])
    if via is None:
        raise Rejected(f"unsupported via {after['via']}")
    return via


def read_params(via):
    values = via.getViaParams()
    rule = via.getViaGenerateRule()
    return {"cut": values.getCutLayer().getName(), "bottom": values.getBottomLayer().getName(),
            "top": values.getTopLayer().getName(), "rule": rule.getName() if rule else "",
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
    """Global number of the variant that a recorded two-cut via makes of a single-cut master."""
    key = (master.name, type(via).__name__, via.getName())
    found = kit.recorded.get(key)
    if found is not None:
        return found
    other = kit.master(via)
    if len(other.cuts) != 2 or other.cut != master.cut:
        raise Rejected(f"unsupported via {via.getName()}")
    variant = Variant(via.getName(), read_params(via) if other.generated and via.hasParams() else None,
                      -1, 0, other.bottom_box, other.top_box, tuple(other.cuts),
                      master.cuts[0] not in other.cuts)
    found = kit.recorded[key] = kit.register(variant)
    return found


def index_via(kit, net_name, point, old, new):
    """Swap one via's shapes in the index for another's at the same point."""
    owner = kit.index.owners.net(net_name)
    x, y = point
    layers = {}
    for side, via in ((0, old), (1, new)):
        for layer, rect in kit.index.via_shapes(via):
            layers.setdefault(layer, ([], []))[side].append(_shift(rect, x, y))
    for layer, (before, after) in layers.items():
        kit.index.replace(layer, np.array(before, np.int64).reshape(-1, 4), owner,
                          np.array(after, np.int64).reshape(-1, 4), owner, shapes.VIA)


class ViaEditor(Editor):
    group = STAGE

    def apply(self, context, record):
        rejected = apply_recorded(context, [record], ())
        if rejected:
            raise Rejected(rejected[record.id])

    def apply_group(self, context, records, failed):
        return apply_recorded(context, records, failed)


@editor("via_swap")
class ViaSwap(ViaEditor):
    def undo(self, context, record):
        undo_one(context, record, record.objects["net"], record.expect["via"])


@editor("via_redraw")
class ViaRedraw(ViaEditor):
    def undo(self, context, record):
        undo_one(context, record, record.objects["net"], record.objects["via"])


@dataclass
class Recorded:
    record: object
    net: object
    point: tuple
    old: object
    new: object
    master: object
    number: int = -1


def apply_recorded(context, records, failed):
    """Apply a run of via records; {record id: reason} of those that do not fit.

    Each net's wire is decoded once for the expectations (or taken from the kit,
    where its stored entries are as the kit last saw them), and all records are
    screened together. A record whose new shapes come near another record's is
    screened again on its own, in the run's order, with the records before it
    in the index, so every record gets the outcome it would have had alone. A run
    of one record, as replay hands them, is screened by the one-candidate screen
    first and by the array screen only where that cannot pass it. The swaps of a
    net are then written in one pass and each redraw on its own, after its wire
    digest is checked.
    """
    block = context.block
    kit = kit_for(context)
    failed = set(failed)
    rejected = {}
    ops_of = {}
    chosen = []
    for record in records:
        try:
            lost = (failed | set(rejected)).intersection(record.depends_on)
            if lost:
                raise Rejected(f"depends on rejected {sorted(lost)[0]}")
            name = record.objects["net"]
            net = block.findNet(name)
            if net is None:
                raise Rejected("net missing")
            point = tuple(record.objects["point"])
            old_name = _old_name(record)
            old = find_via(block, old_name)
            if name not in ops_of:
                ops_of[name] = kit.wire_ops(net)
            if old is None or not any(op.code in ("VIA", "TECH_VIA") and op.point == point
                                      and op.args[0].getName() == old_name
                                      for op in ops_of[name][0]):
                raise Rejected("via moved")
            if record.kind == "via_redraw":
                wires.ensure_vias(block, record.after["wires"][name].get("vias", {}))
            new = resolve_via(block, record.after, kit.checked_vias)
            entry = Recorded(record, net, point, old, new, kit.master(old))
            entry.number = variant_from_via(kit, entry.master, new)
            chosen.append(entry)
        except Rejected as error:
            rejected[record.id] = error.reason
    if not chosen:
        return rejected

    # legality, all at once and then one by one where records meet; a record alone
    # meets nothing, and the one-candidate screen is asked first
    if len(chosen) == 1:
        legal, reason = _screen_alone(kit, chosen[0])
    else:
        occurrences = Occurrences(kit, [(e.net.getName(), e.point[0], e.point[1], e.master)
                                        for e in chosen])
        numbers = np.array([e.number for e in chosen], np.int64)
        cands = candidates(kit, occurrences, np.arange(len(chosen)), numbers)
        verdicts = Screen(kit).check(cands)
        alone = ~_meeting(kit, cands) & ~verdicts.blocked
        legal = ~verdicts.blocked
        reason = verdicts.reason.copy()
        settled = np.nonzero(alone & legal)[0]
        if len(settled):
            index_swap(kit, occurrences, settled, numbers[settled])
        for row in np.nonzero(~alone)[0].tolist():
            again = Screen(kit).check(candidates(kit, occurrences, np.array([row]), numbers[[row]]))
            legal[row] = not again.blocked[0]
            reason[row] = again.reason[0]
            if legal[row]:
                index_swap(kit, occurrences, np.array([row]), numbers[[row]])
        legal, reason = legal.tolist(), reason.tolist()
    for row, entry in enumerate(chosen):
        if not legal[row]:
            rejected[entry.record.id] = f"illegal: {rule_name(kit, entry.master.cut, reason[row])}"

    # wires, net by net in the run's order
    by_net = {}
    for row, entry in enumerate(chosen):
        if legal[row]:
            by_net.setdefault(entry.net.getName(), []).append(entry)
    for name, group in by_net.items():
        net = group[0].net
        ops, data = ops_of[name]
        pending = {}
        for entry in group:
            record = entry.record
            key = (*entry.point, entry.old.getName())
            lost = set(rejected).intersection(record.depends_on)
            if lost:
                rejected[record.id] = f"depends on rejected {sorted(lost)[0]}"
                index_via(kit, name, entry.point, entry.new, entry.old)
                continue
            if record.kind == "via_swap":
                pending[key] = entry.new
                continue
            if pending:
                ops, data = rewrite_vias(net, pending, ops, data)
                pending = {}
            if wires.digest(wires.items_of(net)) != record.expect["wires"][name]:
                rejected[record.id] = f"wire changed: {name}"
                index_via(kit, name, entry.point, entry.new, entry.old)
                continue
            ops, data = rewrite_vias(net, {key: entry.new}, ops, data)
            if wires.digest(wires.items_of(net)) != record.after["wires"][name]["digest"]:
                ops, data = rewrite_vias(net, {(*entry.point, entry.new.getName()): entry.old}, ops,
                                         data)
                rejected[record.id] = f"wire changed: {name} does not rebuild to its record"
                index_via(kit, name, entry.point, entry.new, entry.old)
        if pending:
            ops, data = rewrite_vias(net, pending, ops, data)
        kit.remember_wire(net, ops, data)
    return rejected


@dataclass
class One:
    """One candidate of the screen, in block coordinates, as plain numbers."""
    owner: int
    cut: str
    bottom: str
    top: str
    old_bottom: tuple
    old_top: tuple
    old_cut: tuple
    new_bottom: tuple
    new_top: tuple
    cut_a: tuple
    cut_b: tuple
    gone: dict = field(default_factory=dict)


def one_candidate(kit, entry):
    x, y = entry.point
    master = entry.master
    variant = kit.variant_list[entry.number]

    def placed(box):
        return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)

    return One(owner=kit.index.owners.net(entry.net.getName()), cut=master.cut,
               bottom=master.bottom, top=master.top,
               old_bottom=placed(master.bottom_box or NO_BOX),
               old_top=placed(master.top_box or NO_BOX),
               old_cut=placed(master.cuts[0] if master.cuts else NO_BOX),
               new_bottom=placed(variant.bottom_box), new_top=placed(variant.top_box),
               cut_a=placed(variant.cuts[0]), cut_b=placed(variant.cuts[1]))


def _screen_alone(kit, entry):
    """([legal], [reason]) of one record, with its shapes put into the index where legal."""
    one = one_candidate(kit, entry)
    screen = Screen(kit)
    if screen.legal_alone(one):
        index_swap_one(kit, one)
        return [True], [""]
    occurrences = Occurrences(kit, [(entry.net.getName(), entry.point[0], entry.point[1],
                                     entry.master)])
    verdicts = screen.check(candidates(kit, occurrences, np.arange(1),
                                       np.array([entry.number], np.int64)))
    if verdicts.blocked[0]:
        return [False], [verdicts.reason[0]]
    index_swap_one(kit, one)
    return [True], [""]


def index_swap_one(kit, one):
    """index_swap for one candidate, in the same order of edits. The old via's shapes that
    the screen met on its way are taken as found."""
    index = kit.index
    gone = one.gone
    for side, layer, old, new in (("bottom", one.bottom, one.old_bottom, [one.new_bottom]),
                                  ("top", one.top, one.old_top, [one.new_top]),
                                  ("cut", one.cut, one.old_cut, [one.cut_a, one.cut_b])):
        if gone.get(side) is not None:
            index.exchange(layer, gone[side], new, one.owner, shapes.VIA)
        else:
            index.replace(layer, [old], one.owner, new, one.owner, shapes.VIA)


def _meeting(kit, cands):
    """Rows that a row before them could affect: new metal within the largest spacing
    that their widths can need, or new cuts within the adjacent-cut reach of the other's
    cuts or of one cut that both reach."""
    later = np.zeros(len(cands), bool)
    order = np.arange(len(cands))
    for code in np.unique(np.concatenate([cands.bottom, cands.top])).tolist():
        layer = kit.layer_names[code]
        below = np.nonzero(cands.bottom == code)[0]
        above = np.nonzero(cands.top == code)[0]
        rows = np.concatenate([below, above])
        boxes = np.concatenate([cands.new_bottom[below], cands.new_top[above]])
        table = kit.spacing[layer]
        scratch = shapes.LayerShapes(layer, kit.index.tile)
        scratch.add(boxes, 0, shapes.VIA)
        first, second = scratch.join(boxes, table.largest)
        keep = rows[first] < rows[second]
        first, second = first[keep], second[keep]
        dx, dy = _gaps(boxes[first], boxes[second])
        reach = table.lookup(np.maximum(_width(boxes[first]), _width(boxes[second])), BIG_LENGTH)
        reach = np.maximum(reach, np.maximum(kit.ndr_spacing(layer, cands.owner[rows[first]]),
                                             kit.ndr_spacing(layer, cands.owner[rows[second]])))
        later[rows[second[np.hypot(dx, dy) < reach]]] = True
    for code in np.unique(cands.cut).tolist():
        layer = kit.layer_names[code]
        rules = kit.rules(layer)
        rows = np.nonzero(cands.cut == code)[0]
        boxes = np.concatenate([cands.cut_a[rows], cands.cut_b[rows], cands.old_cut[rows]])
        owner = np.concatenate([rows, rows, rows])
        scratch = shapes.LayerShapes(layer, kit.index.tile)
        scratch.add(boxes, 0, shapes.VIA)
        reach = max(rules.spacing, rules.adjacent_within)
        first, second = scratch.join(boxes, reach)
        keep = owner[first] < owner[second]
        later[owner[second[keep]]] = True
        _shared_neighbours(kit, layer, rows, cands, order, later)
    return later


def undo_one(context, record, name, old_name):
    block = context.block
    net = block.findNet(name)
    point = tuple(record.objects["point"])
    old = find_via(block, old_name)
    new = find_via(block, record.after["via"])
    rewrite_vias(net, {(*point, record.after["via"]): old})
    index_via(kit_for(context), name, point, new, old)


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
                       lambda chosen, variants: index_swap(kit, open_vias, chosen, variants))
    finally:
        kit.index.rollback()
    doubled = np.zeros(len(everything), bool)
    doubled[rows] = found.variant >= 0
    moved = np.zeros(len(everything), bool)
    moved[rows] = [kit.variant_list[v].moved if v >= 0 else False for v in found.variant.tolist()]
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
        "by_redraw": int(moved.sum()),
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

def coupling_neighbours(kit, added):
    """{net: the other nets that OpenRCX can couple to it}.

    added maps each net to (layer, box) rows of its new via metal. A neighbour is a net
    with a wire or via on the same routing layer that faces a shape of the net's wire or
    new metal (their projections overlap along x or y) with a gap no larger than the
    layer's coupling reach.
    """
    index = kit.index
    if kit.coupling_reach is None:
        kit.coupling_reach = coupling_reach(kit.context.settings, kit.block)
    reach = kit.coupling_reach
    names = list(added)
    owner_of = np.array([index.owners.net(name) for name in names], np.int64)
    is_net = np.array([kind == "net" for kind in index.owners.kinds], bool)
    boxes_of, numbers_of = {}, {}
    for number, name in enumerate(names):
        for layer, ids in index.net_shapes.get(owner_of[number], []):
            if layer in reach:
                live = ids[index.layers[layer].alive[ids]]
                boxes_of.setdefault(layer, []).append(index.layers[layer].box[live])
                numbers_of.setdefault(layer, []).append(np.full(len(live), number, np.int64))
        for layer, box in added[name]:
            boxes_of.setdefault(layer, []).append(np.array([box], np.int64))
            numbers_of.setdefault(layer, []).append(np.array([number], np.int64))
    keys = []
    span = np.int64(len(is_net))
    for layer, parts in boxes_of.items():
        boxes = np.concatenate(parts)
        numbers = np.concatenate(numbers_of[layer])
        for first in range(0, len(boxes), NEIGHBOUR_CHUNK):
            part = boxes[first:first + NEIGHBOUR_CHUNK]
            query, shape = index.join(layer, part, reach[layer])
            other, owners, kinds, _ = index.shapes(layer, shape)
            dx, dy = _gaps(part[query], other)
            mine = numbers[first + query]
            keep = (np.isin(kinds, (shapes.WIRE, shapes.VIA)) & is_net[owners]
                    & (owners != owner_of[mine]) & (np.minimum(dx, dy) == 0))
            keys.append(np.unique(mine[keep] * span + owners[keep]))
    found = {name: set() for name in names}
    if keys:
        every = np.unique(np.concatenate(keys))
        for number, owner in zip((every // span).tolist(), (every % span).tolist()):
            found[names[number]].add(index.owners.names[owner])
    return found


def neighbour_nets(kit, occurrences, rows, variants):
    """For each winner, the nets whose sections its swap can rewrite: the coupling
    neighbours of its net's wire and of the new metal of every winner on that net."""
    point = occurrences.point[rows]
    shift = np.concatenate([point, point], axis=1)
    new = kit.variant_boxes[variants]
    added = {}
    for local, row in enumerate(rows.tolist()):
        master = kit.master_list[occurrences.master[row]]
        metal = added.setdefault(occurrences.net[row], [])
        metal.append((master.bottom, tuple((new[local, 0] + shift[local]).tolist())))
        metal.append((master.top, tuple((new[local, 1] + shift[local]).tolist())))
    around = coupling_neighbours(kit, added)
    return [sorted(around[occurrences.net[row]]) for row in rows.tolist()]


def make_records(context, kit, occurrences, rows, variants, depends):
    records = []
    around = neighbour_nets(kit, occurrences, rows, variants)
    for local, row in enumerate(rows.tolist()):
        net, x, y, master = occurrences.items[row]
        variant = kit.variant_list[variants[local]]
        after = {"via": variant.name, "cuts": 2, "params": variant.params}
        if variant.kit:
            after["shapes_of"] = variant.kit
        objects = {"net": net, "layer": master.cut, "point": [x, y]}
        if variant.moved:
            kind = "via_redraw"
            objects["via"] = master.name
            expect = {"wires": {net: ""}}
        else:
            kind = "via_swap"
            expect = {"net": net, "via": master.name, "point": [x, y]}
        records.append(ChangeRecord(
            id="", stage=STAGE, kind=kind, objects=objects, expect=expect, after=after,
            nets=[net], affected_nets=[net] + around[local],
            depends_on=list(depends.get(net, []))))
    return records


def _by_net(records):
    groups = {}
    for record in records:
        groups.setdefault(record.objects["net"], []).append(record)
    return groups


def _old_name(record):
    return record.objects["via"] if record.kind == "via_redraw" else record.expect["via"]


def apply_records(context, kit, records, standing):
    """Add the records to the change list and apply them, net by net.

    Swaps of a net are written in one pass. Each redraw then follows on its own,
    because its record holds the net's wire before and after it; it depends on
    every standing record of this stage on the net, whose edits that wire holds.
    """
    block = context.block
    for name, group in _by_net(records).items():
        net = block.findNet(name)
        swaps = [record for record in group if record.kind == "via_swap"]
        if swaps:
            changes = {}
            for record in swaps:
                record.id = context.changes.new_id(STAGE)
                context.changes.add(record)
                x, y = record.objects["point"]
                changes[(x, y, record.expect["via"])] = resolve_via(block, record.after)
            rewrite_vias(net, changes)
            standing.setdefault(name, []).extend(record.id for record in swaps)
        for record in group:
            if record.kind != "via_redraw":
                continue
            record.id = context.changes.new_id(STAGE)
            record.expect["wires"][name] = wires.digest(wires.items_of(net))
            record.depends_on = record.depends_on + [
                other for other in standing.get(name, [])
                if context.changes.by_id[other].status == "applied"]
            context.changes.add(record)
            x, y = record.objects["point"]
            rewrite_vias(net, {(x, y, record.objects["via"]): resolve_via(block, record.after)})
            record.after["wires"] = {name: wires.state(block, net)}
            standing.setdefault(name, []).append(record.id)
        kit.index.refresh_net(net)


def reapply_records(context, kit, records):
    for name, group in _by_net(records).items():
        net = context.block.findNet(name)
        for record in group:
            x, y = record.objects["point"]
            rewrite_vias(net, {(x, y, _old_name(record)): resolve_via(context.block, record.after)})
        kit.index.refresh_net(net)


def undo_records(context, kit, records):
    """Put the old vias back, the latest record first."""
    for name, group in _by_net(records).items():
        net = context.block.findNet(name)
        for record in reversed(group):
            x, y = record.objects["point"]
            rewrite_vias(net, {(x, y, record.after["via"]): find_via(context.block, _old_name(record))})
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
    """Nets among nets that OpenROAD's antenna checker finds in violation.

    A check of one net costs about as much as walking the whole block (13 ms on a block
    of 30,000 nets), so many nets are checked at once: one run on the whole block, whose
    report lists the failing nets only.
    """
    design = getattr(context, "design", None)
    if design is None:
        raise CheckFailed("the antenna check needs the block in OpenROAD's own database")
    if len(nets) <= NETS_CHECKED_ONE_BY_ONE:
        failing = set()
        for name in sorted(nets):
            answer = str(design.evalTclString(f"check_antennas -net {{{name}}}")).strip()
            if not answer.isdigit():
                raise CheckFailed(f"check_antennas -net {name} answered {answer!r}")
            if int(answer):
                failing.add(name)
        return failing

    report = Path(context.settings.output) / "vias" / "antenna.rpt"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    design.evalTclString("utl::redirectStringBegin")
    try:
        answer = str(design.evalTclString(f"check_antennas -report_file {report}")).strip()
    finally:
        design.evalTclString("utl::redirectStringEnd")
    if not answer.isdigit() or not report.is_file():
        raise CheckFailed(f"check_antennas answered {answer!r} and wrote no report {report}")
    listed = set(NET_LINE.findall(report.read_text()))
    if len(listed) != int(answer):
        raise CheckFailed(f"check_antennas counted {answer} nets, its report {len(listed)}")
    return listed & set(nets)


def leave_single(context, item, blocker, detail):
    net, x, y, master = item
    context.leave(Leftover("single_via", {"net": net, "layer": master.cut, "point": [x, y],
                                          "via": master.name}, blocker, detail, STAGE))


def key_of(item):
    net, x, y, master = item
    return (net, x, y, master.name)


class Doubling:
    """Rounds of the search applied to the block: records made, applied and timed, and
    what became of every via the stage screened, by net, point and master."""

    def __init__(self, context, kit, depends):
        self.context = context
        self.kit = kit
        self.depends = depends
        self.standing = {}
        self.records = []
        self.fate = {}
        self.refused = []
        self.timing_seconds = 0.0
        self.recorded = set()

    def apply_round(self, occurrences, depends):
        context, kit = self.context, self.kit

        def apply_round(chosen, variants):
            kept = []
            for first in range(0, len(chosen), BATCH):
                part = chosen[first:first + BATCH]
                records = make_records(context, kit, occurrences, part,
                                       variants[first:first + BATCH], depends)
                apply_records(context, kit, records, self.standing)
                begun = time.monotonic()
                verdicts = context.timing.try_changes(records)
                self.timing_seconds += time.monotonic() - begun
                row_of = {id(record): row for record, row in zip(records, part.tolist())}
                if sorted(id(verdict.record) for verdict in verdicts) != sorted(row_of):
                    raise CheckFailed("the timer did not answer exactly once for each swap")
                refused_now = []
                for verdict in verdicts:
                    record = verdict.record
                    row = row_of[id(record)]
                    record.timing = verdict.deltas
                    self.fate[key_of(occurrences.items[row])] = record
                    self.recorded.add(row)
                    self.records.append(record)
                    if verdict.ok:
                        kept.append(row)
                    else:
                        record.status = "undone"
                        record.reason = f"timing: {verdict.reason}"
                        refused_now.append(record)
                if refused_now:
                    # a redraw stands on the wire of the records before it on its net
                    gone = {record.id for record in refused_now}
                    cascade = [record for record in records if record.status == "applied"
                               and gone.intersection(record.depends_on)]
                    for record in cascade:
                        record.status = "undone"
                        record.reason = f"depends on {sorted(gone.intersection(record.depends_on))[0]}, undone"
                        kept.remove(row_of[id(record)])
                    undo_records(context, kit, refused_now + cascade)
                    if cascade:
                        context.timing.forget(cascade)
                    # the workers still hold the refused swaps, and a resync at the next
                    # batch would take that batch in with them, so it is done here
                    context.timing.criticality()
                    self.refused.extend(refused_now + cascade)
            return np.array(kept, np.int64)
        return apply_round

    def search(self, occurrences, depends):
        priority = priorities(self.context, occurrences)
        self.recorded = set()
        found = search(self.kit, occurrences, priority, self.apply_round(occurrences, depends))
        for row in np.nonzero(found.variant < 0)[0].tolist():
            if row in self.recorded:
                continue
            detail = found.detail[row] or "No variant fits."
            if found.tried[row] > 1:
                detail = f"{detail}; {found.tried[row]} variants were tried"
            self.fate[key_of(occurrences.items[row])] = (
                BLOCKER_OF.get(found.blocker[row], "no_space"), detail)
        return found

    def note(self, item, blocker, detail):
        fate = self.fate.get(key_of(item))
        if isinstance(fate, tuple):
            detail = f"{fate[1]}; {detail}"
        self.fate[key_of(item)] = (blocker, detail)

    def double(self, vias, record_id):
        """Search the targets and the other vias of a reroute, each depending on it."""
        targets, others = vias
        items = targets + [item for item in others if item[0] not in self.context.dont_touch]
        if not items:
            return {"targets": {}, "others": 0, "others_doubled": 0, "records": []}
        occurrences = Occurrences(self.kit, items)
        depends = {net: list(self.depends.get(net, [])) + [record_id]
                   for net in {item[0] for item in items}}
        first = len(self.records)
        found = self.search(occurrences, depends)
        made = [record for record in self.records[first:] if record.status == "applied"]
        doubled = found.variant >= 0
        return {"targets": {key_of(item): bool(doubled[row]) for row, item in enumerate(targets)},
                "others": len(items) - len(targets),
                "others_doubled": int(doubled[len(targets):].sum()),
                "records": made}


def superseded(context, records):
    """Records among records whose net a later reroute of the stage has redrawn."""
    redrawn = {}
    for record in context.changes.applied(STAGE):
        if record.kind == "reroute":
            for name in record.after.get("wires", {}):
                redrawn[name] = max(redrawn.get(name, ""), record.id)
    return {record.id for record in records
            if redrawn.get(record.objects["net"], "") > record.id}


def leftovers_by_layer(context):
    found = {}
    for leftover in context.leftovers:
        if leftover.kind == "single_via" and leftover.stage == STAGE:
            layer = found.setdefault(leftover.objects["layer"], {})
            layer[leftover.blocker] = layer.get(leftover.blocker, 0) + 1
    return found


def run(context):
    from .vias_neighbours import NeighbourPass

    clock = {}
    started = time.monotonic()
    kit = kit_for(context)
    everything, single, touchable = gather(context, kit)
    start_layers, _, _ = tally(kit, everything, np.zeros(len(everything), bool))
    rows = np.nonzero(touchable)[0]
    open_vias = Occurrences(kit, everything.subset(rows))
    doubling = Doubling(context, kit, earlier_records(context))
    clock["prepare"] = time.monotonic() - started

    begun = time.monotonic()
    found = doubling.search(open_vias, doubling.depends)
    clock["screen_and_apply"] = time.monotonic() - begun - doubling.timing_seconds

    # second cuts that need a neighbouring wire moved
    begun = time.monotonic()
    blocked = np.nonzero((found.variant < 0) & np.isin(found.blocker, MOVING_REASONS))[0]
    blocked = np.array([row for row in blocked.tolist()
                        if not isinstance(doubling.fate.get(key_of(open_vias.items[row])),
                                          ChangeRecord)], np.int64)
    timing_before = doubling.timing_seconds
    if context.settings.neighbour_reroute:
        neighbours = NeighbourPass(context, kit, doubling).run(open_vias, blocked)
    else:
        neighbours = {"on": False, "blocked": len(blocked), "reroute_seconds": 0.0,
                      "router_check_seconds": 0.0}
    clock["neighbours"] = (time.monotonic() - begun - neighbours["reroute_seconds"]
                           - (doubling.timing_seconds - timing_before))
    clock["timing"] = doubling.timing_seconds

    # second cuts add cut area, so the antenna rule is checked again
    begun = time.monotonic()
    standing_records = [r for r in doubling.records if r.status == "applied"]
    gone = superseded(context, standing_records)
    standing_records = [r for r in standing_records if r.id not in gone]
    standing_records.sort(key=lambda r: r.id)
    failing = antenna_failures(context, {r.objects["net"] for r in standing_records})
    antenna_undone = []
    if failing:
        suspects = [r for r in standing_records if r.objects["net"] in failing]
        undo_records(context, kit, suspects)
        still = antenna_failures(context, failing)
        redo = [r for r in suspects if r.objects["net"] in still]
        if redo:
            reapply_records(context, kit, redo)
        antenna_undone = [r for r in suspects if r.objects["net"] not in still]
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

    # leftovers and figures, from the block as it now stands
    after, after_single, after_touchable = gather(context, kit)
    leftovers = {}
    for row in np.nonzero(after_single)[0].tolist():
        item = after.items[row]
        if not after_touchable[row]:
            blocker, detail = "dont_touch", "The net is dont-touch, so its vias stay as they are."
        else:
            fate = doubling.fate.get(key_of(item))
            if isinstance(fate, ChangeRecord):
                blocker = "rule" if fate.reason.startswith("antenna") else "timing"
                detail = f"{fate.kind} {fate.id} was {fate.status}: {fate.reason}"
                if fate.status == "applied":
                    blocker, detail = "neighbor", f"{fate.kind} {fate.id} was replaced by a reroute"
            elif fate is not None:
                blocker, detail = fate
            else:
                blocker, detail = "no_space", "The via was not screened."
        leftovers[blocker] = leftovers.get(blocker, 0) + 1
        leave_single(context, item, blocker, detail)
    end_layers, end_masters, _ = tally(kit, after, np.zeros(len(after), bool))
    multi = int((~after_single).sum())
    kept = [r for r in doubling.records if r.status == "applied" and r.id not in gone]
    reroutes = [r for r in context.changes.applied(STAGE) if r.kind == "reroute"]
    neighbours["reroutes_kept"] = len(reroutes)
    neighbours["moved_nets_kept"] = sum(len(r.nets) for r in reroutes)
    total = time.monotonic() - started
    return {
        "start": {"by_layer": start_layers, "vias": len(everything),
                  "multi": int((~single).sum()),
                  "multi_pct": _share(int((~single).sum()), len(everything))},
        "end": {"by_layer": end_layers, "by_master": end_masters, "vias": len(after),
                "multi": multi, "multi_pct": _share(multi, len(after))},
        "target_pct": context.settings.double_cut_target_pct,
        "swaps": {"applied": len(kept), "timing_rejected": len(doubling.refused),
                  "antenna_undone": len(antenna_undone), "stage_end_undone": len(stage_undone),
                  "generated": sum(1 for r in kept if r.after.get("params")),
                  "redraws": sum(1 for r in kept if r.kind == "via_redraw"),
                  "replaced_by_reroute": len(gone)},
        "neighbours": neighbours,
        "leftovers": leftovers,
        "leftovers_by_layer": leftovers_by_layer(context),
        "rounds": found.rounds,
        "seconds": {key: round(value, 1) for key, value in clock.items()},
        "reroute_seconds": neighbours["reroute_seconds"],
        "total_seconds": round(total, 1),
        "seconds_without_router": round(total - neighbours["reroute_seconds"]
                                        - neighbours["router_check_seconds"], 1),
    }
