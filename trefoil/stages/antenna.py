import re
import subprocess
import time
import xml.etree.ElementTree as ElementTree
from dataclasses import dataclass, field
from pathlib import Path

from .. import routing, wires
from ..errors import CheckFailed, InputError, Rejected
from ..records import ChangeRecord, Leftover
from .base import EDITORS, Editor, editor

STAGE = "antenna"
MAX_ROUNDS = 4
INFINITE = float("inf")
# a diode away from its gate still protects it, because the route leaves the gate only
# its stub below the layer that joins the diode, so a wider search follows the near one
DIODE_REACH_UM = (25.0, 100.0)
# a net whose OpenROAD ratio reaches this share of the deck's no-diode limit goes to the deck
DECK_SCREEN_SHARE = 0.8
# a scope holding more of the routed nets than this is run on the whole block
DECK_WHOLE_SHARE = 0.5
EXACT = 1e-6
# extract_parasitics runs with its default -cc_model, which searches this many tracks aside
CONTEXT_TRACKS = 10
STACK = ("GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4",
         "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
BASIS = {"Gate area": "PAR", "Cumulative area": "CAR", "Side area": "PSR",
         "Cumulative side area": "CSR"}


@dataclass
class Violation:
    checker: str
    net: str
    pin: str
    layer: str
    ratio: str
    value: float
    limit: float
    rule: str = ""

    def as_dict(self):
        return {"checker": self.checker, "net": self.net, "pin": self.pin, "layer": self.layer,
                "ratio": self.ratio, "value": round(self.value, 3), "limit": self.limit,
                "rule": self.rule}


# OpenROAD's checker

NET_LINE = re.compile(r"^Net:\s+(\S+)\s*$")
PIN_LINE = re.compile(r"^\s+Pin:\s+(\S+)\s+\((\S+)\)\s*$")
LAYER_LINE = re.compile(r"^\s+Layer:\s+(\S+)\s*$")
RATIO_LINE = re.compile(r"^\s+(Partial|Cumulative) area ratio:\s+(\S+)\s*$")
REQUIRED_LINE = re.compile(r"^\s+Required ratio:\s+(\S+)\s+\(([^)]+)\)\s*(\(VIOLATED\))?\s*$")


def parse_report(path):
    """Every ratio of the checker's report as {net: {pin: {layer: {basis: (ratio, limit,
    violated)}}}} and its master by pin. A line the parser does not know fails the check."""
    path = Path(path)
    if not path.is_file():
        raise CheckFailed(f"the antenna checker wrote no report {path}")
    nets, masters = {}, {}
    net = pin = layer = value = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip():
            continue
        if match := NET_LINE.match(line):
            net = match[1]
            nets.setdefault(net, {})
            pin = layer = None
        elif match := PIN_LINE.match(line):
            if net is None:
                raise CheckFailed(f"{path}:{number}: pin outside a net")
            pin = match[1]
            masters[pin] = match[2]
            nets[net].setdefault(pin, {})
            layer = None
        elif match := LAYER_LINE.match(line):
            if pin is None:
                raise CheckFailed(f"{path}:{number}: layer outside a pin")
            layer = match[1]
            nets[net][pin].setdefault(layer, {})
        elif match := RATIO_LINE.match(line):
            value = float(match[2])
        elif match := REQUIRED_LINE.match(line):
            if layer is None or value is None or match[2] not in BASIS:
                raise CheckFailed(f"{path}:{number}: cannot read {line.strip()!r}")
            nets[net][pin][layer][BASIS[match[2]]] = (value, float(match[1]), bool(match[3]))
            value = None
        else:
            raise CheckFailed(f"{path}:{number}: cannot read {line.strip()!r}")
    return nets, masters


def quiet(context, command):
    """Run a Tcl command with its log output captured, and return its result."""
    evaluate = context.design.evalTclString
    evaluate("utl::redirectStringBegin")
    try:
        return evaluate(command)
    finally:
        evaluate("utl::redirectStringEnd")


def checker_violations(context, folder, label, nets=None):
    """check_antennas -verbose on the whole block, or on the given nets one by one: the
    violations of the LEF rules and of the macro pins, and every net's highest metal and
    via ratios."""
    report = Path(folder) / f"{label}.rpt"
    if report.exists():
        report.unlink()
    if nets is None:
        answers = [quiet(context, f"check_antennas -verbose -report_file {report}")]
    else:
        answers, part = [], Path(folder) / f"{label}.net.rpt"
        with open(report, "w") as combined:
            for name in sorted(nets):
                if part.exists():
                    part.unlink()
                answers.append(quiet(context, f"check_antennas -verbose -report_file {part} "
                                              f"-net {{{name}}}"))
                if not part.is_file():
                    raise CheckFailed(f"the antenna checker wrote no report for {name}")
                combined.write(part.read_text())
        if part.exists():
            part.unlink()
    parsed, _ = parse_report(report)
    found = []
    for name, pins in parsed.items():
        for pin, layers in pins.items():
            for layer, ratios in layers.items():
                for basis, (value, limit, violated) in ratios.items():
                    if violated:
                        found.append(Violation("openroad", name, pin, layer, basis, value, limit))
    counted = len({violation.net for violation in found})
    if not all(answer.strip().isdigit() for answer in answers) or (
            sum(int(answer) for answer in answers) != counted):
        raise CheckFailed(f"check_antennas counted {'+'.join(answers)!r} nets, its report {counted}")
    macro, checked = macro_violations(context, parsed, nets)
    return {"openroad": found, "macro": macro, "macro_pins": checked,
            "ratios": highest_ratios(context, parsed)}


def highest_ratios(context, nets):
    """{net: (metal, via)}: the highest cumulative metal and via ratio of any pin, summed
    as the strict deck sums them. A layer counts only where no diffusion joins the gate
    there, which the report shows as a required ratio no higher than the deck's limit
    without a diode; with a diffusion of 0.16 um2 or more the LEF's tables ask far more."""
    tech = context.block.getDb().getTech()
    limits = deck_limits(context.rules)
    order = [(layer.getName(), layer.getType() == "ROUTING") for layer in tech.getLayers()
             if layer.getType() in ("ROUTING", "CUT")]
    found = {}
    for name, pins in nets.items():
        metal = via = 0.0
        for layers in pins.values():
            metal_sum = via_sum = 0.0
            for layer, is_metal in order:
                ratios = layers.get(layer)
                if not ratios or "PAR" not in ratios:
                    continue
                if is_metal:
                    if "CAR" in ratios and ratios["CAR"][1] <= limits["Ant.b"] + EXACT:
                        metal_sum += ratios["PAR"][0]
                    metal = max(metal, metal_sum)
                else:
                    if ratios["PAR"][1] <= limits["Ant.d"] + EXACT:
                        via_sum += ratios["PAR"][0]
                    via = max(via, via_sum)
        found[name] = (metal, via)
    return found


# macro pins: OpenROAD reads only their gate area, so their own cumulative ratio is added

def macro_pins(block):
    pins = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            if net is None or mterm.getIoType() != "INPUT" or not mterm.hasDefaultAntennaModel():
                continue
            entries = mterm.getDefaultAntennaModel().getMaxAreaCAR()
            if entries:
                value, layer = max(entries, key=lambda entry: entry[0])
                pins[iterm.getName()] = (net.getName(), float(value), layer.getName())
    return pins


def macro_violations(context, nets, only=None):
    """Macro input pins whose CAR from the verbose report, with the macro's own
    ANTENNAMAXAREACAR added, passes the required ratio (on the nets in only, if given)."""
    tech = context.block.getDb().getTech()
    found, checked = [], 0
    for pin, (net, inner, layer) in sorted(macro_pins(context.block).items()):
        if only is not None and net not in only:
            continue
        layers = nets.get(net, {}).get(pin)
        if layers is None:
            raise CheckFailed(f"check_antennas reported nothing for macro pin {pin}")
        checked += 1
        base = tech.findLayer(layer).getRoutingLevel()
        for name, ratios in layers.items():
            if "CAR" not in ratios:
                continue
            routing_layer = tech.findLayer(name)
            if routing_layer.getType() != "ROUTING" or routing_layer.getRoutingLevel() < base:
                continue
            value, limit, _ = ratios["CAR"]
            if limit > 0 and value + inner > limit:
                found.append(Violation("macro", net, pin, name, "CAR", value + inner, limit,
                                       "ANTENNAMAXAREACAR"))
    return found, checked


# the kit's deck, in its stricter use

def strict_deck(source, folder, credit):
    """A copy of the kit's antenna deck that counts a diffusion only on the layers that
    already join it to the gate. The plain deck counts a driver reached only on a higher
    layer, so it passes gates that are exposed while the lower layers are etched."""
    text = Path(source).read_text()
    edits = [(f"area(d) > {credit:g} ? 1 : 0", "0"),
             ("{ var =>", '{ "d" => diode, var =>'),
             ("area(#{var}) / area", f"area(d) > {credit:g} ? 0 : area(#{{var}}) / area")]
    for old, new in edits:
        if old not in text:
            raise CheckFailed(f"{source}: the deck no longer holds {old!r}")
        text = text.replace(old, new)
    text = re.sub(r"^( *)script_dir = .*$", rf"\1script_dir = '{Path(source).resolve().parent}'",
                  text, count=1, flags=re.M)
    deck = Path(folder) / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def gds_layer(rules, name):
    """GDS layer of a layer the trace connects, from the kit rule file."""
    keys = {"GatPoly": "kit.gate_poly", "Cont": "kit.contact"}
    key = keys.get(name) or (f"via.{name}.gds" if name.startswith(("Via", "TopVia"))
                             else f"layer.{name}.gds")
    number, datatype = rules.value(key)
    return int(number), int(datatype)


def run_deck(context, folder, label, nets=None):
    """The strict copy of the kit's deck on a GDS of the block, or of the given nets alone."""
    from ..layout import BlockLayout

    settings = context.settings
    if settings.antenna_deck is None:
        raise CheckFailed("kit.antenna_deck is not set, so the kit's antenna deck cannot run")
    folder = Path(folder).resolve()
    layout = BlockLayout(context.block, context.rules, settings.gds)
    if nets is None:
        gds = layout.write_gds(folder / f"{label}.gds")
    else:
        gds = write_nets(context, layout, nets, folder / f"{label}.gds")
    deck = strict_deck(settings.antenna_deck, folder,
                       context.rules.value("antenna.deck.diode_credit_area"))
    report = folder / f"{label}.lyrdb"
    log = folder / f"{label}.deck.log"
    for stale in (report, log):
        if stale.exists():
            stale.unlink()
    top = context.block.getName()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd",
               f"threads={settings.threads}"]
    started = time.monotonic()
    with open(folder / f"{label}.deck.out", "w") as out:
        process = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    if process.returncode != 0 or not report.is_file():
        raise CheckFailed(f"the antenna deck failed (status {process.returncode}), see {log}")
    if "Executing rule Ant.i" not in (folder / f"{label}.deck.out").read_text():
        raise CheckFailed(f"the antenna deck stopped before its last rule, see {log}")
    markers = read_markers(report)
    return gds, markers, seconds


