import re
import subprocess
import time
from pathlib import Path

import numpy as np

from . import shapes, wires
from .errors import CheckFailed, Rejected

# shapes of other owners that a written shape is held against
METAL_KINDS = np.array([shapes.WIRE, shapes.VIA, shapes.PIN, shapes.OBS, shapes.SPECIAL])
ROUTED_KINDS = np.array([shapes.WIRE, shapes.VIA])
TOTALS = {"records": 0, "shapes": 0, "rejected": 0, "seconds": 0.0, "index_seconds": 0.0}


class Fault(Rejected):
    def __init__(self, reason, detail):
        super().__init__(reason)
        self.detail = detail


class NetCheck:
    """The spacing of shapes that a replayed record writes to the shapes of other
    nets in the shape index: the LEF's spacing table on metal layers, the kit's
    cut spacing on cut layers."""

    def __init__(self, context):
        from .layout import CUTS
        from .stages.vias import SpacingTable, read_cut_rules

        started = time.monotonic()
        self.context = context
        self.index = shapes.index_for(context)
        TOTALS["index_seconds"] += time.monotonic() - started
        tech = context.block.getTech()
        self.tables = {layer.getName(): SpacingTable(layer) for layer in tech.getLayers()
                       if layer.getType() == "ROUTING"}
        self.cuts = {}
        for cut in CUTS:
            if tech.findLayer(cut) is not None:
                rules = read_cut_rules(context.rules, tech, cut)
                self.cuts[cut] = (rules.spacing, rules.names.get("spacing", f"{cut} spacing"))

    def screen(self, record, rows, nets, instances=(), kinds=METAL_KINDS):
        """Raise Fault when a shape in rows (layer, x0, y0, x1, y1) shorts or comes too
        close to a shape of kinds whose owner is neither one of nets nor one of instances."""
        started = time.monotonic()
        TOTALS["records"] += 1
        TOTALS["shapes"] += len(rows)
        try:
            self._screen(record, rows, nets, instances, kinds)
        except Fault as fault:
            TOTALS["rejected"] += 1
            self.context.log.info("net check: %s rejected, %s", record.id, fault.detail)
            raise
        finally:
            TOTALS["seconds"] += time.monotonic() - started

    def _screen(self, record, rows, nets, instances, kinds):
        owners = self.index.owners
        mine = [owners.find("net", name) for name in nets]
        mine += [owners.find("instance", name) for name in instances]
        mine = np.array([owner for owner in mine if owner is not None], np.int64)
        by_layer = {}
        for layer, *box in rows:
            by_layer.setdefault(layer, []).append(box)
        faults = []
        for layer, boxes in sorted(by_layer.items()):
            found = self.index.layers.get(layer)
            if found is None:
                continue
            table = self.tables.get(layer)
            if table is not None:
                reach = table.largest
            elif layer in self.cuts:
                reach, rule = self.cuts[layer]
            else:
                continue
            boxes = np.array(boxes, np.int64).reshape(-1, 4)
            query, shape = found.join(boxes, reach)
            keep = ~np.isin(found.owner[shape], mine) & np.isin(found.kind[shape], kinds)
            query, shape = query[keep], shape[keep]
            if not len(query):
                continue
            new, other = boxes[query], found.box[shape]
            dx = np.maximum(0, np.maximum(other[:, 0] - new[:, 2], new[:, 0] - other[:, 2]))
            dy = np.maximum(0, np.maximum(other[:, 1] - new[:, 3], new[:, 1] - other[:, 3]))
            distance = np.hypot(dx, dy)
            short = distance == 0
            if table is not None:
                x_run = np.minimum(new[:, 2], other[:, 2]) - np.maximum(new[:, 0], other[:, 0])
                y_run = np.minimum(new[:, 3], other[:, 3]) - np.maximum(new[:, 1], other[:, 1])
                run = np.where(dx > 0, np.where(dy > 0, -1, y_run), x_run)
                width = np.maximum(np.minimum(new[:, 2] - new[:, 0], new[:, 3] - new[:, 1]),
                                   np.minimum(other[:, 2] - other[:, 0], other[:, 3] - other[:, 1]))
                need = table.lookup(width, run)
                reason = "metal spacing"
            else:
                need = np.full(len(query), reach)
                reason = rule
            # spacing to pins, obstructions and supply straps is the cells' and the grid's
            # own, which the router's check judges with their context
            routed = np.isin(found.kind[shape], ROUTED_KINDS)
            close = ~short & routed & (distance < need)
            for pick, why in ((short, "metal short"), (close, reason)):
                for at in np.nonzero(pick)[0].tolist():
                    owner = int(found.owner[shape[at]])
                    faults.append((why != "metal short", why, layer, owner,
                                   int(found.kind[shape[at]]), new[at].tolist(),
                                   int(distance[at]), int(need[at])))
        faults = [fault for fault in faults if not self.replaced_later(record, fault)]
        if faults:
            faults.sort(key=lambda fault: fault[0])
            _, why, layer, owner, _, box, distance, need = faults[0]
            raise Fault(f"illegal: {why}", f"{why} to {owners.describe(owner)} on {layer} at "
                        f"{box} ({distance} against {need} dbu)")

    def replaced_later(self, record, fault):
        """Whether the other net's wire that the fault meets is replaced by a later record of
        the list, which expects it exactly as it stands. The records of one router call
        each carry their own net, so until the last of them applies, a new wire can lie on
        a mate's old one; the later record's new wire is then held against this one."""
        plan = getattr(self.context, "net_plan", None)
        owner, kind = fault[3], fault[4]
        if plan is None or kind not in (shapes.WIRE, shapes.VIA):
            return False
        owners = self.index.owners
        if owners.kinds[owner] != "net":
            return False
        name = owners.names[owner]
        here = plan["position"].get(record.id)
        later = [entry for entry in plan["rewrites"].get(name, [])
                 if here is not None and entry[0] > here]
        if not later:
            return False
        net = self.context.block.findNet(name)
        if net is None or wires.digest(wires.items_of(net)) != later[0][2]:
            return False
        self.context.log.info("net check: %s meets the wire of %s that %s replaces", record.id,
                              name, later[0][1])
        plan["waived"].setdefault(later[0][1], set()).add(record.id)
        return True


