import json
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

from . import wires
from .errors import CheckFailed, Rejected
from .wires import digest as wire_digest
from .wires import items_of as wire_items

SIGNAL_TYPES = ("SIGNAL", "CLOCK")

WORKER_TIMEOUT_SECONDS = 6 * 3600
MIN_LAYER_SHARE = 0.01
# longest guide the detailed router is given, in gcells (its own worker tile is 7 by 7)
GUIDE_PIECE_GCELLS = 7


@dataclass
class RouteJob:
    net: str
    min_layer: str
    max_layer: str


@dataclass
class RouteResult:
    moved: dict = field(default_factory=dict)
    before: dict = field(default_factory=dict)
    guides: dict = field(default_factory=dict)
    old_guides: dict = field(default_factory=dict)
    drc: int = 0
    seconds: float = 0.0
    dont_touch_moved: list = field(default_factory=list)
    unrouted: list = field(default_factory=list)
    restored: list = field(default_factory=list)
    shapes: dict = field(default_factory=dict)
    log: str = ""


def routed_nets(block):
    return [net for net in block.getNets()
            if net.getSigType() in SIGNAL_TYPES and not net.isSpecial()]


def digests(block):
    return {net.getName(): wire_digest(wire_items(net)) for net in routed_nets(block)}


def save(block, names):
    found = {}
    for name in names:
        net = block.findNet(name)
        if net is not None:
            found[name] = wires.state(block, net)
    return found


def guides_of(net):
    rows = []
    for guide in net.getGuides():
        box = guide.getBox()
        via = guide.getViaLayer()
        rows.append([guide.getLayer().getName(), via.getName() if via else "",
                     box.xMin(), box.yMin(), box.xMax(), box.yMax(), bool(guide.isCongested()),
                     bool(guide.isJumper()), bool(guide.isConnectedToTerm())])
    return rows


def set_guides(block, net, rows):
    import odb

    tech = block.getDb().getTech()
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
    for layer, via, x1, y1, x2, y2, congested, jumper, term in rows:
        via_layer = tech.findLayer(via) if via else tech.findLayer(layer)
        guide = odb.dbGuide.create(net, tech.findLayer(layer), via_layer,
                                   odb.Rect(x1, y1, x2, y2), congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(term)


def signal_layers(context):
    """Layer range of the signal router: the kit rule file's, else the block's own."""
    rules = context.rules
    if rules is not None and rules.has("router.signal_layers"):
        low, high = rules.value("router.signal_layers")
        return low, high
    return inferred_layers(context.block)


def inferred_layers(block):
    """Lowest layer that carries a fair share of the signal wire, and the highest routing
    layer below the block's power stripes and rings (or its highest signal layer where
    none lies above). Metal1 pin hookups and via pads of the grid are left out."""
    tech = block.getDb().getTech()
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
              if layer.getType() == "ROUTING"}
    lengths = {}
    for net in routed_nets(block):
        wire = net.getWire()
        if wire is None:
            continue
        layer, last = None, None
        for item in wire_items(net):
            if item[0] in ("path", "junction", "short", "vwire"):
                layer = item[1] if item[0] in ("path", "short", "vwire") else layer
                last = None
            elif item[0] in ("point", "point_ext"):
                if last is not None and layer is not None:
                    lengths[layer] = lengths.get(layer, 0) + abs(item[1] - last[0]) + abs(item[2] - last[1])
                last = (item[1], item[2])
            elif item[0] in ("via", "tech_via"):
                last = None
    total = sum(lengths.values())
    if total == 0:
        raise CheckFailed("the block has no signal wire, so the router's layers are unknown")
    used = [name for name, length in lengths.items() if length >= MIN_LAYER_SHARE * total]
    strap_levels = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if (not box.isVia() and layer is not None and layer.getName() in levels
                        and box.getWireShapeType() in ("STRIPE", "RING")):
                    strap_levels.add(levels[layer.getName()])
    low = min(levels[name] for name in used)
    high = max(levels[name] for name in used)
    above = sorted(level for level in strap_levels if level > high)
    if above:
        high = above[0] - 1
    by_level = {level: name for name, level in levels.items()}
    return by_level[low], by_level[high]