def write_nets(context, layout, nets, path):
    """A GDS of the nets alone: their wires, vias and port pins, and every cell and macro
    with a pin on them, placed whole so that the layout keeps its hierarchy."""
    import klayout.db as kdb
    import numpy

    from ..layout import ORIENTS, gds_layer as layout_layer

    block = context.block
    keep = set()
    for name in nets:
        for iterm in block.findNet(name).getITerms():
            transform = iterm.getInst().getTransform()
            rotation, mirror = ORIENTS[transform.getOrient()]
            x, y = transform.getOffset()
            keep.add((iterm.getInst().getMaster().getName(), str(kdb.Trans(rotation, mirror, x, y))))
    source = layout.layout
    target = kdb.Layout()
    target.assign(source)
    full = target.cell(layout.top.name)
    top = target.create_cell(f"{layout.top.name}_nets")
    for inst in full.each_inst():
        if (target.cell(inst.cell_index).name, str(inst.trans)) in keep:
            top.insert(inst.cell_inst)
    owners = {layout.net_index[name] for name in nets if name in layout.net_index}
    for tables, purposes in ((layout.wires, ("gds",)), (layout.cuts, ("gds",)),
                             (layout.pins, ("gds", "pin"))):
        for layer, table in tables.items():
            rows = table.array
            rows = rows[numpy.isin(rows[:, 4], sorted(owners))]
            for purpose in purposes:
                pair = layout_layer(context.rules, layer, purpose)
                if pair is None:
                    continue
                shapes = top.shapes(target.layer(*pair))
                for x0, y0, x1, y1, _ in rows.tolist():
                    shapes.insert(kdb.Box(x0, y0, x1, y1))
    top.name, full.name = full.name, f"{full.name}_full"
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.select_cell(top.cell_index())
    target.write(str(path), options)
    return path


def read_markers(path):
    """[(rule, polygon, values)] of a KLayout report database."""
    import klayout.db as kdb

    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckFailed(f"{path}: {error}") from None
    markers = []
    for item in root.iterfind("items/item"):
        rule = (item.findtext("category") or "").strip().strip("'\"")
        polygon, values = None, {}
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:"):
                polygon = kdb.DPolygon.from_s(text.split(":", 1)[1].strip())
            elif text.startswith("box:"):
                polygon = kdb.DPolygon(kdb.DBox.from_s(text.split(":", 1)[1].strip()))
            elif match := re.match(r"\[#(\w+)\]\s*float:\s*(\S+)", text):
                values[match[1]] = float(match[2])
        if polygon is None:
            raise CheckFailed(f"{path}: a marker of {rule} has no shape")
        markers.append((rule, polygon, values))
    return markers


def inner_point(polygon):
    import klayout.db as kdb

    centre = polygon.bbox().center()
    if polygon.inside(centre):
        return centre
    region = kdb.Region(polygon.to_itype(0.001))
    for part in region.decompose_trapezoids_to_region().each():
        return part.bbox().center().to_dtype(0.001)
    return centre


def trace_markers(context, gds, markers, nets=None):
    """Name the net of each marker's gate by tracing it through the layout to a label
    put on the net's wire (on the given nets' alone when nets is set). Returns
    [(rule, net or None, point)]."""
    import klayout.db as kdb

    block = context.block
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(block.getName())
    if top is None:
        raise CheckFailed(f"{gds}: no cell {block.getName()}")
    labels = {}
    scale = 1.0 / block.getDbUnitsPerMicron() / layout.dbu
    for net in routing.routed_nets(block):
        if nets is not None and net.getName() not in nets:
            continue
        point = label_point(net)
        if point is None:
            continue
        layer, x, y = point
        if layer not in labels:
            labels[layer] = layout.layer()
        top.shapes(labels[layer]).insert(kdb.Text(net.getName(),
                                                  kdb.Trans(round(x * scale), round(y * scale))))
    netlist = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
    layers = {}
    for name in STACK:
        index = layout.find_layer(*gds_layer(context.rules, name))
        if index is None:
            index = layout.layer(*gds_layer(context.rules, name))
        layers[name] = netlist.make_layer(index, name)
    for name in STACK:
        netlist.connect(layers[name])
    for lower, upper in zip(STACK, STACK[1:]):
        netlist.connect(layers[lower], layers[upper])
    for layer, index in labels.items():
        netlist.connect(layers[layer], netlist.make_text_layer(index, f"{layer}_label"))
    netlist.extract_netlist()

    found = []
    for rule, polygon, _ in markers:
        point = inner_point(polygon)
        net = netlist.probe_net(layers["GatPoly"], point)
        found.append((rule, net.name if net is not None and net.name else None, point))
    return found


def label_point(net):
    layer = None
    for item in wires.items_of(net):
        if item[0] == "path":
            layer = item[1]
        elif item[0] in ("point", "point_ext") and layer is not None:
            return layer, item[1], item[2]
    return None


def gate_pin(block, net_name, point):
    """The input pin on net_name whose instance holds point (um), if one does."""
    net = block.findNet(net_name)
    if net is None:
        return ""
    dbu = block.getDbUnitsPerMicron()
    x, y = point.x * dbu, point.y * dbu
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() not in ("INPUT", "INOUT"):
            continue
        box = iterm.getInst().getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            return iterm.getName()
    return ""


def deck_limits(rules):
    """The deck's ratio limits by rule, from the kit rule file."""
    return {"Ant.b": rules.value("antenna.deck.metal_no_diode"),
            "Ant.d": rules.value("antenna.deck.via_no_diode"),
            "Ant.e": rules.value("antenna.deck.metal_with_diode"),
            "Ant.f": rules.value("antenna.deck.via_with_diode")}


def net_kinds(net):
    """Why the deck may see a net that OpenROAD's checker cannot judge alike: a block
    input drives it, or it has a macro pin."""
    kinds = set()
    if any(bterm.getIoType() in ("INPUT", "INOUT") for bterm in net.getBTerms()):
        kinds.add("input")
    if any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()):
        kinds.add("macro")
    return kinds