def plan(context, records):
    """Note, for a list about to be replayed, where each record stands and which later
    records replace the wire of each net, with the digest they expect."""
    position = {}
    rewrites = {}
    for number, record in enumerate(records):
        position[record.id] = number
        for name, digest in record.expect.get("wires", {}).items():
            if name in record.after.get("wires", {}):
                rewrites.setdefault(name, []).append((number, record.id, digest))
    context.net_plan = {"position": position, "rewrites": rewrites, "waived": {}}


def rejected(context, record):
    """Log the records that were kept because this one, now rejected, was to replace the
    wire they meet; they stay on that wire."""
    plan = getattr(context, "net_plan", None)
    kept = sorted(plan["waived"].get(record.id, ())) if plan else []
    if kept:
        context.log.warning("net check: %s is rejected, so %s stay on the wire it was to "
                            "replace", record.id, ", ".join(kept))


def for_context(context):
    """The context's net check, built with the shape index on first use."""
    found = getattr(context, "net_check", None)
    if found is None or found.index is not getattr(context, "shapes", None):
        found = NetCheck(context)
        context.net_check = found
    return found


def added_rows(before, after):
    """Rows of after that before does not hold."""
    old = set(map(tuple, before))
    return [row for row in map(tuple, after) if row not in old]


def instance_rows(index, name):
    """(layer, box) rows of a placed instance's pins and obstructions, from the index."""
    owner = index.owners.find("instance", name)
    rows = []
    for layer, ids in index.instance_shapes.get(owner, []):
        if layer == shapes.CELL_LAYER:
            continue
        found = index.layers[layer]
        ids = np.asarray(ids, np.int64)
        ids = ids[found.alive[ids]]
        rows += [(layer, *box) for box in found.box[ids].tolist()]
    return rows