def layer_above(block, name, steps=1):
    tech = block.getDb().getTech()
    level = tech.findLayer(name).getRoutingLevel() + steps
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() == level:
            return layer.getName()
    return None


def level(block, name):
    return block.getDb().getTech().findLayer(name).getRoutingLevel()


def route(context, jobs, folder, label, fixed=()):
    """Reroute the nets of jobs in a router process of their own and bring every net
    that moved into the database. The router works on a copy written just before, so
    the coordinator's database stays the only state and a router failure leaves it as
    it was. Nets in fixed are held like dont-touch nets for this call only."""
    import odb

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    block = context.block
    low, high = signal_layers(context)
    started = time.monotonic()

    copy = folder / f"{label}.odb"
    odb.write_db(context.db, str(copy))
    groups = {}
    for job in jobs:
        groups.setdefault((job.min_layer, job.max_layer), []).append(job.net)
    request = {
        "odb": str(copy),
        "threads": context.settings.threads,
        "layers": [low, high],
        "groups": [{"layers": list(key), "nets": sorted(nets)} for key, nets in sorted(groups.items())],
        "dont_touch": sorted(context.dont_touch),
        "fixed": sorted(set(fixed) - set(context.dont_touch)),
        "drc": str(folder / f"{label}.drc.rpt"),
        "result": str(folder / f"{label}.json"),
        "guide_piece_gcells": GUIDE_PIECE_GCELLS,
    }
    request_path = folder / f"{label}.request.json"
    request_path.write_text(json.dumps(request, indent=1))
    log_path = folder / f"{label}.log"
    root = Path(__file__).resolve().parent.parent
    runner = folder / "router_worker.py"
    runner.write_text(f"import sys\nsys.path.insert(0, {str(root)!r})\n"
                      "from trefoil.routing import main\nmain(sys.argv[1])\n")
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(["openroad", "-python", "-exit", str(runner),
                                      str(request_path)],
                                     stdout=log, stderr=subprocess.STDOUT,
                                     timeout=WORKER_TIMEOUT_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"router timed out, see {log_path}") from None
    result_path = Path(request["result"])
    if process.returncode != 0 or not result_path.is_file():
        raise CheckFailed(f"router failed (status {process.returncode}), see {log_path}")
    answer = json.loads(result_path.read_text())
    copy.unlink()

    result = RouteResult(drc=answer["drc"], log=str(log_path), unrouted=answer["unrouted"],
                         restored=answer["restored"])
    names = sorted(answer["moved"])
    result.before = save(block, names)
    result.old_guides = {name: guides_of(block.findNet(name)) for name in names
                         if block.findNet(name) is not None}
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise CheckFailed(f"router returned an unknown net {name}")
        state = answer["moved"][name]
        old = wires.shapes(net)
        wires.restore(block, net, state)
        set_guides(block, net, answer["guides"].get(name, []))
        result.moved[name] = state
        result.guides[name] = answer["guides"].get(name, [])
        result.shapes[name] = (old, wires.shapes(net))
    refresh_index(context, names)
    result.dont_touch_moved = sorted(set(names) & context.dont_touch)
    result.seconds = time.monotonic() - started
    note_call(context, label, request, answer, result, log_path)
    return result


ITERATION = re.compile(r"Start (\d+)\w\w ([a-z ]+) iteration")
STEP_TIME = re.compile(r"DRT-0267\] cpu time = (\d+):(\d+):(\d+), elapsed time = (\d+):(\d+):(\d+)")


def iterations(log_path):
    """The detailed router's iterations as [number, kind, elapsed s, cpu s], from its log."""
    found, current = [], None
    for line in Path(log_path).read_text(errors="replace").splitlines():
        if match := ITERATION.search(line):
            current = [int(match[1]), match[2]]
        elif current is not None and (match := STEP_TIME.search(line)):
            hours, minutes, seconds = (int(value) for value in match.groups()[3:])
            cpu_hours, cpu_minutes, cpu_seconds = (int(value) for value in match.groups()[:3])
            found.append(current + [hours * 3600 + minutes * 60 + seconds,
                                    cpu_hours * 3600 + cpu_minutes * 60 + cpu_seconds])
            current = None
    return found


