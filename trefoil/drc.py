import bisect
import os
import re
import subprocess
import time
import xml.etree.ElementTree as ElementTree
from dataclasses import dataclass, field
from pathlib import Path

from .errors import CheckFailed

HALO_UM = 5.0
POINT_UM = 2.0
EDGE_UM = 1.0
WHOLE_SHARE = 0.5
TILE_UM = 250.0
BORDER_UM = 12.0
# rules of the main deck's back-end tables that every closing run must have run
BACK_END_RULES = {"M1.a", "M1.b", "M2.a", "V1.a", "TM2.a"}
START_MARKERS = {}
FINISHED = re.compile(r"KLayout DRC run for (tables '[\w ]+'|maximum ruleSet) completed")
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"


@dataclass
class Marker:
    rule: str
    box: tuple
    text: str = ""
    records: list = field(default_factory=list)

    def to_json(self):
        return {"rule": self.rule, "box": list(self.box), "records": list(self.records)}


# the deck

def deck_command(deck, gds, top, report, log, threads=1, feol=False):
    """The kit's main deck as sign-off runs its back-end half: flat, without the
    front-end tables unless asked for."""
    values = {"input": gds, "report": report, "topcell": top, "top_cell": top, "thr": threads,
              "threads": threads, "run_mode": "flat", "log": log, "no_recommended": "false"}
    if not feol:
        values["no_feol"] = "true"
    command = ["klayout", "-b", "-r", str(deck)]
    for key, value in values.items():
        command += ["-rd", f"{key}={value}"]
    return command


def start_deck(deck, gds, top, folder, name, threads=1, feol=False):
    if deck is None:
        raise CheckFailed("kit.drc_deck is not set, so the DRC deck cannot run")
    deck = Path(deck)
    if not deck.is_file():
        raise CheckFailed(f"no DRC deck at {deck}")
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    report = folder / f"{name}.lyrdb"
    report.unlink(missing_ok=True)
    log = folder / f"{name}.log"
    command = deck_command(deck, Path(gds).resolve(), top, report, os.devnull, threads, feol)
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError:
            raise CheckFailed("klayout is not installed") from None
    return process, report, log