# the router's check between nets

MARKER = re.compile(r"violation type: (.*)\s+srcs:(.*)\s+(?:comment:.*\s+)?"
                    r"bbox = \((.*?),(.*?)\) - \((.*?),(.*?)\) on Layer (\S+)")
CHECK_MINUTES = 60
START_MARKERS = {}


def router_script(source, threads, layers, box, report):
    """Tcl for the router's check of one block file over box (no area: the whole block)."""
    if isinstance(source, (list, tuple)):
        lefs, def_file = source
        lines = [f"read_lef {{{lef}}}" for lef in lefs] + [f"read_def {{{def_file}}}"]
    else:
        lines = [f"read_db {{{source}}}"]
    low, high = layers
    # a block read without routing tracks or a global routing grid gets the LEF's tracks and
    # a grid of 15 of them, as the flow makes them, since the check needs both
    lines += ["set block [ord::get_db_block]",
              "set tracks 1",
              "foreach layer [[ord::get_db_tech] getLayers] {",
              '    if {[$layer getType] eq "ROUTING" && [$block findTrackGrid $layer] eq "NULL"} {',
              "        set tracks 0",
              "    }",
              "}",
              "if {!$tracks} { make_tracks }",
              'if {[$block getGCellGrid] eq "NULL"} {',
              "    set grid [odb::dbGCellGrid_create $block]",
              "    set die [$block getDieArea]",
              f"    set step [expr {{max(1, min(15 * [[[ord::get_db_tech] findLayer {low}] getPitch], "
              "[$die dx] / 2, [$die dy] / 2))}]",
              "    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step",
              "    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step",
              "}",
              f"set_thread_count {threads}",
              f"set_routing_layers -signal {low}-{high} -clock {low}-{high}",
              f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {{{report}}} "
              "-marker_name trefoil",
              "set category [$block findMarkerCategory trefoil]",
              'puts "MARKERS [expr {$category eq {NULL} ? 0 : [$category getMarkerCount]}]"']
    return "\n".join(lines) + "\n"