def note_call(context, label, request, answer, result, log_path):
    """One line of the report's router part for each call."""
    passes = iterations(log_path)
    slowest = max(passes, key=lambda item: item[2]) if passes else None
    router = answer.get("seconds") if isinstance(answer.get("seconds"), dict) else {}
    context.figures.setdefault("router", []).append({
        "stage": context.clocks[-1].name if context.clocks else "",
        "call": label,
        "nets": sum(len(group["nets"]) for group in request["groups"]),
        "moved": len(result.moved),
        "seconds": round(result.seconds, 1),
        "global_seconds": round(float(router.get("global", 0.0)), 1),
        "detailed_seconds": round(float(router.get("detailed", 0.0)), 1),
        "iterations": len(passes),
        "slowest_iteration": f"{slowest[0]} {slowest[1]}" if slowest else "",
        "slowest_seconds": slowest[2] if slowest else 0,
    })


def undo(context, result):
    """Put every net the router moved back as it was."""
    block = context.block
    for name, state in result.before.items():
        net = block.findNet(name)
        wires.restore(block, net, state)
        set_guides(block, net, result.old_guides.get(name, []))
    refresh_index(context, result.before)


def redo(context, result):
    """Bring back every net of a call that undo put back."""
    block = context.block
    for name, state in result.moved.items():
        net = block.findNet(name)
        wires.restore(block, net, state)
        set_guides(block, net, result.guides.get(name, []))
    refresh_index(context, result.moved)


def refresh_index(context, names):
    """Bring the shape index, where one is built, to the nets' wires as they now stand."""
    index = getattr(context, "shapes", None)
    if index is None:
        return
    for name in names:
        net = context.block.findNet(name)
        if net is not None:
            index.refresh_net(net)


def drc_count(path):
    path = Path(path)
    if not path.is_file():
        raise CheckFailed(f"router wrote no DRC report {path}")
    count = 0
    for line in path.read_text().splitlines():
        if line.startswith("violation type:"):
            count += 1
    return count


def check_drc(context, folder, label):
    """The router's own check on the whole block, in a process of its own."""
    import odb

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / f"{label}.odb"
    odb.write_db(context.db, str(copy))
    report = folder / f"{label}.drc.rpt"
    script = folder / f"{label}.tcl"
    low, high = signal_layers(context)
    script.write_text(f"read_db {copy}\nset_thread_count {context.settings.threads}\n"
                      f"set_routing_layers -signal {low}-{high} -clock {low}-{high}\n"
                      f"drt::check_drc -output_file {report}\n")
    log_path = folder / f"{label}.log"
    with open(log_path, "w") as log:
        process = subprocess.run(["openroad", "-no_init", "-exit", str(script)], stdout=log,
                                 stderr=subprocess.STDOUT, timeout=WORKER_TIMEOUT_SECONDS)
    copy.unlink()
    if process.returncode != 0:
        raise CheckFailed(f"the router's check failed, see {log_path}")
    return drc_count(report)


def cut_points(lines, low, high, step):
    inside = [line for line in lines if low < line < high]
    return [low] + inside[step - 1::step] + [high] if step > 0 else [low, high]


def split_guides(block, step):
    """Cut every guide longer than step gcells at gcell lines, so that the detailed router's
    guides-tiles pass, which routes the union of the guides under each marker in one
    worker, gets tiles near the marker instead of whole channels. The guide preprocessor
    merges the pieces again for routing. Returns the guides as they were, by net."""
    grid = block.getGCellGrid()
    columns, rows = list(grid.getGridX()), list(grid.getGridY())
    original = {}
    for net in routed_nets(block):
        guides = guides_of(net)
        pieces = []
        for layer, via, x1, y1, x2, y2, congested, jumper, term in guides:
            if x2 - x1 >= y2 - y1:
                cuts = cut_points(columns, x1, x2, step)
                pieces += [[layer, via, a, y1, b, y2, congested, jumper, term]
                           for a, b in zip(cuts, cuts[1:])]
            else:
                cuts = cut_points(rows, y1, y2, step)
                pieces += [[layer, via, x1, a, x2, b, congested, jumper, term]
                           for a, b in zip(cuts, cuts[1:])]
        if len(pieces) != len(guides):
            original[net.getName()] = guides
            set_guides(block, net, pieces)
    return original