class KitDeck:
    """The kit's deck, run only on the nets where it can see what OpenROAD's checker
    cannot, on a layout of those nets and their cells alone. Its findings are kept net by
    net, so that a later run covers only the nets changed since."""

    def __init__(self, context, folder):
        self.context = context
        self.folder = folder
        self.flagged = {}
        self.unnamed = []
        self.runs = []
        limits = deck_limits(context.rules)
        self.metal_bar = DECK_SCREEN_SHARE * limits["Ant.b"]
        self.via_bar = DECK_SCREEN_SHARE * limits["Ant.d"]

    def scope(self, ratios, changed):
        found = {}
        for net in routing.routed_nets(self.context.block):
            name = net.getName()
            if changed is not None and name not in changed:
                continue
            kinds = net_kinds(net)
            metal, via = ratios.get(name, (0.0, 0.0))
            if metal >= self.metal_bar:
                kinds.add("metal_ratio")
            if via >= self.via_bar:
                kinds.add("via_ratio")
            if kinds:
                found[name] = kinds
        return found

    def run(self, label, ratios, changed=None):
        """Judge the nets in scope among changed (every net when None) and forget what
        was known of the other changed nets, which the deck cannot flag."""
        started = time.monotonic()
        scope = self.scope(ratios, changed)
        for name in (list(self.flagged) if changed is None else changed):
            self.flagged.pop(name, None)
        figures = {"label": label, "nets": len(scope),
                   "by_reason": {reason: sum(1 for kinds in scope.values() if reason in kinds)
                                 for reason in ("input", "macro", "metal_ratio", "via_ratio")}}
        self.runs.append(figures)
        if not scope:
            figures.update(whole=False, markers=0, kept=0, dropped=0, seconds=0.0)
            return
        routed = len(routing.routed_nets(self.context.block))
        whole = len(scope) > DECK_WHOLE_SHARE * routed
        gds, markers, deck_seconds = run_deck(self.context, self.folder, label,
                                              None if whole else sorted(scope))
        traced = (trace_markers(self.context, gds, markers, None if whole else scope)
                  if markers else [])
        limits = deck_limits(self.context.rules)
        kept = dropped = 0
        for (rule, _, values), (_, net, point) in zip(markers, traced):
            # a net outside the scope lacks its wires here, so only a whole run keeps it
            relevant = net is not None and (changed is None or net in changed)
            if not relevant or (net not in scope and not whole):
                if net is None and whole and changed is None:
                    self.unnamed.append({"rule": rule, "x_um": round(point.x, 3),
                                         "y_um": round(point.y, 3)})
                dropped += 1
                continue
            layer = rule.split("_", 1)[1] if "_" in rule else ""
            value = max(values.values()) if values else 0.0
            limit = limits.get(rule.split("_", 1)[0], 0.0)
            self.flagged.setdefault(net, []).append(Violation(
                "deck", net, gate_pin(self.context.block, net, point), layer, rule, value, limit,
                rule))
            kept += 1
        figures.update(whole=whole, markers=len(markers), kept=kept, dropped=dropped,
                       deck_seconds=round(deck_seconds, 1),
                       seconds=round(time.monotonic() - started, 1))

    def violations(self):
        return [violation for name in sorted(self.flagged) for violation in self.flagged[name]]


# coupling neighbours

RULES_HEADER = re.compile(r"^Metal\s+(\d+)\s+(OVER|UNDER|OVERUNDER|DIAGOVER|DIAGUNDER)\b")


def table_reach(path):
    """{metal number: um}: the largest spacing that the extraction rules tabulate for each
    metal, over its coupling and fringe tables."""
    reach, metal, inside = {}, None, False
    with open(path) as rules:
        for line in rules:
            words = line.split()
            if not words:
                continue
            if match := RULES_HEADER.match(line):
                metal = int(match[1])
            elif words[0] == "Metal":
                metal = None
            elif words[0] == "DIST":
                inside = True
            elif words[0] == "END":
                inside = False
            elif inside and metal is not None and len(words) == 4:
                reach[metal] = max(reach.get(metal, 0.0), float(words[0]))
    return reach


def coupling_reach(settings, block):
    """{routing layer: database units}: the larger of the layer's largest tabulated spacing
    and the lateral context that OpenRCX searches, CONTEXT_TRACKS pitches. OpenRCX numbers
    its metals by routing level."""
    tables = table_reach(settings.extraction_rules)
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for layer in block.getDb().getTech().getLayers():
        if layer.getType() != "ROUTING":
            continue
        level = layer.getRoutingLevel()
        if level not in tables:
            raise CheckFailed(f"{settings.extraction_rules}: no coupling table for metal {level} "
                              f"({layer.getName()})")
        found[layer.getName()] = max(int(round(tables[level] * dbu)),
                                     CONTEXT_TRACKS * layer.getPitch())
    return found


class Neighbours:
    """Nets whose parasitics a change reaches. OpenRCX numbers the nodes of a net afresh
    when its wire changes, which rewrites every coupling to it, and it takes the metal
    above and below a wire on every layer as the wire's context. A neighbour is therefore
    a net with a wire or via within the coupling reach of any shape of the old or new
    wire, on any routing layer, the reach being that of the lower of the two layers."""

    def __init__(self, context):
        self.context = context
        self.index = None
        self.reach = coupling_reach(context.settings, context.block)
        tech = context.block.getDb().getTech()
        routing_layers = sorted((layer for layer in tech.getLayers() if layer.getType() == "ROUTING"),
                                key=lambda layer: layer.getRoutingLevel())
        self.order = [layer.getName() for layer in routing_layers]

    def of(self, changes):
        """changes: {name: rows}, rows as wires.shapes gives them; {name: neighbour nets}."""
        import numpy

        from .. import shapes

        if not changes:
            return {}
        if self.index is None:
            self.index = shapes.index_for(self.context)
        queries = {}
        for name, rows in changes.items():
            for layer, x0, y0, x1, y1 in rows:
                if layer in self.reach:
                    queries.setdefault(layer, []).append((name, x0, y0, x1, y1))
        found = {name: set() for name in changes}
        owners = self.index.owners
        for layer, rows in queries.items():
            boxes = numpy.array([row[1:] for row in rows], numpy.int64)
            unique, inverse = numpy.unique(boxes, axis=0, return_inverse=True)
            names_of = {}
            for row, box_index in zip(rows, inverse.reshape(-1).tolist()):
                names_of.setdefault(box_index, set()).add(row[0])
            for other in self.order:
                lower = min(self.order.index(layer), self.order.index(other))
                query, shape = self.index.join(other, unique, self.reach[self.order[lower]])
                if not len(query):
                    continue
                _, owner, kind, _ = self.index.shapes(other, shape)
                keep = numpy.isin(kind, (shapes.WIRE, shapes.VIA))
                for q, o in set(zip(query[keep].tolist(), owner[keep].tolist())):
                    if owners.kinds[o] == "net":
                        for name in names_of[q]:
                            found[name].add(owners.names[o])
        for name, nets in found.items():
            nets.discard(name)
        return found

    def cell(self, name):
        """Rows of a placed instance's pins and obstructions, from the shape index."""
        from .. import shapes

        if self.index is None:
            self.index = shapes.index_for(self.context)
        owner = self.index.owners.find("instance", name)
        rows = []
        for layer, ids in self.index.instance_shapes.get(owner, []):
            if layer in self.reach:
                rows += [(layer, *box) for box in self.index.layers[layer].box[ids].tolist()]
        return rows


# start figures

def cell_area_um2(block):
    """Standard-cell area as the diode budget counts it: no fill, decap, tap or macro."""
    skip = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
    dbu = block.getDbUnitsPerMicron()
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = str(master.getType())
        if master.isBlock() or kind in skip or kind.startswith(("PAD", "COVER", "RING")):
            continue
        total += master.getWidth() * master.getHeight()
    return total / dbu / dbu


def diode_master(context):
    from .. import block

    return block.diode_master(context.db, context.settings.diode)


def find_violations(context, folder, label, deck=None, changed=None):
    """OpenROAD's checker with the macro pins on the whole block and, with a KitDeck, the
    kit's deck on the changed nets in its scope."""
    result = checker_violations(context, folder, f"{label}_openroad")
    if deck is not None:
        deck.run(f"{label}_deck", result["ratios"], changed)
        result["deck"] = deck.violations()
        result["deck_unnamed"] = list(deck.unnamed)
        result["deck_runs"] = deck.runs
    return result


def counts(found):
    figures = {}
    for checker in ("openroad", "macro", "deck"):
        if checker in found:
            nets = {violation.net for violation in found[checker]}
            figures[checker] = {"violations": len(found[checker]), "nets": len(nets)}
    if "deck" in found:
        figures["deck"]["unnamed"] = len(found["deck_unnamed"])
        figures["deck"]["cumulative_via"] = sum(1 for violation in found["deck"]
                                                if violation.rule.startswith("Ant.d"))
        figures["deck"]["runs"] = [dict(run) for run in found["deck_runs"]]
        figures["deck"]["seconds"] = round(sum(run.get("seconds", 0.0)
                                               for run in found["deck_runs"]), 1)
    figures["macro"]["pins_checked"] = found["macro_pins"]
    return figures


def start_check(context):
    """The start's three checks, made once in a process and kept with its deck, so that
    the census and the stage share them."""
    kept = getattr(context, "antenna_start", None)
    if kept is not None:
        return kept
    folder = work_folder(context, "start")
    deck = KitDeck(context, folder)
    found = find_violations(context, folder, "start", deck)
    context.antenna_start = (found, deck)
    return context.antenna_start


def census(context):
    found, _ = start_check(context)
    area = cell_area_um2(context.block)
    figures = counts(found)
    figures["violations"] = [violation.as_dict() for checker in ("openroad", "macro", "deck")
                             for violation in found[checker]]
    figures["deck_unnamed"] = found["deck_unnamed"]
    figures["cell_area_um2"] = round(area, 3)
    figures["diode_budget_um2"] = round(area * context.settings.diode_area_pct / 100.0, 3)
    return figures


def work_folder(context, name):
    folder = Path(context.settings.output) / "antenna" / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


# diode sites