def start_router_check(source, folder, label, threads, layers, box):
    """Start the router's check in a process of its own; wait with finish_router_check."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    report = folder / f"{label}.rpt"
    report.unlink(missing_ok=True)
    script = folder / f"{label}.tcl"
    script.write_text(router_script(source, threads, layers, box, report))
    log = folder / f"{label}.log"
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                       stdout=stream, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise CheckFailed("openroad is not installed, so the router's check cannot run") from None
    return process, report, log


def finish_router_check(job, dbu, minutes=CHECK_MINUTES):
    """The markers of a router check run; a run that fails or cannot be read fails."""
    process, report, log = job
    try:
        process.wait(timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckFailed(f"the router's check ran past {minutes} minutes; see {log}") from None
    counted = re.findall(r"^MARKERS (\d+)$", log.read_text(), re.MULTILINE)
    if process.returncode != 0 or not counted:
        raise CheckFailed(f"the router's check failed (exit {process.returncode}); see {log}")
    markers = read_router_report(report, dbu) if int(counted[-1]) else []
    if len(markers) != int(counted[-1]):
        raise CheckFailed(f"{report} holds {len(markers)} markers where the router counted "
                          f"{counted[-1]}")
    return markers


def read_router_report(path, dbu):
    from .drc import Marker

    path = Path(path)
    if not path.is_file():
        raise CheckFailed(f"the router's check wrote no report {path}")
    markers = []
    for kind, sources, x0, y0, x1, y1, layer in MARKER.findall(path.read_text()):
        box = tuple(int(round(float(value) * dbu)) for value in (x0, y0, x1, y1))
        # the sources keep the database's escapes, as the records' net names do
        names = " ".join(sorted(sources.split()))
        markers.append(Marker(f"{kind.strip()}/{layer}", box, names))
    return markers


def marker_key(marker):
    return (marker.rule, marker.text, tuple(marker.box))


def marker_nets(marker):
    return {name[4:] for name in marker.text.split() if name.startswith("net:")}


def checked_box(records, die, dbu):
    """The bounding box of the deck's windows around the records, () when there are none,
    or None for the whole block when it covers more than half of it."""
    from . import drc

    point = int(round(drc.POINT_UM * dbu))
    halo = int(round(drc.HALO_UM * dbu))
    low_x = low_y = high_x = high_y = None
    for record in records:
        for x0, y0, x1, y1 in drc.record_boxes(record, point):
            if low_x is None:
                low_x, low_y, high_x, high_y = x0, y0, x1, y1
                continue
            low_x, low_y = min(low_x, x0), min(low_y, y0)
            high_x, high_y = max(high_x, x1), max(high_y, y1)
    if low_x is None:
        return ()
    box = (max(low_x - halo, die[0]), max(low_y - halo, die[1]), min(high_x + halo, die[2]),
           min(high_y + halo, die[3]))
    whole = (die[2] - die[0]) * (die[3] - die[1])
    if (box[2] - box[0]) * (box[3] - box[1]) > drc.WHOLE_SHARE * whole:
        return None
    return box


def map_router_markers(markers, records, dbu, halo_um=0.5):
    """Each marker gets the records whose shapes it overlaps and, where it names nets,
    that change one of them."""
    from . import drc

    halo = int(round(halo_um * dbu))
    point = int(round(drc.POINT_UM * dbu))
    shapes_of = [(record, box) for record in records for box in drc.record_boxes(record, point)]
    for marker in markers:
        nets = marker_nets(marker)
        layer = marker.rule.split("/")[-1]
        marker.records = sorted({
            record.id for record, box in shapes_of
            if drc.overlaps(marker.box, box, halo)
            and record.objects.get("layer") in (None, layer)
            and (not nets or nets & {*record.nets, record.objects.get("net")})})
    return markers


def router_check(context, records, folder):
    """The router's check on the block as it stands, over the records' area, against the
    start's markers; the new markers with their records, and the figures."""
    import odb

    from .routing import signal_layers

    started = time.monotonic()
    settings = context.settings
    block = context.block
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    box = checked_box(records, (die.xMin(), die.yMin(), die.xMax(), die.yMax()), dbu)
    if box == ():
        return {"whole_block": False, "box": [], "start": 0, "now": 0, "new": [], "seconds": 0.0}
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    threads = settings.threads
    layers = signal_layers(context)
    whole = (0, 0, 0, 0)

    # the start's markers over the whole block, once; the block now over the records' area
    source = str(settings.odb) if settings.odb else ([str(lef) for lef in settings.lef],
                                                     str(settings.def_file))
    key = (str(source), layers)
    jobs = {}
    if key not in START_MARKERS:
        jobs["start"] = start_router_check(source, folder, "start", threads, layers, whole)
    copy = folder / "now.odb"
    odb.write_db(context.db, str(copy))
    jobs["now"] = start_router_check(copy, folder, "now", threads, layers, box or whole)
    try:
        found = {name: finish_router_check(job, dbu) for name, job in jobs.items()}
    finally:
        for process, _, _ in jobs.values():
            if process.poll() is None:
                process.kill()
        copy.unlink(missing_ok=True)
    if "start" in found:
        START_MARKERS[key] = found["start"]
    start = START_MARKERS[key]
    known = {marker_key(marker) for marker in start}
    new = [marker for marker in found["now"] if marker_key(marker) not in known]
    return {"whole_block": box is None, "box": list(box or ()), "start": len(start), "now": len(found["now"]),
            "new": map_router_markers(new, records, dbu),
            "seconds": round(time.monotonic() - started, 1)}