def worker(request_path):
    import odb
    import openroad

    request = json.loads(Path(request_path).read_text())
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(request["odb"])
    block = design.getBlock()
    router = design.getGlobalRouter()
    evaluate = design.evalTclString
    evaluate(f"set_thread_count {request['threads']}")
    before = digests(block)
    before_shapes = {net.getName(): wires.shapes(net) for net in routed_nets(block)}

    # the router honours neither flag, so dont-touch nets are compared afterwards too
    kept_wires = {}
    for name in request["dont_touch"] + request.get("fixed", []):
        net = block.findNet(name)
        if net is not None:
            net.setDoNotTouch(True)
            net.setWireType("FIXED")
            kept_wires[name] = wires.state(block, net)

    # the global router keeps every net it was given, so a later group routes the
    # earlier ones again with its own layers; each group's guides are kept aside
    started = time.monotonic()
    kept = {}
    for group in request["groups"]:
        low, high = group["layers"]
        evaluate(f"set_routing_layers -signal {low}-{high} -clock {low}-{high}")
        for name in group["nets"]:
            net = block.findNet(name)
            if net is None:
                raise SystemExit(f"no net {name}")
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
            router.addNetToRoute(net)
        evaluate("global_route -allow_congestion -verbose")
        for name in group["nets"]:
            kept[name] = guides_of(block.findNet(name))
    for name, rows in kept.items():
        set_guides(block, block.findNet(name), rows)
    global_seconds = time.monotonic() - started

    whole = {}
    if request.get("guide_piece_gcells", 0) > 0:
        whole = split_guides(block, request["guide_piece_gcells"])

    low, high = request["layers"]
    evaluate(f"set_routing_layers -signal {low}-{high} -clock {low}-{high}")
    started = time.monotonic()
    evaluate(f"detailed_route -output_drc {request['drc']} -verbose 1")
    detailed_seconds = time.monotonic() - started

    # the router redraws the pin connections of some nets on every call, dont-touch ones
    # among them; those are put back, and the block is checked again as it then stands
    restored = []
    for name, state in kept_wires.items():
        net = block.findNet(name)
        if wire_digest(wire_items(net)) == state["digest"]:
            continue
        if not wires.same_geometry(before_shapes.get(name, []), wires.shapes(net)):
            restored.append(name)
        wires.restore(block, net, state)
    drc_report = request["drc"]
    if restored:
        drc_report = f"{request['drc']}.restored"
        evaluate(f"drt::check_drc -output_file {drc_report}")

    # the detailed router rewrites some wires it did not move, in another order;
    # those keep their old encoding and are not counted as moved
    moved, guides, unrouted, rewritten = {}, {}, [], []
    for net in routed_nets(block):
        name = net.getName()
        items = wire_items(net)
        if wire_digest(items) == before.get(name):
            continue
        if items and wires.same_geometry(before_shapes.get(name, []), wires.shapes(net)):
            rewritten.append(name)
            continue
        moved[name] = wires.state(block, net)
        guides[name] = whole.get(name) or guides_of(net)
        if not items:
            unrouted.append(name)
    answer = {"moved": moved, "guides": guides, "unrouted": unrouted, "rewritten": rewritten,
              "restored": restored, "drc": drc_count(drc_report),
              "seconds": {"global": global_seconds, "detailed": detailed_seconds}}
    Path(request["result"]).write_text(json.dumps(answer))


def main(request_path):
    try:
        worker(request_path)
    except Rejected as error:
        print(f"router worker: {error.reason}", file=sys.stderr)
        sys.exit(1)