class Sites:
    """Filler cells of the rows as arrays, kept up to date as diodes take their place."""

    def __init__(self, context):
        import numpy

        self.numpy = numpy
        block = context.block
        names = set(context.settings.filler_cells)
        self.masters = sorted((context.db.findMaster(name) for name in names
                               if context.db.findMaster(name) is not None),
                              key=lambda master: -master.getWidth())
        if not self.masters:
            raise InputError("kit.filler_cells: none of the masters is in the library")
        self.rows = []
        for inst in block.getInsts():
            if inst.getMaster().getName() in names:
                x, y = inst.getLocation()
                self.rows.append((inst.getName(), x, y, inst.getMaster().getWidth(),
                                  str(inst.getOrient())))
        self.index = {row[0]: position for position, row in enumerate(self.rows)}
        self.alive = [True] * len(self.rows)
        self.arrays = None
        rows = block.getRows()
        self.site = rows[0].getSite().getWidth() if rows else 1

    def table(self):
        if self.arrays is None:
            numpy = self.numpy
            data = numpy.array([row[1:4] for row in self.rows], dtype=numpy.int64).reshape(-1, 3)
            self.arrays = (data[:, 0], data[:, 1], data[:, 2], numpy.array(self.alive, dtype=bool))
        return self.arrays

    def runs(self, x, y, reach):
        """Runs of abutting fillers near (x, y): (distance, row y, orient, [names], x0, x1)."""
        xs, ys, _, alive = self.table()
        near = self.numpy.nonzero(alive & (abs(ys - y) <= reach) & (abs(xs - x) <= reach))[0]
        by_row = {}
        for position in near.tolist():
            name, fx, fy, width, orient = self.rows[position]
            by_row.setdefault((fy, orient), []).append((fx, fx + width, name))
        found = []
        for (fy, orient), pieces in by_row.items():
            pieces.sort()
            start = 0
            for index in range(1, len(pieces) + 1):
                if index == len(pieces) or pieces[index][0] != pieces[index - 1][1]:
                    run = pieces[start:index]
                    x0, x1 = run[0][0], run[-1][1]
                    distance = abs(min(max(x, x0), x1) - x) + abs(fy - y)
                    found.append((distance, fy, orient, [piece[2] for piece in run], x0, x1))
                    start = index
        found.sort()
        return found

    def take(self, x, y, width, reach):
        """A spot of width near (x, y): its origin and orient, the fillers it replaces and
        the filler pieces that refill the rest of them."""
        for distance, row_y, orient, names, x0, x1 in self.runs(x, y, reach):
            if x1 - x0 < width:
                continue
            origin = min(max(x - width // 2, x0), x1 - width)
            origin = x0 + ((origin - x0) // self.site) * self.site
            covered = [name for name in names if self.rows[self.index[name]][1] < origin + width
                       and self.rows[self.index[name]][1] + self.rows[self.index[name]][3] > origin]
            left = min(self.rows[self.index[name]][1] for name in covered)
            right = max(self.rows[self.index[name]][1] + self.rows[self.index[name]][3]
                        for name in covered)
            refill = self.pack(left, origin) + self.pack(origin + width, right)
            return {"x": origin, "y": row_y, "orient": orient, "fillers": covered,
                    "refill": refill, "distance": distance}
        return None

    def pack(self, x0, x1):
        pieces = []
        x = x0
        while x < x1:
            for master in self.masters:
                if master.getWidth() <= x1 - x:
                    pieces.append((master.getName(), x))
                    x += master.getWidth()
                    break
            else:
                raise CheckFailed(f"no filler fits a gap of {x1 - x} database units")
        return pieces

    def remove(self, names):
        for name in names:
            position = self.index.get(name)
            if position is not None and self.alive[position]:
                self.alive[position] = False
                if self.arrays is not None:
                    self.arrays[3][position] = False

    def add(self, name, x, y, width, orient):
        position = self.index.get(name)
        if position is not None and self.rows[position][1:] == (x, y, width, orient):
            self.alive[position] = True
            if self.arrays is not None:
                self.arrays[3][position] = True
            return
        self.index[name] = len(self.rows)
        self.rows.append((name, x, y, width, orient))
        self.alive.append(True)
        self.arrays = None


def filler_row(inst):
    x, y = inst.getLocation()
    return {"name": inst.getName(), "master": inst.getMaster().getName(), "x": x, "y": y,
            "orient": str(inst.getOrient())}


def supplies_of(inst):
    found = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is not None:
            found[iterm.getMTerm().getName()] = iterm.getNet().getName()
    return found


def place(block, db, row):
    import odb

    master = db.findMaster(row["master"])
    if master is None:
        raise Rejected(f"illegal: no master {row['master']}")
    if block.findInst(row["name"]) is not None:
        raise Rejected(f"site taken: {row['name']} exists")
    inst = odb.dbInst.create(block, master, row["name"])
    inst.setOrient(row["orient"])
    inst.setLocation(row["x"], row["y"])
    inst.setPlacementStatus("PLACED")
    return inst


def put(context, row):
    """Place an instance and add it to the shape index, where one is built."""
    inst = place(context.block, context.db, row)
    index = getattr(context, "shapes", None)
    if index is not None:
        index.add_instance(inst)
    return inst


def drop(context, name):
    import odb

    index = getattr(context, "shapes", None)
    if index is not None:
        index.remove_instance(name)
    odb.dbInst.destroy(context.block.findInst(name))


def reindex(context, inst):
    """Index a connected instance again, so that its pins belong to their nets."""
    index = getattr(context, "shapes", None)
    if index is not None:
        index.remove_instance(inst.getName())
        index.add_instance(inst)


def connect_supplies(block, inst, supplies):
    for pin, name in supplies.items():
        iterm = inst.findITerm(pin)
        net = block.findNet(name)
        if iterm is not None and net is not None:
            iterm.connect(net)


def legalize(context, new_names):
    """Legalize the new cells alone, every other instance locked meanwhile. Returns the
    names of the new cells the legalizer moved."""
    block = context.block
    saved = []
    for inst in block.getInsts():
        if inst.getName() in new_names:
            continue
        status = str(inst.getPlacementStatus())
        if status not in ("LOCKED", "FIRM", "COVER"):
            saved.append((inst, status))
            inst.setPlacementStatus("LOCKED")
    before = {name: tuple(block.findInst(name).getLocation()) for name in new_names}
    try:
        context.design.evalTclString("detailed_placement")
    finally:
        for inst, status in saved:
            inst.setPlacementStatus(status)
    return [name for name in new_names if tuple(block.findInst(name).getLocation()) != before[name]]


# candidates

@dataclass
class Work:
    net: str
    pins: dict
    layers: dict
    checkers: set
    driven: bool
    failing: bool
    candidates: list = field(default_factory=list)
    trials: list = field(default_factory=list)
    done: bool = False
    note: str = ""
    blocker: str = ""
    near: bool = False
    promoted: bool = False
    chosen: bool = False
    keys: dict = field(default_factory=dict)
    order: list = field(default_factory=list)
    conflicts: set = field(default_factory=set)
    retried: bool = False
    swapped: bool = False
    first: bool = False

    @property
    def ranked(self):
        return self.failing or self.near or self.promoted


@dataclass
class Member:
    work: Work
    kind: str
    target: object = None
    record: object = None
    diode: dict = None
    pin: str = ""
    jobs: list = field(default_factory=list)


def drivers_have_diffusion(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() in ("OUTPUT", "INOUT") and iterm.getMTerm().getDiffArea():
            return True
    return False


def collect(context, found):
    """Violations grouped by net: the pins with their layers, the metal layers by level
    and the checkers that saw them."""
    tech = context.block.getDb().getTech()
    by_net = {}
    for checker in ("openroad", "macro", "deck"):
        for violation in found.get(checker, []):
            entry = by_net.setdefault(violation.net, {"pins": {}, "layers": {}, "checkers": set()})
            entry["checkers"].add(checker)
            if violation.pin:
                entry["pins"].setdefault(violation.pin, set()).add(violation.layer)
            layer = tech.findLayer(violation.layer) if violation.layer else None
            if layer is not None and layer.getType() != "ROUTING":
                layer = layer.getLowerLayer()
            if layer is not None and layer.getType() == "ROUTING":
                entry["layers"][layer.getName()] = layer.getRoutingLevel()
    return by_net


def candidates_for(block, entry, driven, low, high):
    """Layer jump, diode, reroutes, then a second diode, each with the layer range its
    router call gets. A jump or a reroute cannot help a net without a driver's diffusion,
    whose whole area stays on the gates once the top layer joins it."""
    found = []
    layer = min(entry["layers"], key=entry["layers"].get) if entry["layers"] else None
    if driven and layer is not None:
        jump = routing.layer_above(block, layer, 1)
        if room(block, jump, high):
            found.append(("layer_jump", (jump, high)))
    found.append(("diode", None))
    if driven and layer is not None:
        # kept at or below the violating layer, the driver joins every gate there
        if room(block, low, layer):
            found.append(("reroute", (low, layer)))
        over = routing.layer_above(block, layer, 2)
        if room(block, over, high):
            found.append(("reroute", (over, high)))

    # the router may join a distant diode on a layer above the run that reaches the gate
    # first, so the second diode's route keeps to the top two layers and leaves the gate
    # and the diode only their stubs below
    upper = routing.layer_above(block, high, -1)
    first = diode_floor(block, entry["layers"], low, high)
    if room(block, upper, high) and routing.level(block, upper) > routing.level(block, first):
        found.append(("diode", upper))
    return found


def diode_floor(block, layers, low, high):
    """Lowest layer of a net's route once it has a diode: one above the violating metal,
    so that the gate keeps only its stub below and the diode is joined on the layer where
    the rest of the net is. The router would otherwise often join the diode above the
    violating layer and leave the gate exposed below it."""
    if layers:
        layer = min(layers, key=layers.get)
        jump = routing.layer_above(block, layer, 1)
        if room(block, jump, high):
            return max(jump, low, key=lambda name: routing.level(block, name))
    return low


def room(block, low, high):
    """A route needs two layers at least, one of each direction."""
    return low is not None and routing.level(block, low) < routing.level(block, high)


def whole_ps(value_ns):
    """A key element: rounded to whole femtoseconds, then to whole picoseconds away from
    zero, so that a cost never ties with a gain or with 0."""
    return away(round(value_ns * 1e6))


def away(femtoseconds):
    if femtoseconds > 0:
        return (femtoseconds + 999) // 1000
    if femtoseconds < 0:
        return -((-femtoseconds + 999) // 1000)
    return 0


def ranking_key(measure, spent, budget, failing, place):
    """Overrun, intrusion, hold cost, worst and summed setup cost over the scenes that fail
    setup at the start, near-margin loss and the place in the net's list."""
    cost = {scene: round(measure["setup_cost"].get(scene, 0.0) * 1e6) for scene in failing}
    overrun = max((max(0, round((spent.get(scene, 0.0) - budget.get(scene, 0.0)) * 1e6) + cost[scene])
                   for scene in failing), default=0)
    return (away(overrun), whole_ps(measure["intrusion"]), whole_ps(measure["hold_cost"]),
            away(max(cost.values(), default=0)), away(sum(cost.values())),
            whole_ps(measure["near_loss"]), place)


class Stage:
    def __init__(self, context):
        self.context = context
        self.block = context.block
        self.settings = context.settings
        self.dbu = self.block.getDbUnitsPerMicron()
        self.folder = work_folder(context, "run")
        self.route_folder = work_folder(context, "route")
        self.low, self.high = routing.signal_layers(context)
        self.master, self.diode_pin = diode_master(context)
        self.sites = Sites(context)
        self.cell_area = cell_area_um2(self.block)
        self.budget = self.cell_area * self.settings.diode_area_pct / 100.0
        self.diode_area = 0.0
        self.diodes = 0
        self.batches = []
        self.requeue = []
        self.extra_nets = {}
        self.works = {}
        self.router_calls = 0
        self.router_seconds = 0.0
        self.start_drc = None
        self.batch_of = {}
        self.check_seconds = 0.0
        self.restored = set()
        self.neighbours = Neighbours(context)
        self.ranked_nets = 0
        self.applied_keys = {}
        self.policy = dict.fromkeys(("measured", "probes", "refused_break", "refused_reference",
                                     "split_joint", "promoted", "swapped", "retried"), 0)
        self.replay_refused = {record.objects.get("net") for record in context.changes.records
                               if record.stage == STAGE and record.status == "rejected"
                               and record.reason.startswith("replay: ") and record.objects.get("net")}

    # members

    def member(self, work):
        kind, target = work.candidates[0]
        return Member(work, kind, target)

    def prepare(self, member):
        """Make the member's record and router jobs; a diode is placed here."""
        work = member.work
        if member.kind == "diode":
            self.apply_diode(member)
            return
        if not self.settings.reroute:
            raise Rejected("antenna.reroute is off")
        layer = min(work.layers, key=work.layers.get)
        low, high = member.target
        objects = {"net": work.net, "layer": layer, "min_layer": low, "max_layer": high}
        if member.kind == "layer_jump":
            objects["pin"] = self.gate_pin(work)
        member.jobs = [routing.RouteJob(work.net, low, high)]
        member.record = ChangeRecord(id=self.context.changes.new_id(STAGE), stage=STAGE,
                                     kind=member.kind, objects=objects, expect={}, after={})

    def advance(self, work, blocker, reason):
        work.note, work.blocker = reason, blocker
        work.candidates = work.candidates[1:]

    # one batch: apply, route once, record, check, time, then keep or undo

    def run_batch(self, members, kind):
        """kind: "plain" for nets that are not ranked, "trial" for a ranked net's candidates,
        "choice" for the chosen candidates of ranked nets."""
        context = self.context
        trial = kind == "trial"
        label = f"batch{self.router_calls + 1:03d}"
        applied = []
        for member in members:
            try:
                self.prepare(member)
            except Rejected as error:
                blocker = "diode_budget" if error.reason == "diode budget" else (
                    "unsupported" if "reroute is off" in error.reason else "no_space")
                self.advance(member.work, blocker, error.reason)
                continue
            applied.append(member)
        applied = self.settle_diodes(applied)
        if not applied:
            return
        jobs = [job for member in applied for job in member.jobs]

        self.router_calls += 1
        try:
            result = routing.route(context, jobs, self.route_folder, label)
        except CheckFailed as error:
            for member in applied:
                self.remove_diode(member, "not routed")
            self.split(applied, "router", str(error), kind)
            return
        self.router_seconds += result.seconds
        self.restored.update(result.restored)
        if context.clocks:
            context.clocks[-1].reroute_seconds += result.seconds
        if result.drc > 0 and result.drc > self.drc_baseline():
            result.unrouted = result.unrouted or [f"{result.drc} DRC markers"]
        if result.dont_touch_moved or result.unrouted:
            routing.undo(context, result)
            for member in applied:
                self.remove_diode(member, "batch undone")
            if result.dont_touch_moved:
                self.split(applied, "dont_touch",
                           f"the router moved dont-touch net {result.dont_touch_moved[0]}", kind)
            else:
                self.split(applied, "router", f"the router left {result.unrouted[0]} unrouted "
                           f"or with DRC markers", kind)
            return

        spent = self.spent() if kind == "choice" else None
        records = self.make_records(applied, result)
        batch = {"label": label, "members": applied, "records": records, "trial": trial}
        self.batches.append(batch)
        for record in records:
            self.batch_of[record.id] = batch

        # antenna check after every batch
        now = collect(context, checker_violations(context, self.folder, f"{label}_openroad",
                                                  self.changed_by(applied, result)))
        mode = {"plain": "verdict", "trial": "measure", "choice": "choice"}[kind]
        verdicts = {id(verdict.record): verdict
                    for verdict in context.timing.try_changes(records, mode=mode)}
        collateral = [record for record in records if record.objects.get("batch")]
        measurement = getattr(context.timing, "last_measurement", None) if mode != "verdict" else None
        if measurement is not None:
            self.policy["probes"] += measurement["probes"]

        bad = []
        for member in applied:
            verdict = verdicts.get(id(member.record))
            member.record.timing = dict(verdict.deltas) if verdict is not None else {}
            measure = getattr(verdict, "measure", None)
            if measure is not None:
                self.policy["measured"] += 1
                for scene, cost in measure["setup_cost"].items():
                    member.record.timing.setdefault(scene, {})["tns"] = round(-cost, 6)
            if verdict is None or not verdict.ok:
                bad.append((member, "timing", verdict.reason if verdict else "no timing verdict"))
                if measure is not None:
                    self.policy["refused_break"] += 1
                    self.note_conflicts(member, measure, batch)
            elif not self.cleared(member, now):
                bad.append((member, "rule", f"{member.kind} left the violation in place"))
        collateral_ok = all(verdicts[id(record)].ok for record in collateral
                            if id(record) in verdicts)
        members_net = {member.work.net for member in applied}
        new_nets = set(now) - members_net - set(self.works)

        if trial:
            self.undo_batch(batch, "trial")
            failed = {id(entry[0]): entry for entry in bad}
            for member in applied:
                if id(member) in failed:
                    _, blocker, reason = failed[id(member)]
                    if blocker == "rule":
                        member.record.reason = reason
                    self.advance(member.work, blocker, reason)
                else:
                    measure = verdicts[id(member.record)].measure
                    member.work.trials.append((measure, member.kind, member.target))
                    member.work.candidates = member.work.candidates[1:]
            return

        if kind == "choice":
            if not collateral_ok:
                # the router's moves of other nets broke an endpoint in the reference
                self.undo_batch(batch, "rejected in its batch")
                reason = verdicts[id(collateral[0])].reason
                if len(applied) == 1:
                    self.policy["refused_reference"] += 1
                self.split(applied, "timing", reason, kind)
                return
            swapped, joint = self.judge_choice(applied, verdicts, spent, bad, measurement)
            if bad or swapped or joint:
                self.undo_batch(batch, "rejected in its batch")
                failed = [entry[0] for entry in bad] + swapped + joint
                for member, blocker, reason in bad:
                    if blocker == "rule":
                        member.record.reason = reason
                    self.advance(member.work, blocker, reason)
                for member in swapped:
                    member.work.swapped = True
                    self.advance(member.work, "", "its applied cost ranked behind the next "
                                 "candidate's measured cost")
                if joint:
                    self.policy["split_joint"] += len(joint)
                    half = max(1, len(joint) // 2)
                    for part in (joint[:half], joint[half:]):
                        if part:
                            self.requeue.append(([Member(m.work, m.kind, m.target) for m in part], kind))
                kept = [Member(member.work, member.kind, member.target) for member in applied
                        if member not in failed]
                if kept:
                    self.requeue.append((kept, kind))
                return
        elif bad or not collateral_ok:
            # a member that failed its timing or left its violation is no repair, so the batch
            # is undone and the others are routed again without it; a net whose member the
            # whole verdict refused becomes ranked and has its candidates measured
            self.undo_batch(batch, "rejected in its batch")
            failed = [entry[0] for entry in bad]
            for member, blocker, reason in bad:
                if blocker == "rule":
                    member.record.reason = reason
                    self.advance(member.work, blocker, reason)
                elif not member.work.promoted:
                    self.promote(member, reason)
                else:
                    self.advance(member.work, blocker, reason)
            kept = [Member(member.work, member.kind, member.target) for member in applied
                    if member not in failed]
            if not bad and len(applied) == 1 and not applied[0].work.promoted:
                self.promote(applied[0], "nets the router moved cost timing")
            elif not bad:
                self.split(applied, "timing", "nets the router moved cost timing", kind)
            elif kept:
                self.requeue.append((kept, kind))
            return

        for member in applied:
            work = member.work
            if work.net in now:
                work.pins = {pin: layers for pin, layers in now[work.net]["pins"].items()}
                work.layers = now[work.net]["layers"] or work.layers
                work.note = "partly cleared"
            else:
                work.done = True
        for name in new_nets:
            self.extra_nets[name] = now[name]
        for name, entry in now.items():
            work = self.works.get(name)
            if work is not None and work.done and name not in members_net:
                work.done = False
                work.pins, work.layers = dict(entry["pins"]), dict(entry["layers"])
                work.note = "broken again when the router moved it for another net"

    def promote(self, member, reason):
        member.work.promoted = True
        member.work.note = f"ranked after the verdict refused its {member.kind}: {reason}"
        self.policy["promoted"] += 1
        self.ranked_nets += 1

    def judge_choice(self, applied, verdicts, spent, bad, measurement):
        """Rules 3 and 4 of an applied batch of chosen members: the members whose applied key
        ranks behind their next candidate's trial key, and those on the traced path of an
        endpoint that only the joint state breaks."""
        refused = {id(entry[0]) for entry in bad}
        swapped = []
        for member in applied:
            if id(member) in refused:
                continue
            work = member.work
            measure = verdicts[id(member.record)].measure
            key = self.key_of(work, measure, member.kind, member.target, spent)
            self.applied_keys[member.record.id] = key
            following = work.candidates[1] if len(work.candidates) > 1 else None
            if not work.swapped and following in work.keys and key > work.keys[following]:
                swapped.append(member)
        joint = []
        if measurement and measurement["joint_breaks"] and not bad and not swapped:
            traced = {self.context.timing.to_block(net) for item in measurement["joint_breaks"]
                      for net in item.nets}
            joint = [member for member in applied
                     if traced & (set(member.record.nets) | set(member.record.affected_nets))]
            if len(joint) < 2:
                joint = []
        return swapped, joint

    def note_conflicts(self, member, measure, batch):
        """The stage's applied records of other nets that own a net on the traced path of the
        endpoint that the member broke."""
        traced = set(measure.get("traced") or [])
        if not traced:
            return
        for record in self.context.changes.applied(STAGE):
            if self.batch_of.get(record.id) is batch:
                continue
            if record.objects.get("net") == member.work.net:
                continue
            if traced & (set(record.nets) | set(record.affected_nets)):
                member.work.conflicts.add(record.id)

    def spent(self):
        timing = self.context.timing
        return timing.spent() if hasattr(timing, "spent") else {}

    def failing_scenes(self):
        ledger = getattr(self.context.timing, "ledger", {}) or {}
        return sorted(scene for scene, entry in ledger.items()
                      if entry["start_tns"]["blind"] < -EXACT)

    def budgets(self):
        ledger = getattr(self.context.timing, "ledger", {}) or {}
        return {scene: entry["budget"] for scene, entry in ledger.items()}

    def key_of(self, work, measure, kind, target, spent):
        place = work.order.index((kind, target)) + 1 if (kind, target) in work.order else len(work.order) + 1
        return ranking_key(measure, spent, self.budgets(), self.failing_scenes(), place)

    def changed_by(self, applied, result):
        """Nets whose antenna ratios a batch can have changed: the nets the router moved
        and the members' nets, which diodes join."""
        return set(result.moved) | {member.work.net for member in applied}

    def drc_baseline(self):
        """The router's markers on the block before this stage, counted only when a
        batch leaves some, because the check costs a full pin-access run."""
        if self.start_drc is None:
            checked = time.monotonic()
            self.start_drc = routing.check_drc(self.context, self.route_folder, "start_check")
            self.check_seconds += time.monotonic() - checked
        return self.start_drc

    def cleared(self, member, now):
        entry = now.get(member.work.net)
        if entry is None:
            return True
        if member.kind == "diode":
            return member.pin not in entry["pins"]
        return False

    def split(self, applied, blocker, reason, kind):
        if len(applied) == 1:
            self.advance(applied[0].work, blocker, reason)
            return
        half = len(applied) // 2
        for part in (applied[:half], applied[half:]):
            self.requeue.append(([Member(member.work, member.kind, member.target)
                                  for member in part], kind))

    # records

    def make_records(self, applied, result):
        changes = self.context.changes
        touched = {name: old + new for name, (old, new) in result.shapes.items()}
        for member in applied:
            if member.kind == "diode" and member.diode:
                # the new cell is context for the wires above it
                name = member.diode["instance"]["name"]
                touched[member.work.net] = touched.get(member.work.net, []) + self.neighbours.cell(name)
        around = self.neighbours.of(touched)
        others = set(result.moved) - {member.work.net for member in applied}
        # a moved net is charged to the members beside the part of it that the router
        # changed, never to those that only lie beside its unchanged wire (the clock root
        # that the router redraws at the multiplexer on every call)
        changed = {}
        for name in others:
            old, new = result.shapes.get(name, ([], []))
            changed[name] = sorted(set(map(tuple, old)) ^ set(map(tuple, new)))
        near_change = self.neighbours.of({name: rows for name, rows in changed.items() if rows})
        records, owned = [], set()
        for member in applied:
            net, record = member.work.net, member.record
            if net in result.moved:
                record.after.setdefault("wires", {})[net] = result.moved[net]
                record.expect.setdefault("wires", {})[net] = result.before[net]["digest"]
                owned.add(net)
                EDITORS[record.kind].keep(record, {net: result.before[net]})
            record.nets = [net]
            beside = {other for other in others if net in near_change.get(other, set())}
            record.affected_nets = sorted({net} | around.get(net, set()) | beside)
            record.charged_nets = sorted(beside)
            record.depends_on = self.earlier(record)
            changes.add(record)
            records.append(record)
        others = sorted(set(result.moved) - owned)
        if others:
            record = reroute_record(changes, STAGE, {"batch": [member.record.id for member in applied]},
                                    result, others, around)
            record.depends_on = sorted(set(self.earlier(record))
                                       | {member.record.id for member in applied})
            changes.add(record)
            records.append(record)
        return records

    def earlier(self, record):
        """Applied records whose work this one builds on: the last to set the wire of one of
        its nets, and the diodes whose new fillers it takes."""
        found = set()
        nets = set(record.after.get("wires", {}))
        for other in reversed(self.context.changes.records):
            if other.status != "applied" or other.stage != STAGE or other.id == record.id:
                continue
            mine = nets & set(other.after.get("wires", {}))
            if mine:
                found.add(other.id)
                nets -= mine
        for row in record.expect.get("fillers", []):
            match = re.fullmatch(r"trefoil_fill_(A\d+)_\d+", row["name"])
            if match and match[1] in self.context.changes.by_id:
                found.add(match[1])
        return sorted(found)

    def undo_batch(self, batch, reason):
        """Undo a batch as a unit, after every later batch that builds on it; the members of
        those are reopened with the candidate they had."""
        context = self.context
        for record in batch["records"]:
            for dependent in context.changes.dependents(record.id):
                later = self.batch_of.get(dependent.id)
                if later is not None and later is not batch and not later.get("undone"):
                    self.undo_batch(later, f"depends on {record.id}, undone")
                    for member in later["members"]:
                        member.work.done = False
        for record in reversed(batch["records"]):
            if record.status != "applied":
                continue
            EDITORS[record.kind].undo(context, record)
            record.status = "undone"
            record.reason = reason
        context.timing.forget(batch["records"])
        # the judge brings its workers to the database on its next question, which must
        # come before the next batch is applied, or that batch would be its baseline
        context.timing.criticality()
        for member in batch["members"]:
            if member.kind == "diode" and member.diode:
                self.release(member)
        batch["undone"] = True

    # diodes

    def master_area(self):
        return self.master.getWidth() * self.master.getHeight() / self.dbu / self.dbu

    def gate_pin(self, work):
        levels = {pin: min((self.level(layer) for layer in layers), default=99)
                  for pin, layers in work.pins.items()}
        return min(levels, key=lambda pin: (levels[pin], pin)) if levels else ""

    def level(self, name):
        layer = self.block.getDb().getTech().findLayer(name)
        return layer.getRoutingLevel() if layer is not None and layer.getRoutingLevel() else 99

    def apply_diode(self, member):
        """Take the filler run nearest the gate and put the diode there; legalizing,
        refilling and connecting follow for the whole batch at once."""
        context, block, work = self.context, self.block, member.work
        if self.diode_area + self.master_area() > self.budget + 1e-9:
            raise Rejected("diode budget")
        pin = self.gate_pin(work)
        iterm = block.findITerm(pin) if pin else None
        if iterm is None:
            raise Rejected("no gate pin is known for the violation")
        box = iterm.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        scale = 2 if iterm.getInst().getMaster().isBlock() else 1
        for reach in DIODE_REACH_UM:
            spot = self.sites.take(x, y, self.master.getWidth(), int(reach * scale * self.dbu))
            if spot is not None:
                break
        else:
            raise Rejected(f"no filler run of {self.master.getWidth() / self.dbu:.2f} um "
                           f"within {reach * scale:.0f} um of {pin}")

        record_id = context.changes.new_id(STAGE)
        name = f"trefoil_diode_{record_id}"
        removed = [filler_row(block.findInst(filler)) for filler in spot["fillers"]]
        refill = [{"name": f"trefoil_fill_{record_id}_{index}", "master": master,
                   "x": fx, "y": spot["y"], "orient": spot["orient"]}
                  for index, (master, fx) in enumerate(spot["refill"])]
        diode = {"name": name, "master": self.master.getName(), "x": spot["x"], "y": spot["y"],
                 "orient": spot["orient"], "pin": self.diode_pin.getName(),
                 "supplies": supplies_of(iterm.getInst())}
        for row in removed:
            drop(context, row["name"])
        put(context, diode)
        self.sites.remove(spot["fillers"])
        member.pin = pin
        member.diode = {"instance": diode, "removed": removed, "refill": refill}
        member.record = ChangeRecord(
            id=record_id, stage=STAGE, kind="diode",
            objects={"net": work.net, "pin": pin, "instance": name,
                     "min_layer": self.diode_layer(member)},
            expect={"fillers": removed, "net": work.net, "pin": pin},
            after={"instance": diode, "fillers": refill})
        member.jobs = [routing.RouteJob(work.net, self.diode_layer(member), self.high)]
        self.diodes += 1
        self.diode_area += self.master_area()

    def diode_layer(self, member):
        if member.target:
            return member.target
        return diode_floor(self.block, member.work.layers, self.low, self.high)

    def settle_diodes(self, members):
        """Legalize the batch's diodes with every other cell locked, then refill and
        connect those that stayed; a diode the legalizer moved is taken out again."""
        context, block = self.context, self.block
        diodes = [member for member in members if member.kind == "diode" and member.diode]
        if not diodes:
            return members
        names = {member.diode["instance"]["name"] for member in diodes}
        try:
            moved = set(legalize(context, names))
            reason = "the legalizer moved the diode"
        except RuntimeError as error:
            moved, reason = names, f"the legalizer failed: {str(error)[:120]}"
        kept = []
        for member in members:
            if member not in diodes:
                kept.append(member)
                continue
            diode = member.diode["instance"]
            if diode["name"] in moved:
                drop(context, diode["name"])
                for row in member.diode["removed"]:
                    put(context, row)
                self.release(member, refilled=False)
                self.advance(member.work, "no_space", reason)
                continue
            inst = block.findInst(diode["name"])
            for row in member.diode["refill"]:
                put(context, row)
                self.sites.add(row["name"], row["x"], row["y"],
                               context.db.findMaster(row["master"]).getWidth(), row["orient"])
            connect_supplies(block, inst, diode["supplies"])
            inst.findITerm(diode["pin"]).connect(block.findNet(member.work.net))
            reindex(context, inst)
            kept.append(member)
        return kept

    def release(self, member, refilled=True):
        if refilled:
            for row in member.diode["refill"]:
                self.sites.remove([row["name"]])
        for row in member.diode["removed"]:
            master = self.context.db.findMaster(row["master"])
            self.sites.add(row["name"], row["x"], row["y"], master.getWidth(), row["orient"])
        self.diodes -= 1
        self.diode_area -= self.master_area()
        member.diode = None

    def remove_diode(self, member, reason):
        if member.kind != "diode" or not member.diode:
            return
        EDITORS["diode"].unplace(self.context, member.record)
        self.release(member)
        member.record.status = "undone"
        member.record.reason = reason
        self.context.changes.add(member.record)

    # the stage

    def run_batches(self, members, kind):
        size = max(1, self.settings.reroute_batch)
        for index in range(0, len(members), size):
            self.run_batch(members[index:index + size], kind)
        while self.requeue:
            part, part_kind = self.requeue.pop(0)
            self.run_batch(part, part_kind)

    def rounds(self, criticality):
        for _ in range(MAX_ROUNDS):
            queue = [work for work in self.works.values() if not work.done and work.candidates]
            if not queue and not self.requeue:
                return
            first = [work for work in queue if work.first]
            for group in (first, [work for work in queue if not work.first]):
                for work in group:
                    work.first = False
                self.round_of(group)
            self.retry_conflicts()

            for name, entry in sorted(self.extra_nets.items()):
                if name in self.works or name in self.context.dont_touch:
                    continue
                work = self.plan(name, entry, criticality)
                work.note = "made by the router while it moved another net"
            self.extra_nets = {}

    def round_of(self, group):
        self.run_batches([self.member(work) for work in group if not work.ranked], "plain")

        # a ranked net has each candidate routed, measured and undone in turn, then the
        # least by the ranking key that cleared its violation is applied in the same round
        ranked = [work for work in group if work.ranked and not work.done and work.candidates]
        fresh = [work for work in ranked if not work.chosen]
        while True:
            trial = [self.member(work) for work in fresh if work.candidates]
            if not trial:
                break
            self.run_batches(trial, "trial")
        for work in fresh:
            if work.trials:
                self.choose(work)
        self.run_batches([self.member(work) for work in ranked
                          if work.chosen and not work.done and work.candidates], "choice")

    def choose(self, work):
        """Order a ranked net's measured candidates by the ranking key."""
        spent = self.spent()
        keyed = sorted((self.key_of(work, measure, kind, target, spent), kind, target)
                       for measure, kind, target in work.trials)
        work.keys = {(kind, target): key for key, kind, target in keyed}
        work.candidates = [(kind, target) for _, kind, target in keyed]
        best = keyed[0]
        work.note = (f"least key of {len(keyed)} measured candidates ({best[1]}, key "
                     f"{', '.join(str(value) for value in best[0])})")
        work.trials = []
        work.chosen = True

    def retry_conflicts(self):
        """A net left with the blocker timing whose broken endpoint lies on a path of the
        stage's earlier records is retried once without them, ahead of every other net."""
        for work in list(self.works.values()):
            if work.done or work.candidates or work.blocker != "timing" or work.retried:
                continue
            live = [record_id for record_id in sorted(work.conflicts)
                    if self.context.changes.by_id[record_id].status == "applied"]
            if not live:
                continue
            for record_id in live:
                batch = self.batch_of.get(record_id)
                if batch is None or batch.get("undone"):
                    continue
                self.undo_batch(batch, f"undone to retry {work.net} without it")
                for member in batch["members"]:
                    member.work.done = False
            work.candidates = list(work.order)
            work.trials, work.keys = [], {}
            work.chosen = False
            work.retried = work.first = True
            work.blocker = ""
            work.note = f"retried without {', '.join(live)}"
            self.policy["retried"] += 1

    def near_margin(self, name, criticality):
        """Whether the net or a net beside its present wire has a setup slack within the
        screening margin in some scene, where a candidate's coupling can cost a path that
        is close to its limit."""
        margin = self.settings.screen_margin_ns
        if criticality.get(name, (INFINITE,))[0] < margin:
            return True
        net = self.block.findNet(name)
        around = self.neighbours.of({name: wires.shapes(net)}).get(name, set())
        return any(criticality.get(other, (INFINITE,))[0] < margin for other in around)

    def plan(self, name, entry, criticality):
        net = self.block.findNet(name)
        driven = drivers_have_diffusion(net)
        setup, _ = criticality.get(name, (INFINITE, INFINITE))
        work = Work(name, dict(entry["pins"]), dict(entry["layers"]), set(entry["checkers"]),
                    driven, setup < 0)
        work.near = self.near_margin(name, criticality)
        work.promoted = name in self.replay_refused
        self.ranked_nets += work.ranked
        work.candidates = candidates_for(self.block, entry, driven, self.low, self.high)
        work.order = list(work.candidates)
        self.works[name] = work
        return work

    def run(self):
        context = self.context
        started = time.monotonic()
        found, deck = start_check(context)
        start_counts = counts(found)
        by_net = collect(context, found)
        criticality = context.timing.criticality()
        for name in sorted(by_net):
            if name in context.dont_touch:
                continue
            self.plan(name, by_net[name], criticality)

        # between batches and stage ends OpenROAD's checker judges; the deck runs once more
        # at the end, on the nets the stage touched
        for attempt in range(2):
            self.rounds(criticality)
            timing = context.timing.stage_end(STAGE)
            suspects = set(id(record) for record in (getattr(timing, "suspects", None) or []))
            for batch in self.batches:
                if batch.get("undone") or not suspects & {id(r) for r in batch["records"]}:
                    continue
                self.undo_batch(batch, "suspect at the stage end")
                for member in batch["members"]:
                    work = member.work
                    work.done = False
                    if id(member.record) in suspects:
                        self.advance(work, "timing", "undone at the stage end for timing")
            if not self.batches:
                break
            current = checker_violations(context, self.folder, f"end{attempt + 1}_openroad",
                                         self.touched())
            self.reopen(current, "a checker still flags the net after the change")
            again = any(not work.done and work.candidates for work in self.works.values())
            if not again and not suspects:
                break
            if attempt == 1 and suspects:
                # the limits left for the later stages come from the block as the stage leaves it
                context.timing.stage_end(STAGE)
        if self.batches:
            final = find_violations(context, self.folder, "end", deck, self.touched())
            self.reopen(final, "a checker still flags the net at the end of the stage")
        else:
            final = dict(found)

        left = collect(context, final)
        for name, entry in sorted(left.items()):
            work = self.works.get(name)
            if name in context.dont_touch:
                blocker, detail = "dont_touch", "the net is dont-touch, so no edit may touch it"
            elif work is None:
                blocker, detail = "unsupported", "the violation appeared after the last round"
            else:
                blocker = work.blocker or "rule"
                detail = work.note or "no candidate cleared the violation"
                if blocker == "timing" and work.conflicts:
                    detail += f"; it conflicted with {', '.join(sorted(work.conflicts))}"
            self.leave(name, entry, blocker, detail)
        # with no router call the wires are as they came, and so is the router's count
        router_drc = None
        if self.batches:
            checked = time.monotonic()
            router_drc = routing.check_drc(context, self.route_folder, "final_check")
            self.check_seconds += time.monotonic() - checked

        applied = context.changes.applied(STAGE)
        seconds = time.monotonic() - started
        return {
            "start": start_counts,
            "end": counts(final),
            "diodes": {"count": self.diodes, "area_um2": round(self.diode_area, 3),
                       "limit_um2": round(self.budget, 3),
                       "cell_area_um2": round(self.cell_area, 3)},
            "changes": {kind: sum(1 for record in applied if record.kind == kind)
                        for kind in ("diode", "layer_jump", "reroute")},
            "undone": sum(1 for record in context.changes.records
                          if record.stage == STAGE and record.status == "undone"),
            "ranked": self.ranked_nets,
            "policy": self.policy_figures(applied),
            "router_calls": self.router_calls,
            "reroute_seconds": round(self.router_seconds, 1),
            "router_check_seconds": round(self.check_seconds, 1),
            "router_drc": router_drc,
            "dont_touch_restored": sorted(self.restored),
            "leftovers": sum(1 for leftover in context.leftovers if leftover.stage == STAGE),
            "seconds": round(seconds, 1),
            "seconds_without_router": round(seconds - self.router_seconds - self.check_seconds, 1),
        }

    def policy_figures(self, applied):
        figures = dict(self.policy)
        kept = [self.applied_keys[record.id] for record in applied if record.id in self.applied_keys]
        figures["intruding"] = sum(1 for key in kept if key[1] >= 1)
        figures["hold_costing"] = sum(1 for key in kept if key[2] >= 1)
        timing = self.context.timing
        ledger = timing.ledger_figures() if hasattr(timing, "ledger_figures") else {}
        lowered = timing.limits_lowered() if hasattr(timing, "limits_lowered") else {}
        figures["scenes"] = {scene: {"spent": entry["spent"].get(STAGE, 0.0),
                                     "limits_lowered": lowered.get(scene, 0)}
                             for scene, entry in ledger.items()}
        return figures

    def reopen(self, found, reason):
        """Nets the stage took as done that a checker still flags go on to their next
        candidate."""
        for name, entry in collect(self.context, found).items():
            work = self.works.get(name)
            if work is None or not work.done:
                continue
            work.done = False
            work.pins, work.layers = dict(entry["pins"]), dict(entry["layers"])
            work.checkers |= entry["checkers"]
            self.advance(work, "rule", reason)

    def touched(self):
        """Every net whose wire or pins a record of the stage changed, kept or not."""
        found = set()
        for record in self.context.changes.records:
            if record.stage == STAGE:
                found.update(record.nets)
                found.update(record.after.get("wires", {}))
                if record.kind == "diode":
                    found.add(record.objects["net"])
        return found

    def leave(self, name, entry, blocker, detail):
        pins = [self.block.findITerm(pin) for pin in entry["pins"]]
        if (blocker in ("no_space", "rule") and pins
                and all(pin is not None and pin.getInst().getMaster().isBlock() for pin in pins)):
            blocker = "macro"
        self.context.leave(Leftover(kind="antenna", objects={
            "net": name, "pins": sorted(entry["pins"]), "layers": sorted(entry["layers"]),
            "checkers": sorted(entry["checkers"])}, blocker=blocker, detail=detail, stage=STAGE))


def reroute_record(changes, stage, objects, result, names, around):
    """One record for the nets in names that a router call moved: their wires before and
    after, and the nets beside either."""
    record = ChangeRecord(
        id=changes.new_id(stage), stage=stage, kind="reroute", objects=objects,
        expect={"wires": {name: result.before[name]["digest"] for name in names}},
        after={"wires": {name: result.moved[name] for name in names}},
        nets=names,
        affected_nets=sorted(set(names).union(*(around.get(name, set()) for name in names))))
    EDITORS["reroute"].keep(record, {name: result.before[name] for name in names})
    return record


def run(context):
    return Stage(context).run()


# editors

class WireEditor(Editor):
    """Records whose change is the wires of their nets."""

    def __init__(self):
        self.before = {}

    def keep(self, record, states):
        self.before.setdefault(record.id, {}).update(states)

    def check(self, context, record):
        block = context.block
        for name, expected in record.expect.get("wires", {}).items():
            net = block.findNet(name)
            if net is None:
                raise Rejected(f"net missing: {name}")
            wires.check_digest(net, expected)

    def apply_wires(self, context, record, instances=()):
        """Write the record's wires; those that short or crowd another net are taken
        back and the record is rejected."""
        from .. import netcheck

        block = context.block
        check = netcheck.for_context(context)
        saved = {}
        before = {}
        for name in record.after.get("wires", {}):
            net = block.findNet(name)
            saved[name] = wires.state(block, net)
            before[name] = wires.shapes(net)
        try:
            added = []
            for name, state in sorted(record.after.get("wires", {}).items()):
                net = block.findNet(name)
                wires.restore(block, net, state)
                added += netcheck.added_rows(before[name], wires.shapes(net))
            check.screen(record, added, sorted(saved), instances)
        except Rejected:
            for name, state in sorted(saved.items()):
                wires.restore(block, block.findNet(name), state)
            raise
        routing.refresh_index(context, saved)
        self.keep(record, saved)

    def apply(self, context, record):
        self.check(context, record)
        self.apply_wires(context, record)

    def undo(self, context, record):
        block = context.block
        saved = self.before.get(record.id, {})
        for name, state in sorted(saved.items()):
            wires.restore(block, block.findNet(name), state)
        routing.refresh_index(context, saved)


@editor("reroute")
class RerouteEditor(WireEditor):
    pass


@editor("layer_jump")
class LayerJumpEditor(WireEditor):
    pass


@editor("diode")
class DiodeEditor(WireEditor):
    def apply(self, context, record):
        block = context.block
        objects = record.objects
        net = block.findNet(objects["net"])
        if net is None:
            raise Rejected(f"net missing: {objects['net']}")
        if block.findITerm(objects["pin"]) is None:
            raise Rejected(f"net missing: pin {objects['pin']}")
        diode = record.after["instance"]
        if block.findInst(diode["name"]) is not None:
            raise Rejected(f"site taken: {diode['name']} exists")
        for row in record.expect.get("fillers", []):
            inst = block.findInst(row["name"])
            if inst is None or filler_row(inst) != row:
                raise Rejected(f"site taken: filler {row['name']} is not where it was")
        from .. import netcheck

        self.check(context, record)
        check = netcheck.for_context(context)
        for row in record.expect.get("fillers", []):
            drop(context, row["name"])
        inst = put(context, diode)
        for row in record.after.get("fillers", []):
            put(context, row)
        connect_supplies(block, inst, diode.get("supplies", {}))
        inst.findITerm(diode["pin"]).connect(net)
        reindex(context, inst)

        # the diode's pins against other nets' wires, then its net's new wires
        supplies = sorted(set(diode.get("supplies", {}).values()))
        try:
            check.screen(record, netcheck.instance_rows(check.index, inst.getName()),
                         [net.getName(), *supplies], [inst.getName()], netcheck.ROUTED_KINDS)
            self.apply_wires(context, record, [inst.getName()])
        except Rejected:
            self.unplace(context, record)
            raise

    def undo(self, context, record):
        super().undo(context, record)
        self.unplace(context, record)

    def unplace(self, context, record):
        block = context.block
        for row in record.after.get("fillers", []):
            if block.findInst(row["name"]) is not None:
                drop(context, row["name"])
        inst = block.findInst(record.after["instance"]["name"])
        if inst is not None:
            for iterm in inst.getITerms():
                if iterm.getNet() is not None:
                    iterm.disconnect()
            drop(context, inst.getName())
        for row in record.expect.get("fillers", []):
            put(context, row)

    def timing_edits(self, context, record):
        diode = record.after["instance"]
        return [{"op": "make_instance", "instance": diode["name"], "master": diode["master"]},
                {"op": "connect", "instance": diode["name"], "pin": diode["pin"],
                 "net": record.objects["net"]}]