def finish_deck(job, top, dbu, minutes=90):
    """Wait for a deck run and read its markers; a run that does not finish fails."""
    process, report, log = job
    try:
        process.wait(timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckFailed(f"the DRC deck ran past {minutes} minutes; see {log}") from None
    text = log.read_text()
    if process.returncode != 0 or not FINISHED.search(text):
        raise CheckFailed(f"the DRC deck stopped early (exit {process.returncode}); see {log}")
    missing = sorted(BACK_END_RULES - declared_rules(report))
    if missing:
        raise CheckFailed(f"the DRC deck declared no rule {', '.join(missing)}, so it is not the kit's "
                          f"main deck with its back-end tables; see {log}")
    return read_report(report, top, dbu)


def run_deck(deck, gds, top, folder, name, dbu, threads=1, feol=False, minutes=90):
    """Run the deck on one GDS and return its markers."""
    return finish_deck(start_deck(deck, gds, top, folder, name, threads, feol), top, dbu, minutes)


def declared_rules(path):
    """The rules a KLayout report lists, with or without markers."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckFailed(f"no readable DRC report at {path}: {error}") from None
    return {(name.text or "").strip("'\"") for name in root.iterfind(".//categories/category/name")}


def read_report(path, top, dbu):
    """Markers of a KLayout report database, boxes in database units."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckFailed(f"no readable DRC report at {path}: {error}") from None
    if root.findtext("top-cell") != top or root.find("items") is None:
        raise CheckFailed(f"{path} is no DRC report on {top}")
    markers = []
    for item in root.iterfind("items/item"):
        rule = (item.findtext("category") or "").strip("'\"")
        cell = (item.findtext("cell") or top).split(":")[0]
        if cell != top:
            raise CheckFailed(f"{path}: a marker of {rule} lies in cell {cell}, not in {top}")
        shapes = [value.text or "" for value in item.iterfind("values/value")]
        geometry = " ".join(text for text in shapes if not text.startswith("text:"))
        points = re.findall(rf"({NUMBER}),({NUMBER})", geometry)
        if not points:
            raise CheckFailed(f"{path}: a marker of {rule} has no shape that can be read")
        xs = [float(x) for x, _ in points]
        ys = [float(y) for _, y in points]
        box = (round(min(xs) * dbu), round(min(ys) * dbu), round(max(xs) * dbu), round(max(ys) * dbu))
        markers.append(Marker(rule, box, geometry[:200]))
    return markers


# windows around changes

def integer(value):
    return isinstance(value, int) and not isinstance(value, bool)


def record_boxes(record, reach):
    """Boxes around the places a change record names, in its objects, expect and after
    parts: rectangles under "rects", points under "point" or "points", instances (a
    master with x and y), and wires, each segment between two points of a path. Every
    point and segment is grown by reach."""
    found = []

    def grown(x0, y0, x1, y1):
        found.append((min(x0, x1) - reach, min(y0, y1) - reach, max(x0, x1) + reach, max(y0, y1) + reach))

    def wire(items):
        last = None
        for item in items:
            if item[0] in ("point", "point_ext") and len(item) >= 3 and integer(item[1]) and integer(item[2]):
                x, y = item[1], item[2]
                grown(*(last or (x, y)), x, y)
                last = (x, y)
            elif item[0] in ("path", "junction", "short", "vwire"):
                last = None

    def walk(value, key=None):
        if isinstance(value, dict):
            if "master" in value and integer(value.get("x")) and integer(value.get("y")):
                grown(value["x"], value["y"], value["x"], value["y"])
            for name, item in value.items():
                walk(item, name)
        elif isinstance(value, (list, tuple)):
            if key == "rects":
                for rect in value:
                    if len(rect) == 4 and all(map(integer, rect)) and rect[0] <= rect[2] and rect[1] <= rect[3]:
                        found.append(tuple(rect))
            elif key == "point" and len(value) == 2 and all(map(integer, value)):
                grown(*value, *value)
            elif key == "points":
                for point in value:
                    if len(point) == 2 and all(map(integer, point)):
                        grown(*point, *point)
            elif value and all(isinstance(item, (list, tuple)) and item and isinstance(item[0], str)
                               for item in value):
                wire(value)
            else:
                for item in value:
                    walk(item)

    for part in (record.objects, record.expect, record.after):
        walk(part)
    return sorted(set(found))


def window_boxes(records, dbu, halo_um=HALO_UM):
    halo = int(round(halo_um * dbu))
    return [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for record in records
            for x0, y0, x1, y1 in record_boxes(record, int(round(POINT_UM * dbu)))]


def windows(records, dbu, halo_um=HALO_UM, boxes=None):
    """The area to check: every record's boxes grown by the halo, merged."""
    import klayout.db as kdb

    region = kdb.Region()
    for box in window_boxes(records, dbu, halo_um) if boxes is None else boxes:
        region.insert(kdb.Box(*box))
    return region.merged()


def covered_area(boxes, chip, step):
    """Area of the chip that the boxes cover, counted in whole squares of step on a
    side, so never more than the exact area."""
    import numpy as np

    columns, rows = max(1, chip.width() // step), max(1, chip.height() // step)
    array = np.asarray(boxes, np.int64).reshape(-1, 4)
    x0 = np.clip(-(-(array[:, 0] - chip.left) // step), 0, columns)
    y0 = np.clip(-(-(array[:, 1] - chip.bottom) // step), 0, rows)
    x1 = np.clip((array[:, 2] - chip.left) // step, 0, columns)
    y1 = np.clip((array[:, 3] - chip.bottom) // step, 0, rows)
    keep = (x1 > x0) & (y1 > y0)
    x0, y0, x1, y1 = x0[keep], y0[keep], x1[keep], y1[keep]
    edges = np.zeros((rows + 1, columns + 1), np.int32)
    np.add.at(edges, (y0, x0), 1)
    np.add.at(edges, (y0, x1), -1)
    np.add.at(edges, (y1, x0), -1)
    np.add.at(edges, (y1, x1), 1)
    covered = np.cumsum(np.cumsum(edges, axis=0), axis=1)[:rows, :columns] > 0
    return float(covered.sum()) * step * step


def clip_boxes(region):
    """Rectangles that tile the region without overlapping."""
    return [(box.left, box.bottom, box.right, box.top)
            for box in (piece.bbox() for piece in region.decompose_trapezoids_to_region().each())]


def away_from_edge(markers, area, edge):
    """Markers wholly inside the area shrunk by edge; the rest may come from the clipping."""
    import klayout.db as kdb

    probes = kdb.Region()
    probes.merged_semantics = False
    for marker in markers:
        probes.insert(kdb.Box(*marker.box).enlarged(1, 1))
    inside = {(box.left + 1, box.bottom + 1, box.right - 1, box.top - 1)
              for box in (polygon.bbox() for polygon in probes.inside(area.sized(-edge)).each())}
    return [marker for marker in markers if tuple(marker.box) in inside]


# comparing and mapping

def overlaps(a, b, grow=0):
    return a[0] - grow <= b[2] and b[0] - grow <= a[2] and a[1] - grow <= b[3] and b[1] - grow <= a[3]


def new_markers(start, now, tolerance=0):
    """Markers of now that the start does not have (same rule at the same place)."""
    if tolerance == 0:
        # the same place is the same box, so a set answers (the L2's 10,752 markers
        # compared pair by pair took 60 s)
        seen = {(marker.rule, tuple(marker.box)) for marker in start}
        return [marker for marker in now if (marker.rule, tuple(marker.box)) not in seen]
    by_rule = {}
    for marker in start:
        by_rule.setdefault(marker.rule, []).append(marker.box)
    return [marker for marker in now
            if not any(overlaps(marker.box, box, tolerance) and
                       all(abs(a - b) <= tolerance for a, b in zip(marker.box, box))
                       for box in by_rule.get(marker.rule, []))]


# the deck names its rules after the layer they check (M2.b, M2Fil.c, V2.a, TV1.b); a
# record that names a cut layer changes the metal on both sides of it
RULE_LAYERS = {"M1": ("Metal1", "Via1"), "M2": ("Metal2", "Via1", "Via2"),
               "M3": ("Metal3", "Via2", "Via3"), "M4": ("Metal4", "Via3", "Via4"),
               "M5": ("Metal5", "Via4", "TopVia1"), "TM1": ("TopMetal1", "TopVia1", "TopVia2"),
               "TM2": ("TopMetal2", "TopVia2"),
               "V1": ("Via1", "Metal1", "Metal2"), "V2": ("Via2", "Metal2", "Metal3"),
               "V3": ("Via3", "Metal3", "Metal4"), "V4": ("Via4", "Metal4", "Metal5"),
               "TV1": ("TopVia1", "Metal5", "TopMetal1"), "TV2": ("TopVia2", "TopMetal1", "TopMetal2")}


def rule_layers(rule):
    match = re.match(r"(TM\d|TV\d|M\d|V\d)(?:Fil)?\.", rule)
    return RULE_LAYERS.get(match.group(1)) if match else None


def map_to_records(markers, records, dbu, halo_um=0.5):
    """Each marker gets the ids of the records whose shapes it overlaps; a record that
    names its layer is left out for markers of rules on other layers."""
    if not markers:
        return markers
    halo = int(round(halo_um * dbu))
    point = int(round(POINT_UM * dbu))
    shapes = [(record, box) for record in records for box in record_boxes(record, point)]
    for marker in markers:
        layers = rule_layers(marker.rule)
        marker.records = sorted({record.id for record, box in shapes
                                 if overlaps(marker.box, box, halo)
                                 and (layers is None or record.objects.get("layer") in (None, *layers))})
    return markers


def fill_shorts(layout, boxes=None):
    """Filler lying on drawn metal of its layer, which the deck's space rule does not see."""
    import klayout.db as kdb

    from .layout import ROUTING

    found = []
    for layer in ROUTING:
        fill = layout.fill_region(layer)
        if fill.is_empty():
            continue
        if boxes:
            area = kdb.Region()
            for box in boxes:
                area.insert(kdb.Box(*box))
            fill = fill.interacting(area)
        short = ("TM" + layer[-1]) if layer.startswith("Top") else ("M" + layer[-1])
        # the drawn metal is only asked what it touches, so it is not merged first (263 s
        # against 124 s on the finished L2)
        drawn = layout.cells_region(layer) + layout.routing_region(layer)
        drawn.merged_semantics = False
        for polygon in fill.interacting(drawn).each():
            box = polygon.bbox()
            found.append(Marker(f"{short}Fil.overlap", (box.left, box.bottom, box.right, box.top),
                                "filler on drawn metal of its layer"))
    return found


def chip_tiles(chip, size):
    """Tile cores of about size on a side that cover the chip, with their column and row edges."""
    columns = max(1, -(-chip.width() // size))
    rows = max(1, -(-chip.height() // size))
    xs = [chip.left + chip.width() * i // columns for i in range(columns + 1)]
    ys = [chip.bottom + chip.height() * j // rows for j in range(rows + 1)]
    return xs, ys


def owner(box, xs, ys):
    """The tile, as (column, row), that holds the centre of a box."""
    cx = (box[0] + box[2]) // 2
    cy = (box[1] + box[3]) // 2
    column = min(max(bisect.bisect_right(xs, cx) - 1, 0), len(xs) - 2)
    row = min(max(bisect.bisect_right(ys, cy) - 1, 0), len(ys) - 2)
    return column, row


def tile_runs(area, chip, dbu, tile_um=None, border_um=None):
    """The deck's runs over the area: each tile that the area reaches, clipped to the area
    within the tile grown by the border. A marker belongs to the tile that holds its centre."""
    import klayout.db as kdb

    xs, ys = chip_tiles(chip, int(round((tile_um or TILE_UM) * dbu)))
    border = int(round((border_um or BORDER_UM) * dbu))
    runs = []
    for row in range(len(ys) - 1):
        for column in range(len(xs) - 1):
            core = kdb.Box(xs[column], ys[row], xs[column + 1], ys[row + 1])
            if (area & kdb.Region(core)).is_empty():
                continue
            piece = (area & kdb.Region(core.enlarged(border, border))).merged()
            runs.append({"tile": (column, row), "clip": clip_boxes(piece), "region": piece})
    return runs, xs, ys


def run_tiles(jobs, top, dbu, lanes, minutes=60):
    """Start each job's deck run when a lane is free; every run must end and be read."""
    pending = list(jobs)
    running = []
    try:
        while pending or running:
            while pending and len(running) < lanes:
                job = pending.pop(0)
                gds = job["write"]()
                job["run"] = start_deck(job["deck"], gds, top, job["folder"], job["name"], 1, job["feol"])
                job["started"] = time.monotonic()
                running.append(job)
            time.sleep(0.2)
            for job in list(running):
                process = job["run"][0]
                if process.poll() is None:
                    if time.monotonic() - job["started"] > minutes * 60:
                        process.kill()
                        raise CheckFailed(f"the DRC deck ran past {minutes} minutes; see {job['run'][2]}")
                    continue
                running.remove(job)
                job["markers"] = finish_deck(job["run"], top, dbu)
    finally:
        for job in running:
            if job["run"][0].poll() is None:
                job["run"][0].kill()


def check(context, layout, start_layout, records, folder, threads=1, feol=False):
    """The kit's deck on windows around the records' shapes, on the start and on the
    block as it stands; the markers that are new, each with its records."""
    import klayout.db as kdb

    dbu = layout.dbu
    boxes = window_boxes(records, dbu)
    if not boxes:
        return {"windows": 0, "new": [], "seconds": 0.0}
    chip = layout.chip()
    half = WHOLE_SHARE * float(chip.width()) * float(chip.height())
    # merging the L2's 565,000 via windows took 147 s; where whole squares of a micron
    # already cover over half the chip, the whole chip is checked and the merge is skipped
    if covered_area(boxes, chip, int(round(dbu))) > half:
        area, whole = kdb.Region(chip), True
    else:
        area = windows(records, dbu, boxes=boxes)
        whole = float(area.area()) > half
    checked = kdb.Region(chip) if whole else area & kdb.Region(chip)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    top = context.block.getName()
    deck = context.settings.drc_deck
    started = time.monotonic()

    # the chip's own edge is no clipping edge
    outside = kdb.Region(chip.enlarged(chip.width() + chip.height(), chip.width() + chip.height())) - \
        kdb.Region(chip)
    runs, xs, ys = tile_runs(checked, chip, dbu)
    sources = {"start": start_layout, "now": layout}
    built = {}
    jobs = []
    results = {"start": [], "now": []}
    for number, run in enumerate(runs):
        for name, source in sources.items():
            # the start does not change, so its markers of an equal tile are kept from the last pass
            key = (id(start_layout), tuple(run["clip"]), feol)
            earlier = START_MARKERS.get(key) if name == "start" else None
            if earlier and earlier[0] is start_layout:
                results["start"] += earlier[1]
                continue

            def write(name=name, source=source, run=run, number=number):
                if name not in built:
                    built[name] = source.gds_layout()
                return source.write_gds(folder / f"{name}-{number}.gds", clip=run["clip"], built=built[name])
            jobs.append({"name": f"{name}-{number}", "source": name, "key": key, "run_area": run,
                         "write": write, "deck": deck, "folder": folder, "feol": feol})
    if jobs and deck is None:
        raise CheckFailed("kit.drc_deck is not set, so the DRC deck cannot run")
    run_tiles(jobs, top, dbu, max(1, threads))

    edge = int(round(EDGE_UM * dbu))
    for job in jobs:
        run = job["run_area"]
        kept = [marker for marker in away_from_edge(job["markers"], run["region"] | outside, edge)
                if owner(marker.box, xs, ys) == run["tile"]]
        results[job["source"]] += kept
        if job["source"] == "start":
            START_MARKERS[job["key"]] = (start_layout, kept)
    results["start"] += fill_shorts(start_layout, None if whole else clip_boxes(area))
    results["now"] += fill_shorts(layout, None if whole else clip_boxes(area))
    seconds = time.monotonic() - started
    found = map_to_records(new_markers(results["start"], results["now"]), records, dbu)
    return {"windows": area.count(), "whole_block": whole, "tiles": len(runs), "runs": len(jobs),
            "start": len(results["start"]), "now": len(results["now"]), "new": found,
            "seconds": round(seconds, 1)}


def start_layout(settings, rules):
    """The input block in a database of its own, as a layout, for the start's markers."""
    import odb

    from .layout import BlockLayout

    database = odb.dbDatabase.create()
    if settings.odb:
        odb.read_db(database, str(settings.odb))
    else:
        for lef in settings.lef:
            odb.read_lef(database, str(lef))
        odb.read_def(database.getTech(), str(settings.def_file))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckFailed("the start block cannot be read again for the DRC comparison")
    return BlockLayout(chip.getBlock(), rules, settings.gds)
