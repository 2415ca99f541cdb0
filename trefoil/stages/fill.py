import math
import time
from pathlib import Path

import numpy as np

from .. import layout as layouts
from .. import wires
from ..errors import CheckFailed, InputError, Rejected
from ..records import ChangeRecord, Leftover
from .base import EDITORS, Editor, editor, undo_record

STAGE = "fill"
MARGIN = 0.01
ROUNDS = 4
PASSES = 3
SPREAD = (0.7548776662466927, 0.5698402909980532)

# OpenRCX takes a wire's context from the layers above and below it, through the gaps of the
# layers between, and from ten tracks aside on its own layer (extract_parasitics -cc_model), so
# filler changes nets far beyond its keep-out layers. Every net that core-small's first fill
# batch changed lay within 5 um of its filler.
CONTEXT_UM = 5.0
CONTEXT_TRACKS = 10

_layouts = {}
_stages = {}


def other_edits(context):
    """Counts of the other stages' records by status: when they change, the block's
    geometry has changed under the cached layout."""
    counts = {}
    for record in context.changes.records:
        if record.kind != "fill":
            counts[record.status] = counts.get(record.status, 0) + 1
    return tuple(sorted(counts.items()))


def block_layout(context, fresh=False):
    """The block's layout, built once and kept in step by the fill editor."""
    key = (id(context.block), other_edits(context))
    if fresh or key not in _layouts:
        _layouts.clear()
        _layouts[key] = layouts.BlockLayout(context.block, context.rules, context.settings.gds)
    return _layouts[key]


class FillRules:
    """The kit's filler rules for one layer, in database units."""

    KEYS = ("min_width", "max_width", "space", "space_to_metal", "space_to_trans",
            "flow_width", "flow_height")

    def __init__(self, rules, layer, dbu, direction):
        self.layer = layer
        self.dbu = dbu
        self.entries = {key: rules.entry(f"fill.{layer}.{key}") for key in self.KEYS}
        value = {key: float(entry["value"]) for key, entry in self.entries.items()}
        long_side = max(value["flow_width"], value["flow_height"])
        short_side = min(value["flow_width"], value["flow_height"])
        low, high = value["min_width"], value["max_width"]
        if short_side < low or long_side > high:
            raise InputError(f"kit rules: filler {long_side} x {short_side} um on {layer} breaks "
                             f"{self.rule('min_width')} or {self.rule('max_width')}")
        self.grid = max(1, round(float(rules.value("kit.grid")) * dbu))
        self.space = self.snap_up(value["space"])
        self.to_metal = self.snap_up(value["space_to_metal"])
        self.to_trans = self.snap_up(value["space_to_trans"])
        self.min_width = self.snap_up(low)
        self.max_width = self.snap(high)

        # the flow's filler size first, then narrower ones for the gaps it cannot use;
        # the long side runs along the layer's routing direction
        self.shapes = []
        for along, across in ((long_side, short_side), (long_side, low), (short_side, low)):
            along, across = self.snap(along), self.snap(across)
            # even sizes keep every rectangle centre on the database grid
            along, across = along // 2 * 2, across // 2 * 2
            size = (along, across) if direction.upper() == "HORIZONTAL" else (across, along)
            if size not in self.shapes:
                self.shapes.append(size)

    def snap(self, microns):
        return int(round(microns * self.dbu / self.grid)) * self.grid

    def snap_up(self, microns):
        return int(math.ceil(microns * self.dbu / self.grid - 1e-9)) * self.grid

    def rule(self, key):
        return self.entries[key]["rule"]


def routing_direction(context, layer):
    tech_layer = context.db.getTech().findLayer(layer)
    if tech_layer is None:
        raise InputError(f"fill.layers: {layer} is not a layer of the technology")
    return tech_layer.getDirection()


def neighbours(layer):
    index = layouts.ROUTING.index(layer)
    return [layouts.ROUTING[k] for k in (index - 1, index, index + 1) if 0 <= k < len(layouts.ROUTING)]


# keep-out of each net

def worst_slack(value):
    if value is None:
        return None
    if isinstance(value, (int, float)):
        return float(value)
    slacks = [float(v) for v in value if v is not None]
    return min(slacks) if slacks else None


def keepout_bands(settings):
    return sorted(((float(slack), float(um)) for slack, um in settings.keepout_um), key=lambda band: band[1])


def keepout_slack(value, clock):
    """The slack that sets a net's keep-out. Fill only delays a data net, which cannot cost
    its hold paths, so only a net on a clock path counts its hold slack."""
    if clock or not isinstance(value, (list, tuple)):
        return worst_slack(value)
    return worst_slack(value[:1])


def keepouts(context, criticality, escalated, clocks=None):
    """Keep-out in um of every net that has one: by its slack, dont-touch nets the
    widest, and nets that fill has already hurt as far as they were escalated. Without
    the clock nets every net counts its hold slack."""
    bands = keepout_bands(context.settings)
    widest = max((um for _, um in bands), default=0.0)
    found = {}
    for net, value in criticality.items():
        slack = keepout_slack(value, clocks is None or net in clocks)
        if slack is None:
            continue
        distance = max((um for limit, um in bands if slack < limit), default=0.0)
        if distance > 0:
            found[net] = distance
    for net in context.dont_touch:
        found[net] = max(found.get(net, 0.0), widest)
    for net, distance in escalated.items():
        found[net] = max(found.get(net, 0.0), distance)
    return found


def clock_nets(context):
    """The timer's clock-path nets, taken once a run; None where the timer cannot tell."""
    if not hasattr(context, "fill_clock_nets"):
        ask = getattr(getattr(context, "timing", None), "clock_nets", None)
        context.fill_clock_nets = set(ask()) if ask else None
    return context.fill_clock_nets


def escalate(context, nets, escalated, start):
    """Widen the keep-out of nets on failing paths by one step: the next band of the
    table, then 1 um at a time up to twice the widest band."""
    bands = sorted({um for _, um in keepout_bands(context.settings)})
    widest = bands[-1] if bands else 1.0
    current = keepouts(context, start, escalated, clock_nets(context))
    changed = []
    for net in nets:
        now = current.get(net, 0.0)
        wider = [um for um in bands if um > now]
        step = wider[0] if wider else now + 1.0
        if step > 2 * widest:
            continue
        escalated[net] = step
        changed.append(net)
    return changed


# the filler grids

def tiles(chip, step):
    left, bottom, right, top = chip
    found = []
    y = bottom
    while y < top:
        x = left
        while x < right:
            found.append((x, y, min(x + step, right), min(y + step, top)))
            x += step
        y += step
    return found


class Grid:
    """One regular array of filler rectangles; rectangle (i, j) has its lower left at
    (x + i * pitch_x, y + j * pitch_y)."""

    def __init__(self, size, space, origin, limit):
        self.width, self.height = size
        self.pitch_x, self.pitch_y = self.width + space, self.height + space
        self.x, self.y = origin
        self.nx = max(0, (limit[0] - self.width - self.x) // self.pitch_x + 1)
        self.ny = max(0, (limit[1] - self.height - self.y) // self.pitch_y + 1)

    def cover(self, boxes, clearance):
        """Cells whose rectangle comes closer than clearance to any of the boxes."""
        mask = np.zeros((self.ny, self.nx), dtype=bool)
        if not len(boxes) or not self.nx or not self.ny:
            return mask
        boxes = np.asarray(boxes, dtype=np.int64)
        clearance = np.broadcast_to(np.asarray(clearance, dtype=np.int64), (len(boxes),))
        i_low = (boxes[:, 0] - clearance - self.width - self.x) // self.pitch_x + 1
        i_high = -((self.x - boxes[:, 2] - clearance) // self.pitch_x) - 1
        j_low = (boxes[:, 1] - clearance - self.height - self.y) // self.pitch_y + 1
        j_high = -((self.y - boxes[:, 3] - clearance) // self.pitch_y) - 1
        i_low, j_low = np.maximum(i_low, 0), np.maximum(j_low, 0)
        i_high, j_high = np.minimum(i_high, self.nx - 1), np.minimum(j_high, self.ny - 1)
        keep = (i_low <= i_high) & (j_low <= j_high)
        i_low, i_high, j_low, j_high = i_low[keep], i_high[keep], j_low[keep], j_high[keep]
        count = np.zeros((self.ny + 1, self.nx + 1), dtype=np.int64)
        np.add.at(count, (j_low, i_low), 1)
        np.add.at(count, (j_low, i_high + 1), -1)
        np.add.at(count, (j_high + 1, i_low), -1)
        np.add.at(count, (j_high + 1, i_high + 1), 1)
        return count.cumsum(axis=0).cumsum(axis=1)[:self.ny, :self.nx] > 0

    def raster(self, region):
        """Cells whose rectangle centre lies in the region (which was grown by half a rectangle)."""
        import klayout.db as kdb

        if not self.nx or not self.ny:
            return np.zeros((self.ny, self.nx), dtype=bool)
        origin = kdb.Point(self.x + self.width // 2, self.y + self.height // 2)
        areas = region.rasterize(origin, kdb.Vector(self.pitch_x, self.pitch_y), kdb.Vector(1, 1),
                                 self.nx, self.ny)
        return np.asarray(areas, dtype=float) > 0

    def inside(self, region):
        """Cells whose rectangle centre lies wholly inside the region (which was shrunk by
        half a rectangle)."""
        import klayout.db as kdb

        if not self.nx or not self.ny:
            return np.zeros((self.ny, self.nx), dtype=bool)
        origin = kdb.Point(self.x + self.width // 2, self.y + self.height // 2)
        areas = region.rasterize(origin, kdb.Vector(self.pitch_x, self.pitch_y), kdb.Vector(1, 1),
                                 self.nx, self.ny)
        return np.asarray(areas, dtype=float) > 1.0 - 1e-9

    def rects(self, mask):
        j, i = np.nonzero(mask)
        x0 = self.x + i.astype(np.int64) * self.pitch_x
        y0 = self.y + j.astype(np.int64) * self.pitch_y
        return np.stack([x0, y0, x0 + self.width, y0 + self.height], axis=1), i, j

    def occupancy(self, rects):
        """Prefix sums of the cells that hold one of these rectangles."""
        table = np.zeros((self.ny + 1, self.nx + 1), dtype=np.int64)
        if len(rects):
            i = (rects[:, 0] - self.x) // self.pitch_x
            j = (rects[:, 1] - self.y) // self.pitch_y
            np.add.at(table, (j + 1, i + 1), 1)
        return table.cumsum(axis=0).cumsum(axis=1)

    def touching(self, table, boxes, reach):
        """Boxes that a held rectangle reaches within reach (touching counts)."""
        if not len(boxes):
            return np.zeros(0, dtype=bool)
        i_low = np.maximum((boxes[:, 0] - reach - self.width - self.x + self.pitch_x - 1) // self.pitch_x, 0)
        i_high = np.minimum((boxes[:, 2] + reach - self.x) // self.pitch_x, self.nx - 1)
        j_low = np.maximum((boxes[:, 1] - reach - self.height - self.y + self.pitch_y - 1) // self.pitch_y, 0)
        j_high = np.minimum((boxes[:, 3] + reach - self.y) // self.pitch_y, self.ny - 1)
        valid = (i_low <= i_high) & (j_low <= j_high)
        i_low, i_high = np.where(valid, i_low, 0), np.where(valid, i_high, 0)
        j_low, j_high = np.where(valid, j_low, 0), np.where(valid, j_high, 0)
        total = (table[j_high + 1, i_high + 1] - table[j_low, i_high + 1]
                 - table[j_high + 1, i_low] + table[j_low, i_low])
        return valid & (total > 0)


def grid_candidates(grids, static, near, taken, keepout_rows, keepout_clearance, space, chip):
    """Free filler rectangles: (x0, y0, x1, y1, near, grid, spread), in order of use.
    taken holds arrays of rectangles that every candidate keeps the filler space from."""
    found = []
    taken = list(taken)
    for number, grid in enumerate(grids):
        free = static[number].copy()
        for rows in taken:
            if len(rows):
                free &= ~grid.cover(rows, space)
        if len(keepout_rows):
            free &= ~grid.cover(keepout_rows, keepout_clearance)
        rects, i, j = grid.rects(free)
        if not len(rects):
            continue
        close = near[number][j, i].astype(np.int64)
        ix = (rects[:, 0] - chip[0]) // grid.pitch_x
        iy = (rects[:, 1] - chip[1]) // grid.pitch_y
        spread = np.floor(((ix * SPREAD[0] + iy * SPREAD[1]) % 1.0) * 1e6).astype(np.int64)
        found.append(np.column_stack([rects, close, np.full(len(rects), number), spread]))
        taken.append(rects)
    if not found:
        return np.zeros((0, 7), dtype=np.int64)
    rows = np.concatenate(found)
    order = np.lexsort((rows[:, 6], rows[:, 5], rows[:, 4]))
    return rows[order]


class LayerGrids:
    """Every filler grid of one layer and what never changes during the stage: the
    cells free of drawn metal, blockages and TRANS, and those near signal nets."""

    def __init__(self, layout, layer, fill_rules, chip, far):
        inset = fill_rules.to_metal
        limit = (chip[2] - inset, chip[3] - inset)
        self.layer = layer
        self.grids = []
        for width, height in fill_rules.shapes:
            for index in range(PASSES):
                pitch = (width + fill_rules.space, height + fill_rules.space)
                shift = tuple(pitch[k] * index // PASSES // fill_rules.grid * fill_rules.grid for k in (0, 1))
                self.grids.append(Grid((width, height), fill_rules.space,
                                       (chip[0] + inset + shift[0], chip[1] + inset + shift[1]), limit))
        drawn = layout.drawn(layer)
        blocked = layout.blocked(layer)
        trans = layout.trans()
        cell_fill = layout.cells_region(layer, "fill")
        self.static = []
        self.near = []
        signal = np.concatenate([layout.net_boxes(other) for other in neighbours(layer)])
        grown = {}
        for grid in self.grids:
            key = (grid.width, grid.height)
            if key not in grown:
                half_x, half_y = grid.width // 2, grid.height // 2
                region = drawn.sized(fill_rules.to_metal + half_x, fill_rules.to_metal + half_y, 2)
                if not blocked.is_empty():
                    region += blocked.sized(fill_rules.to_metal + half_x, fill_rules.to_metal + half_y, 2)
                if not trans.is_empty():
                    region += trans.sized(fill_rules.to_trans + half_x, fill_rules.to_trans + half_y, 2)
                if not cell_fill.is_empty():
                    region += cell_fill.sized(fill_rules.space + half_x, fill_rules.space + half_y, 2)
                grown[key] = region
            self.static.append(~grid.raster(grown[key]))
            self.near.append(grid.cover(signal[:, :4], int(round(far * layout.dbu))))

    def candidates(self, taken, keepout_rows, keepout_clearance, space, chip):
        return grid_candidates(self.grids, self.static, self.near, taken, keepout_rows,
                               keepout_clearance, space, chip)

    def affected(self, layout, rows, reaches):
        """Indices of the signal nets that a set of candidate rows reaches, with the reach
        in database units on each layer."""
        found = set()
        if not len(rows):
            return found
        parts = []
        for other, reach in reaches.items():
            boxes = layout.net_boxes(other)
            mask = ((boxes[:, 0] <= rows[:, 2].max() + reach) & (boxes[:, 2] >= rows[:, 0].min() - reach) &
                    (boxes[:, 1] <= rows[:, 3].max() + reach) & (boxes[:, 3] >= rows[:, 1].min() - reach))
            parts.append(np.column_stack([boxes[mask], np.full(int(mask.sum()), reach, dtype=np.int64)]))
        boxes = np.concatenate(parts)
        for number, grid in enumerate(self.grids):
            mine = rows[rows[:, 5] == number]
            if not len(mine) or not len(boxes):
                continue
            hit = grid.touching(grid.occupancy(mine), boxes[:, :5], boxes[:, 5])
            found.update(boxes[hit, 4].tolist())
        return found


# how much fill each tile takes

class LayerPlan:
    """Fill of one layer: the tiles it is split into, their metal and their candidates."""

    def __init__(self, layer, limits, tile_boxes, base, rows, window_boxes, window_base, chip_area):
        self.layer = layer
        self.limits = limits
        self.tiles = tile_boxes
        self.base = np.asarray(base, dtype=float)
        self.area = np.array([float(b[2] - b[0]) * float(b[3] - b[1]) for b in tile_boxes])
        self.chip_area = chip_area
        self.windows = window_boxes
        self.window_base = np.asarray(window_base, dtype=float)
        self.rows = {}
        self.cumulative = {}
        for index, box in enumerate(tile_boxes):
            cx = (rows[:, 0] + rows[:, 2]) // 2
            cy = (rows[:, 1] + rows[:, 3]) // 2
            mask = (cx >= box[0]) & (cx < box[2]) & (cy >= box[1]) & (cy < box[3])
            picked = rows[mask]
            self.rows[index] = picked
            sizes = (picked[:, 2] - picked[:, 0]).astype(float) * (picked[:, 3] - picked[:, 1])
            self.cumulative[index] = np.concatenate([[0.0], np.cumsum(sizes)])
        self.open = set(range(len(tile_boxes)))

    def count_for(self, index, level):
        """Candidates needed to bring the tile to the level, within the maximum."""
        cap_level = self.upper()
        need = min(level, cap_level) * self.area[index] - self.base[index]
        if need <= 0:
            return 0
        cumulative = self.cumulative[index]
        count = int(np.searchsorted(cumulative, need, side="left"))
        count = min(count, len(cumulative) - 1)
        limit = cap_level * self.area[index] - self.base[index]
        while count > 0 and cumulative[count] > limit:
            count -= 1
        return count

    def upper(self):
        values = [1.0]
        if self.limits.global_max:
            values.append(self.limits.global_max["value"])
        if self.limits.has_windows and self.limits.window_max:
            values.append(self.limits.window_max["value"])
        return min(values) - MARGIN

    def lower(self):
        return self.limits.global_min["value"] + MARGIN

    def counts(self, levels):
        return {index: (self.count_for(index, levels[index]) if index in self.open else 0)
                for index in range(len(self.tiles))}

    def added(self, counts):
        return np.array([self.cumulative[index][counts.get(index, 0)] for index in range(len(self.tiles))])

    def global_density(self, counts):
        return float(self.base.sum() + self.added(counts).sum()) / self.chip_area

    def window_density(self, counts):
        """Density of each deck window with the chosen fill (fill rectangles clipped)."""
        if not self.windows:
            return np.zeros(0)
        picked = [self.rows[index][:counts.get(index, 0)] for index in range(len(self.tiles))]
        rects = np.concatenate(picked) if picked else np.zeros((0, 7), dtype=np.int64)
        result = []
        for number, box in enumerate(self.windows):
            w = np.clip(np.minimum(rects[:, 2], box[2]) - np.maximum(rects[:, 0], box[0]), 0, None)
            h = np.clip(np.minimum(rects[:, 3], box[3]) - np.maximum(rects[:, 1], box[1]), 0, None)
            area = float(box[2] - box[0]) * float(box[3] - box[1])
            result.append((self.window_base[number] + float((w * h).sum())) / area)
        return np.array(result)

    def solve(self):
        """Levels per tile: one even level for the global minimum, raised where a window
        stays short. Returns the candidate counts per open tile."""
        low, high = self.lower(), self.upper()
        levels = np.full(len(self.tiles), low)
        if self.global_density(self.counts(levels)) < low:
            top = self.counts(np.full(len(self.tiles), high))
            if self.global_density(top) >= low:
                lo, hi = low, high
                for _ in range(40):
                    middle = (lo + hi) / 2
                    if self.global_density(self.counts(np.full(len(self.tiles), middle))) >= low:
                        hi = middle
                    else:
                        lo = middle
                levels[:] = hi
            else:
                levels[:] = high
        if self.limits.has_windows:
            window_low = self.limits.window_min["value"] + MARGIN
            for _ in range(50):
                density = self.window_density(self.counts(levels))
                short = [number for number, value in enumerate(density) if value < window_low]
                if not short:
                    break
                raised = False
                for number in short:
                    box = self.windows[number]
                    members = [index for index, tile in enumerate(self.tiles)
                               if tile[0] < box[2] and box[0] < tile[2] and tile[1] < box[3] and box[1] < tile[3]]
                    for index in members:
                        if levels[index] < high:
                            levels[index] = min(high, levels[index] + 0.02)
                            raised = True
                if not raised:
                    break
        return self.counts(levels)


# records and their editor

def fill_record(context, layer, box, rects, distances, depends_on=()):
    dbu = context.block.getDbUnitsPerMicron()
    return ChangeRecord(
        id=context.changes.new_id(STAGE),
        stage=STAGE,
        kind="fill",
        objects={"layer": layer, "window": list(box)},
        expect={"layer": layer, "window": list(box),
                "keepout": {net: int(round(um * dbu)) for net, um in sorted(distances.items())}},
        after={"rects": [list(map(int, rect)) for rect in rects]},
        depends_on=sorted(depends_on),
    )


# what an undo puts back

def old_via(record):
    return record.expect["via"] if record.kind == "via_swap" else record.objects["via"]


def replaced_shapes(context, record, vias):
    """(layer, x0, y0, x1, y1) rows of the shapes that an applied record took away, which
    its undo puts back: the single-cut via of a via record, or the wires that its nets had
    before it. vias caches the boxes of each via by name."""
    block = context.block
    if record.kind in ("via_swap", "via_redraw"):
        name = old_via(record)
        if name not in vias:
            via = block.getTech().findVia(name) or block.findVia(name)
            if via is None:
                raise CheckFailed(f"change {record.id}: the block has no via {name}")
            vias[name] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                          for box in via.getBoxes() if box.getTechLayer() is not None]
        x, y = record.objects["point"]
        return [(layer, x0 + x, y0 + y, x1 + x, y1 + y) for layer, x0, y0, x1, y1 in vias[name]]
    kept = getattr(EDITORS.get(record.kind), "before", {}).get(record.id, {})
    rows = []
    for name, digest in sorted(record.expect.get("wires", {}).items()):
        state = kept.get(name)
        if state is None or state["digest"] != digest:
            raise CheckFailed(f"change {record.id}: the wire that {name} had before it is not kept")
        net = block.findNet(name)
        if net is None:
            raise CheckFailed(f"change {record.id}: the block has no net {name}")
        try:
            rows += earlier_shapes(block, net, state)
        except Rejected as error:
            raise CheckFailed(f"change {record.id}: the wire of {name} before it cannot be "
                              f"read ({error.reason})") from None
    return rows


def earlier_shapes(block, net, state):
    """The shapes of a net's wire in an earlier state."""
    # the old wire is written to the net only while its shapes are read, and the wire of
    # now goes back at once, so no shape index or layout ever sees it
    now = wires.state(block, net)
    try:
        wires.restore(block, net, state)
        return wires.shapes(net)
    finally:
        wires.restore(block, net, now)


def rects_region(rects):
    import klayout.db as kdb

    region = kdb.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(kdb.Box(int(x0), int(y0), int(x1), int(y1)))
    return region


def near_rows(rows, box):
    mask = (rows[:, 0] < box[2]) & (rows[:, 2] > box[0]) & (rows[:, 1] < box[3]) & (rows[:, 3] > box[1])
    return rows[mask]


def unmerged(region):
    """The region read shape by shape. It is only asked what it touches, which merging
    it first does not change, at about 2.6 times the cost (the L2's fill records)."""
    region.merged_semantics = False
    return region


def screen_checks(layout, fill_rules, layer, search):
    """What filler in the search box keeps clear of, in the editor's order: (shapes,
    distance, rule)."""
    return [(unmerged(layout.drawn_near(layer, search)), fill_rules.to_metal,
             fill_rules.rule("space_to_metal")),
            (unmerged(layout.blocked_near(layer, search)), fill_rules.to_metal,
             "filler over a blockage or nofill area"),
            (layout.trans(), fill_rules.to_trans, fill_rules.rule("space_to_trans")),
            (unmerged(rects_region(near_rows(layout.fill_rows(layer), search))), fill_rules.space,
             fill_rules.rule("space"))]


def faulty_rects(layout, fill_rules, layer, rects):
    """The rectangles that break a filler rule against the block as it stands, each
    checked on its own."""
    import klayout.db as kdb

    array = np.asarray(rects, dtype=np.int64).reshape(-1, 4)
    if not len(array):
        return []
    reach = max(fill_rules.to_metal, fill_rules.space, fill_rules.to_trans)
    search = (int(array[:, 0].min()) - reach, int(array[:, 1].min()) - reach,
              int(array[:, 2].max()) + reach, int(array[:, 3].max()) + reach)
    found = np.zeros(len(array), dtype=bool)
    for region, clearance, _ in screen_checks(layout, fill_rules, layer, search):
        if region.is_empty():
            continue
        grow = clearance - 1
        probes = kdb.Region()
        probes.merged_semantics = False
        for x0, y0, x1, y1 in array.tolist():
            probes.insert(kdb.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        hit = {(box.left + grow, box.bottom + grow, box.right - grow, box.top - grow)
               for box in (polygon.bbox() for polygon in probes.interacting(region).each())}
        found |= np.array([tuple(rect) in hit for rect in array.tolist()])
    return array[found].tolist()


@editor("fill")
class FillEditor(Editor):
    """Applies a window's filler after checking it against the block as it stands."""

    def apply(self, context, record):
        layout = block_layout(context)
        layer = record.expect.get("layer")
        if layer not in layouts.ROUTING:
            raise Rejected(f"unsupported layer {layer}")
        rects = [list(map(int, rect)) for rect in record.after.get("rects", [])]
        if not rects:
            return
        fill_rules = FillRules(context.rules, layer, layout.dbu, routing_direction(context, layer))
        box = record.expect["window"]
        array = np.asarray(rects, dtype=np.int64)
        if ((array[:, 0] >= array[:, 2]) | (array[:, 1] >= array[:, 3])).any():
            raise Rejected("illegal: empty filler rectangle")
        centre_x, centre_y = (array[:, 0] + array[:, 2]) // 2, (array[:, 1] + array[:, 3]) // 2
        if ((centre_x < box[0]) | (centre_x >= box[2]) | (centre_y < box[1]) | (centre_y >= box[3])).any():
            raise Rejected("illegal: filler outside its window")
        die = layout.die
        if (array[:, 0].min() < die.left or array[:, 1].min() < die.bottom or
                array[:, 2].max() > die.right or array[:, 3].max() > die.top):
            raise Rejected("illegal: filler outside the die")
        widths = np.minimum(array[:, 2] - array[:, 0], array[:, 3] - array[:, 1])
        lengths = np.maximum(array[:, 2] - array[:, 0], array[:, 3] - array[:, 1])
        if widths.min() < fill_rules.min_width:
            raise Rejected(f"illegal: {fill_rules.rule('min_width')}")
        if lengths.max() > fill_rules.max_width:
            raise Rejected(f"illegal: {fill_rules.rule('max_width')}")

        keepout = record.expect.get("keepout", {})
        reach = max([fill_rules.to_metal, fill_rules.space, fill_rules.to_trans] + list(keepout.values()))
        search = (int(array[:, 0].min()) - reach, int(array[:, 1].min()) - reach,
                  int(array[:, 2].max()) + reach, int(array[:, 3].max()) + reach)
        shapes = rects_region(rects)
        for region, clearance, rule in screen_checks(layout, fill_rules, layer, search):
            if region.is_empty():
                continue
            grown = unmerged(shapes.sized(clearance - 1))
            if grown.interacting(region).count():
                raise Rejected(f"illegal: {rule}")

        owners = {layout.net_index[net]: distance for net, distance in keepout.items() if net in layout.net_index}
        if owners:
            rows = np.concatenate([near_rows(layout.net_rows(other), search) for other in neighbours(layer)])
            rows = rows[np.isin(rows[:, 4], list(owners))]
            distance = np.array([owners[owner] for owner in rows[:, 4].tolist()], dtype=np.int64)
            for value in sorted(set(distance.tolist())):
                group = rows[distance == value]
                hit = shapes.interacting(rects_region(group[:, :4].tolist()).sized(value - 1))
                if hit.count():
                    first = hit.bbox()
                    near = group[(group[:, 0] - value < first.right) & (group[:, 2] + value > first.left) &
                                 (group[:, 1] - value < first.top) & (group[:, 3] + value > first.bottom)]
                    name = layout.nets[int(near[0, 4])] if len(near) else "?"
                    raise Rejected(f"illegal: keep-out of net {name}")
        layout.add_fill(layer, rects)

    def undo(self, context, record):
        layout = block_layout(context)
        layout.remove_fill(record.expect["layer"], record.after.get("rects", []))


# density figures

def density_figures(layout, rules, layers):
    metal = {layer: layout.metal(layer) for layer in layers}
    return layouts.measure(metal, layout.chip(), layout.dbu, rules)


def violation_counts(measured):
    counts = {}
    for layer, entry in measured["layers"].items():
        for item in entry["violations"]:
            counts.setdefault(layer, {})
            counts[layer][item["rule"]] = counts[layer].get(item["rule"], 0) + 1
    return counts


def census(context):
    layout = block_layout(context, fresh=True)
    measured = density_figures(layout, context.rules, layouts.ROUTING)
    counts = violation_counts(measured)
    front = FrontEndFill(context.rules, layout, measured["chip"], []).measure()
    front_counts = violation_counts(front)
    return {
        "chip_um": [value / layout.dbu for value in measured["chip"]],
        "windows": len(measured["window_boxes"]),
        "density": {layer: round(entry["density"], 5) for layer, entry in measured["layers"].items()},
        "out_of_limits": counts,
        "total_out_of_limits": sum(sum(rules.values()) for rules in counts.values()),
        "frontend": {
            "density": {layer: round(entry["density"], 5) for layer, entry in front["layers"].items()},
            "out_of_limits": front_counts,
            "total_out_of_limits": sum(sum(rules.values()) for rules in front_counts.values()),
        },
    }


def clipped_area(rects, box):
    if not len(rects):
        return 0.0
    width = np.clip(np.minimum(rects[:, 2], box[2]) - np.maximum(rects[:, 0], box[0]), 0, None)
    height = np.clip(np.minimum(rects[:, 3], box[3]) - np.maximum(rects[:, 1], box[1]), 0, None)
    return float((width * height).sum())


# density kept current through closing

class DensityLedger:
    """Metal area of each layer in every tile and deck window. The tiles cut the chip
    without overlap, so they add up to the layer's area."""

    def __init__(self, layout, rules, layers, tile_boxes):
        import klayout.db as kdb

        chip = layout.chip()
        self.chip = (chip.left, chip.bottom, chip.right, chip.top)
        self.chip_area = float(chip.width()) * float(chip.height())
        self.dbu = layout.dbu
        self.tiles = np.asarray(tile_boxes, dtype=np.int64).reshape(-1, 4)
        self.limits = {layer: layouts.Limits(rules, layer) for layer in layers}
        self.windows = {layer: np.asarray(layouts.layer_windows(limits, self.chip, self.dbu),
                                          dtype=np.int64).reshape(-1, 4)
                        for layer, limits in self.limits.items()}
        self.tile_area = {}
        self.window_area = {}
        for layer in layers:
            metal = layout.metal(layer)
            self.tile_area[layer] = np.array([float(metal.area(kdb.Box(*map(int, box)))) for box in self.tiles])
            self.window_area[layer] = np.array([float(metal.area(kdb.Box(*map(int, box))))
                                                for box in self.windows[layer]])

    def update(self, layout, records, seen):
        """Follow the records whose status differs from seen; returns how many tiles and
        windows were measured again."""
        # filler lies clear of all other metal, so a fill record adds or takes exactly its rectangles
        for record in records:
            if record.kind != "fill" or record.objects.get("layer") not in self.limits:
                continue
            sign = int(record.status == "applied") - int(seen.get(record.id) == "applied")
            rects = np.asarray(record.after.get("rects", []), dtype=np.int64).reshape(-1, 4)
            if not sign or not len(rects):
                continue
            layer = record.objects["layer"]
            for table, areas in ((self.tiles, self.tile_area[layer]), (self.windows[layer], self.window_area[layer])):
                for index in np.nonzero(touching(table, rects))[0]:
                    areas[index] += sign * clipped_area(rects, table[index])
        others = [record for record in records if record.kind != "fill"]
        boxes = changed_boxes(others, self.dbu, list(self.limits), layout)
        count = 0
        for layer, limits in self.limits.items():
            windows = self.windows[layer]
            short = np.zeros(len(windows), dtype=bool)
            if limits.has_windows and len(windows):
                sizes = ((windows[:, 2] - windows[:, 0]) * (windows[:, 3] - windows[:, 1])).astype(float)
                short = self.window_area[layer] / sizes < limits.window_min["value"]
            for table, areas, extra in ((self.tiles, self.tile_area[layer], None),
                                        (windows, self.window_area[layer], short)):
                touched = touching(table, boxes[layer])
                if extra is not None:
                    touched |= extra
                for index in np.nonzero(touched)[0]:
                    areas[index] = layout.metal_area(layer, tuple(int(v) for v in table[index]))
                count += int(touched.sum())
        return count

    def measured(self):
        result = {"chip": list(self.chip), "window_boxes": [], "layers": {}}
        for layer, limits in self.limits.items():
            boxes = [tuple(int(v) for v in box) for box in self.windows[layer]]
            if len(boxes) > len(result["window_boxes"]):
                result["window_boxes"] = boxes
            result["layers"][layer] = layouts.judge(limits, self.chip, self.chip_area, self.dbu,
                                                    float(self.tile_area[layer].sum()), boxes,
                                                    list(self.window_area[layer]))
        return result


def touching(table, boxes):
    if boxes is None:
        return np.ones(len(table), dtype=bool)
    if not len(table) or not len(boxes):
        return np.zeros(len(table), dtype=bool)
    return ((table[:, None, 0] < boxes[None, :, 2]) & (boxes[None, :, 0] < table[:, None, 2]) &
            (table[:, None, 1] < boxes[None, :, 3]) & (boxes[None, :, 1] < table[:, None, 3])).any(axis=1)


def statuses(context):
    return {record.id: record.status for record in context.changes.records}


def changed_boxes(records, dbu, layers, layout=None):
    """Boxes around the records' places by layer: a fill record's on its own layer, any
    other's on every layer together with its nets' shapes as they are now, since an
    undone wire is back where the record does not say. None means the whole layer."""
    from .. import drc

    found = {layer: [] for layer in layers}
    reach = int(round(drc.HALO_UM * dbu))
    owners = set()
    for record in records:
        boxes = drc.record_boxes(record, reach)
        own = record.objects.get("layer") if record.kind == "fill" else None
        for layer in ([own] if own in found else layers):
            if found[layer] is not None:
                found[layer] = found[layer] + boxes if boxes else None
        if own is None and layout is not None:
            owners.update(layout.net_index[net] for net in record.nets if net in layout.net_index)
    grow = np.array([-1, -1, 1, 1], dtype=np.int64)
    result = {}
    for layer, boxes in found.items():
        if boxes is None:
            result[layer] = None
            continue
        array = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
        if owners and layer in layouts.ROUTING:
            rows = layout.net_rows(layer)
            array = np.concatenate([array, rows[np.isin(rows[:, 4], list(owners))][:, :4]])
        result[layer] = array + grow
    return result


# front-end fill

def kit_value(value, unit, rule, source):
    return {"value": value, "unit": unit, "rule": rule, "source": source}


MAIN_DECK = "SG13G2 KLayout DRC deck"
EXTRA_DECK = "SG13G2 KLayout DRC deck, extra rules"
DENSITY_DECK = "SG13G2 KLayout density deck"
ACTIV_FILLER = "5.6 Activ:filler"
POLY_FILLER = "5.9 GatPoly:filler"

# typed in from the kit's decks for as long as the kit rule file lacks them; an entry of
# the rule file under the same key is taken first
FRONT_END_KIT = {
    "frontend.Activ.gds": kit_value([1, 0], "gds", "Activ.drawing", f"{MAIN_DECK}, layer definitions"),
    "frontend.Activ.mask": kit_value([1, 20], "gds", "Activ.mask", f"{DENSITY_DECK}, layer definitions"),
    "frontend.Activ.filler": kit_value([1, 22], "gds", "Activ.filler", f"{MAIN_DECK}, layer definitions"),
    "frontend.Activ.nofill": kit_value([1, 23], "gds", "Activ.nofill", f"{MAIN_DECK}, layer definitions"),
    "frontend.Activ.min_width": kit_value(1.0, "um", "AFil.a1", f"{EXTRA_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.max_width": kit_value(5.0, "um", "AFil.a", f"{EXTRA_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.space": kit_value(0.42, "um", "AFil.b", f"{EXTRA_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.space_to_activ": kit_value(0.42, "um", "AFil.c1", f"{MAIN_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.space_to_gate": kit_value(1.1, "um", "AFil.c", f"{MAIN_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.space_to_well": kit_value(1.0, "um", "AFil.d", f"{MAIN_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.space_to_trans": kit_value(1.0, "um", "AFil.e", f"{MAIN_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.space_to_pwell_block": kit_value(1.5, "um", "AFil.i", f"{EXTRA_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.global_min": kit_value(35.0, "pct", "AFil.g", f"{DENSITY_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.global_max": kit_value(55.0, "pct", "AFil.g1", f"{DENSITY_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.window": kit_value(800.0, "um", "AFil.g2", f"{DENSITY_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.step": kit_value(400.0, "um", "AFil.g2", f"{DENSITY_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.window_min": kit_value(25.0, "pct", "AFil.g2", f"{DENSITY_DECK}, {ACTIV_FILLER}"),
    "frontend.Activ.window_max": kit_value(65.0, "pct", "AFil.g3", f"{DENSITY_DECK}, {ACTIV_FILLER}"),
    "frontend.GatPoly.gds": kit_value([5, 0], "gds", "GatPoly.drawing", f"{MAIN_DECK}, layer definitions"),
    "frontend.GatPoly.filler": kit_value([5, 22], "gds", "GatPoly.filler", f"{MAIN_DECK}, layer definitions"),
    "frontend.GatPoly.nofill": kit_value([5, 23], "gds", "GatPoly.nofill", f"{MAIN_DECK}, layer definitions"),
    "frontend.GatPoly.min_width": kit_value(0.7, "um", "GFil.b", f"{EXTRA_DECK}, {POLY_FILLER}"),
    "frontend.GatPoly.max_width": kit_value(5.0, "um", "GFil.a", f"{EXTRA_DECK}, {POLY_FILLER}"),
    "frontend.GatPoly.space": kit_value(0.8, "um", "GFil.c", f"{EXTRA_DECK}, {POLY_FILLER}"),
    "frontend.GatPoly.space_to_devices": kit_value(1.1, "um", "GFil.d", f"{MAIN_DECK}, {POLY_FILLER}"),
    "frontend.GatPoly.space_to_well": kit_value(1.1, "um", "GFil.e", f"{MAIN_DECK}, {POLY_FILLER}"),
    "frontend.GatPoly.space_to_trans": kit_value(1.1, "um", "GFil.f", f"{EXTRA_DECK}, {POLY_FILLER}"),
    "frontend.GatPoly.global_min": kit_value(15.0, "pct", "GFil.g", f"{DENSITY_DECK}, {POLY_FILLER}"),
    "frontend.layers.Cont": kit_value([6, 0], "gds", "Cont.drawing", f"{MAIN_DECK}, layer definitions"),
    "frontend.layers.nSD_block": kit_value([7, 21], "gds", "nSD.block", f"{MAIN_DECK}, layer definitions"),
    "frontend.layers.pSD": kit_value([14, 0], "gds", "pSD.drawing", f"{MAIN_DECK}, layer definitions"),
    "frontend.layers.SalBlock": kit_value([28, 0], "gds", "SalBlock.drawing", f"{MAIN_DECK}, layer definitions"),
    "frontend.layers.NWell": kit_value([31, 0], "gds", "NWell.drawing", f"{MAIN_DECK}, layer definitions"),
    "frontend.layers.nBuLay": kit_value([32, 0], "gds", "nBuLay.drawing", f"{MAIN_DECK}, layer definitions"),
    "frontend.layers.PWell_block": kit_value([46, 21], "gds", "PWell.block", f"{MAIN_DECK}, layer definitions"),
}

WELLS = ("frontend.layers.NWell", "frontend.layers.nBuLay")

# what each filler keeps its distance from; GatPoly filler also keeps clear of the Activ
# filler, so that the two never form a gate
FRONT_END_KEEPOUTS = {
    "Activ": (("space", ("frontend.Activ.filler",)),
              ("space_to_activ", ("frontend.Activ.gds",)),
              ("space_to_gate", ("frontend.layers.Cont", "frontend.GatPoly.gds")),
              ("space_to_well", WELLS),
              ("space_to_trans", ("kit.trans",)),
              ("space_to_pwell_block", ("frontend.layers.PWell_block",))),
    "GatPoly": (("space", ("frontend.GatPoly.filler",)),
                ("space_to_devices", ("frontend.Activ.gds", "frontend.GatPoly.gds", "frontend.layers.Cont",
                                      "frontend.layers.pSD", "frontend.layers.nSD_block",
                                      "frontend.layers.SalBlock", "frontend.Activ.filler")),
                ("space_to_well", WELLS),
                ("space_to_trans", ("kit.trans",))),
}
FRONT_END = ("Activ", "GatPoly")


def front_end_entry(rules, key):
    if rules.has(key):
        return rules.entry(key)
    if key not in FRONT_END_KIT:
        raise InputError(f"{rules.path}: no rule value {key}")
    return FRONT_END_KIT[key]


def has_front_end_entry(rules, key):
    return rules.has(key) or key in FRONT_END_KIT


class FrontEndLimits:
    """The density rules of Activ or GatPoly, shaped as layouts.Limits."""

    def __init__(self, rules, layer):
        base = f"frontend.{layer}"

        def share(key):
            if not has_front_end_entry(rules, f"{base}.{key}"):
                return None
            return layouts.share(front_end_entry(rules, f"{base}.{key}"))

        self.layer = layer
        self.global_min = share("global_min")
        self.global_max = share("global_max")
        self.has_windows = has_front_end_entry(rules, f"{base}.window_min")
        self.window_min = share("window_min")
        self.window_max = share("window_max")
        self.window = float(front_end_entry(rules, f"{base}.window")["value"]) if self.has_windows else None
        self.step = float(front_end_entry(rules, f"{base}.step")["value"]) if self.has_windows else None


class FrontEndRules:
    """Filler rules of one front-end layer, in database units."""

    def __init__(self, rules, layer, dbu):
        self.rules = rules
        self.layer = layer
        self.dbu = dbu
        self.grid = max(1, round(float(rules.value("kit.grid")) * dbu))
        base = f"frontend.{layer}"
        self.drawn = [self.pair(f"{base}.gds")]
        if has_front_end_entry(rules, f"{base}.mask"):
            self.drawn.append(self.pair(f"{base}.mask"))
        self.filler = self.pair(f"{base}.filler")
        self.nofill = self.pair(f"{base}.nofill")
        self.min_width = self.distance(f"{base}.min_width")
        self.max_width = int(round(float(front_end_entry(rules, f"{base}.max_width")["value"]) * dbu
                                   / self.grid)) * self.grid
        self.space = self.distance(f"{base}.space")
        self.space_rule = front_end_entry(rules, f"{base}.space")["rule"]
        self.keepouts = [(self.distance(f"{base}.{key}"), front_end_entry(rules, f"{base}.{key}")["rule"],
                          [self.pair(source) for source in sources])
                         for key, sources in FRONT_END_KEEPOUTS[layer]]
        self.edge = max(distance for distance, _, _ in self.keepouts)
        self.limits = FrontEndLimits(rules, layer)

        # the largest square, then strips and squares of twice the minimum width
        long_side = self.max_width // (2 * self.grid) * 2 * self.grid
        short_side = min(long_side, 2 * self.min_width // (2 * self.grid) * 2 * self.grid)
        self.shapes = []
        for size in ((long_side, long_side), (long_side, short_side), (short_side, long_side),
                     (short_side, short_side)):
            if size not in self.shapes:
                self.shapes.append(size)

    def pair(self, key):
        return tuple(int(value) for value in front_end_entry(self.rules, key)["value"])

    def distance(self, key):
        microns = float(front_end_entry(self.rules, key)["value"])
        return int(math.ceil(microns * self.dbu / self.grid - 1e-9)) * self.grid


class FrontEndFill:
    """Activ and GatPoly filler outside every instance's outline, kept for a GDS overlay
    since the database has no such layers."""

    def __init__(self, rules, layout, chip, tile_boxes):
        self.layout = layout
        self.dbu = layout.dbu
        self.chip = tuple(chip)
        self.chip_area = float(chip[2] - chip[0]) * float(chip[3] - chip[1])
        self.tile_boxes = tile_boxes
        self.layers = {layer: FrontEndRules(rules, layer, self.dbu) for layer in FRONT_END}
        self.windows = {layer: layouts.layer_windows(item.limits, self.chip, self.dbu)
                        for layer, item in self.layers.items()}
        self.fills = {layer: np.zeros((0, 4), dtype=np.int64) for layer in FRONT_END}
        self.rows = {layer: np.zeros((0, 7), dtype=np.int64) for layer in FRONT_END}
        self.outlines = layout.outlines()
        self.totals = {}
        self.shares = {}
        self.before = None
        self.measured = None
        self.seconds = 0.0

    def cells_on(self, layer, cell, store):
        """The deck's shapes of one layer in a cell's tree, as a hierarchical region."""
        kdb = self.layout.kdb
        rules = self.layers[layer]
        region = kdb.Region()
        for pair in rules.drawn + [rules.filler]:
            index = self.layout.layout.find_layer(*pair)
            if index is not None:
                region += kdb.Region(cell.begin_shapes_rec(index), store)
        return region

    def drawn_area(self, layer, boxes=None):
        """Area the deck counts of the cells' own shapes on this layer, over the chip or in
        each of the boxes. Standard cells are merged flat; a macro adds the share of its
        area that its extent has inside a box."""
        kdb = self.layout.kdb
        if layer not in self.totals:
            # the SRAM arrays hold millions of shapes, so they are merged hierarchically
            store = kdb.DeepShapeStore()
            self.totals[layer] = float(self.cells_on(layer, self.layout.top, store).area())
            macros = {self.layout.layout.cell(inst.getMaster().getName()).cell_index()
                      for inst in self.layout.block.getInsts() if inst.getMaster().isBlock()}
            flat = kdb.Region()
            rules = self.layers[layer]
            for pair in rules.drawn + [rules.filler]:
                index = self.layout.layout.find_layer(*pair)
                if index is not None:
                    shapes = self.layout.top.begin_shapes_rec(index)
                    shapes.unselect_cells(list(macros))
                    flat += kdb.Region(shapes)
            areas, rows = {}, []
            for inst in self.layout.top.each_inst():
                if inst.cell_index in macros:
                    if inst.cell_index not in areas:
                        areas[inst.cell_index] = float(self.cells_on(layer, inst.cell, store).area())
                    box = inst.bbox()
                    rows.append((box.left, box.bottom, box.right, box.top, areas[inst.cell_index]))
            self.shares[layer] = (flat.merged(), np.asarray(rows, dtype=float).reshape(-1, 5))
        if boxes is None:
            return self.totals[layer]
        flat, macros = self.shares[layer]
        found = []
        for box in boxes:
            width = np.clip(np.minimum(macros[:, 2], box[2]) - np.maximum(macros[:, 0], box[0]), 0, None)
            height = np.clip(np.minimum(macros[:, 3], box[3]) - np.maximum(macros[:, 1], box[1]), 0, None)
            extent = np.maximum((macros[:, 2] - macros[:, 0]) * (macros[:, 3] - macros[:, 1]), 1.0)
            share = float((macros[:, 4] * width * height / extent).sum())
            found.append(float(flat.area(kdb.Box(*map(int, box)))) + share)
        return found

    def measure(self):
        """Densities with the filler drawn so far, which lies clear of every cell shape, so
        its area adds to the cells' own."""
        result = {"chip": list(self.chip), "window_boxes": [], "layers": {}}
        for layer in FRONT_END:
            rects = self.fills[layer]
            boxes = self.windows[layer]
            if len(boxes) > len(result["window_boxes"]):
                result["window_boxes"] = boxes
            area = self.drawn_area(layer) + clipped_area(rects, self.chip)
            areas = [share + clipped_area(rects, box)
                     for share, box in zip(self.drawn_area(layer, boxes), boxes)]
            result["layers"][layer] = layouts.judge(self.layers[layer].limits, self.chip, self.chip_area,
                                                    self.dbu, area, boxes, areas)
        return result

    def run(self):
        started = time.monotonic()
        self.before = self.measure()
        for layer in FRONT_END:
            rules = self.layers[layer]
            rows = self.candidates(layer)
            plan = LayerPlan(layer, rules.limits, self.tile_boxes, self.drawn_area(layer, self.tile_boxes),
                             rows, self.windows[layer], self.drawn_area(layer, self.windows[layer]),
                             self.chip_area)
            counts = plan.solve()
            picked = [plan.rows[index][:counts.get(index, 0), :4] for index in range(len(self.tile_boxes))]
            self.fills[layer] = np.concatenate(picked) if picked else np.zeros((0, 4), dtype=np.int64)
            self.rows[layer] = rows
            self.screen(layer)
        self.measured = self.measure()
        self.seconds = time.monotonic() - started

    def candidates(self, layer):
        """Free filler rectangles of one layer, in order of use, on grids inset from the
        chip's edge by the layer's widest keep-out."""
        kdb = self.layout.kdb
        rules = self.layers[layer]
        left, bottom, right, top = self.chip
        inset = rules.edge
        inner = kdb.Box(left + inset, bottom + inset, right - inset, top - inset)
        if inner.empty():
            return np.zeros((0, 7), dtype=np.int64)
        free = kdb.Region(inner) - self.outlines
        if free.is_empty():
            return np.zeros((0, 7), dtype=np.int64)
        # a shape farther from the free area than the widest keep-out cannot touch a filler
        near = free.sized(rules.edge + rules.grid)
        free -= (self.outlines & near).sized(rules.space, rules.space, 2)
        blocked = self.layout.gds_region(rules.nofill, near)
        for distance, _, pairs in rules.keepouts:
            region = kdb.Region()
            for pair in pairs:
                region += self.layout.gds_region(pair, near)
                for other, item in self.layers.items():
                    if item.filler == pair and len(self.fills[other]):
                        region += layouts.boxes_region(self.fills[other])
            if not region.is_empty():
                blocked += region.sized(distance, distance, 2)
        blocked.merge()

        grids, static, centres = [], [], {}
        for width, height in rules.shapes:
            for index in range(PASSES):
                pitch = (width + rules.space, height + rules.space)
                shift = tuple(pitch[k] * index // PASSES // rules.grid * rules.grid for k in (0, 1))
                grid = Grid((width, height), rules.space, (left + inset + shift[0], bottom + inset + shift[1]),
                            (right - inset, top - inset))
                if (width, height) not in centres:
                    # where a rectangle's centre may lie: inside the free area, and not near a keep-out
                    centres[(width, height)] = (free.sized(-(width // 2), -(height // 2), 2),
                                                blocked.sized(width // 2, height // 2, 2))
                allowed, grown = centres[(width, height)]
                grids.append(grid)
                static.append(grid.inside(allowed) & ~grid.raster(grown))
        near_masks = [np.zeros((grid.ny, grid.nx), dtype=bool) for grid in grids]
        return grid_candidates(grids, static, near_masks, [], np.zeros((0, 4), dtype=np.int64),
                               np.zeros(0, dtype=np.int64), rules.space, self.chip)

    def screen(self, layer):
        """The chosen filler against every keep-out once more, measured from the shapes
        themselves; a filler that breaks one is a fault of the stage."""
        rects = self.fills[layer]
        if not len(rects):
            return
        rules = self.layers[layer]
        region = layouts.boxes_region(rects)
        near = region.sized(rules.edge + rules.grid)
        if not (region & self.layout.gds_region(rules.nofill, near)).is_empty():
            raise CheckFailed(f"front-end filler on {layer} lies on a nofill shape")
        checks = [(self.outlines & near, rules.space, "the space to instance outlines")]
        for distance, rule, pairs in rules.keepouts:
            source = self.layout.kdb.Region()
            for pair in pairs:
                source += self.layout.gds_region(pair, near)
                for other, item in self.layers.items():
                    if other != layer and item.filler == pair and len(self.fills[other]):
                        source += layouts.boxes_region(self.fills[other])
            checks.append((source, distance, rule))
        for source, distance, rule in checks:
            # a gap of exactly the distance leaves the grown source touching, with no overlap
            if not source.is_empty() and not (region & source.sized(distance, distance, 2)).is_empty():
                raise CheckFailed(f"front-end filler on {layer} breaks {rule}")
        widths = np.minimum(rects[:, 2] - rects[:, 0], rects[:, 3] - rects[:, 1])
        lengths = np.maximum(rects[:, 2] - rects[:, 0], rects[:, 3] - rects[:, 1])
        if widths.min() < rules.min_width or lengths.max() > rules.max_width:
            raise CheckFailed(f"front-end filler on {layer} breaks its width rules")

    def write(self, path, top_name):
        kdb = self.layout.kdb
        layout = kdb.Layout()
        layout.dbu = 1.0 / self.dbu
        top = layout.create_cell(top_name)
        for layer, rects in self.fills.items():
            shapes = top.shapes(layout.layer(*self.layers[layer].filler))
            for x0, y0, x1, y1 in rects.tolist():
                shapes.insert(kdb.Box(x0, y0, x1, y1))
        options = kdb.SaveLayoutOptions()
        options.format = "GDS2"
        options.write_context_info = False
        path = Path(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        layout.write(str(path), options)

    def blocker(self, layer, item):
        density, limit, box = item["density"], item["limit"], item["box"]
        if list(box) == list(self.chip):
            where = "The block"
        else:
            where = "Window ({:.1f}, {:.1f}) to ({:.1f}, {:.1f}) um".format(*(v / self.dbu for v in box))
        reached = f"reaches {100 * density:.2f}% against {100 * limit:.2f}% of {item['rule']}"
        if density > limit:
            return "unsupported", f"{where} {reached} with the cells' own shapes, which fill cannot lower."
        rows = self.rows[layer]
        used = {tuple(rect) for rect in self.fills[layer].tolist()}
        spare = 0.0
        if len(rows):
            centre_x, centre_y = (rows[:, 0] + rows[:, 2]) // 2, (rows[:, 1] + rows[:, 3]) // 2
            inside = rows[(centre_x >= box[0]) & (centre_x < box[2]) & (centre_y >= box[1]) & (centre_y < box[3])]
            spare = sum(float((x1 - x0) * (y1 - y0)) for x0, y0, x1, y1 in inside[:, :4].tolist()
                        if (x0, y0, x1, y1) not in used)
        area = float(box[2] - box[0]) * float(box[3] - box[1])
        return "no_space", (f"{where} {reached}; outside the instances' outlines the filler rules "
                            f"leave room for only {100 * spare / area:.2f}% more.")

    def figures(self, path):
        layers = {}
        for layer in FRONT_END:
            rects = self.fills[layer]
            area = float(((rects[:, 2] - rects[:, 0]) * (rects[:, 3] - rects[:, 1])).sum()) / self.dbu ** 2
            layers[layer] = {"before": round(self.before["layers"][layer]["density"], 5),
                             "after": round(self.measured["layers"][layer]["density"], 5),
                             "fill_shapes": len(rects), "fill_area_um2": round(area, 3)}
        return {"layers": layers,
                "out_of_limits": {"start": violation_counts(self.before),
                                  "end": violation_counts(self.measured)},
                "overlay": str(path), "seconds": round(self.seconds, 1)}


# the stage

class FillStage:
    def __init__(self, context):
        self.context = context
        self.settings = context.settings
        self.layout = block_layout(context, fresh=True)
        self.dbu = self.layout.dbu
        self.layers = list(self.settings.fill_layers)
        for layer in self.layers:
            if layer not in layouts.ROUTING:
                raise InputError(f"fill.layers: {layer} is not a metal layer with density rules")
        self.fill_rules = {layer: FillRules(context.rules, layer, self.dbu, routing_direction(context, layer))
                           for layer in self.layers}
        self.limits = {layer: layouts.Limits(context.rules, layer) for layer in self.layers}
        chip = self.layout.chip()
        self.chip = (chip.left, chip.bottom, chip.right, chip.top)
        self.chip_area = float(chip.width()) * float(chip.height())
        steps = [limits.step for limits in self.limits.values() if limits.has_windows]
        step = int(round(min(steps) * self.dbu)) if steps else max(chip.width(), chip.height())
        self.tile_boxes = tiles(self.chip, step)
        self.window_boxes = {layer: (layouts.windows(self.chip, limits.window * self.dbu, limits.step * self.dbu)
                                     if limits.has_windows else [])
                             for layer, limits in self.limits.items()}
        bands = keepout_bands(self.settings)
        self.far = min((um for _, um in bands if um > 0), default=1.0)
        self.reach = int(round(max((um for _, um in bands), default=3.0) * self.dbu))
        self.context_reach = max(self.reach, int(round(CONTEXT_UM * self.dbu)))
        self.grids = {}
        self.static = {}
        self.escalated = {}
        self.start = {}
        self.now = {}
        self.banned = {}
        self.banned_rules = {}
        self.replaced = {}
        self.replaced_table = {}
        self.via_boxes = {}
        self.free = {}
        self.known = {}
        self.ledger = None
        self.seen = {}
        self.frontend = None
        self.stats = {"rounds": 0, "timed": 0, "rejected": 0, "stage_end_passes": 0, "suspects": 0}

    def layer_grids(self, layer):
        if layer not in self.grids:
            self.grids[layer] = LayerGrids(self.layout, layer, self.fill_rules[layer], self.chip, self.far)
            metal = self.layout.metal(layer, with_fill=False)
            kdb = self.layout.kdb
            self.static[layer] = ([float(metal.area(kdb.Box(*box))) for box in self.tile_boxes],
                                  [float(metal.area(kdb.Box(*box))) for box in self.window_boxes[layer]])
        return self.grids[layer]

    def reaches(self, layer):
        """How far a filler on the layer changes the parasitics of nets on each layer."""
        pitch = self.context.db.getTech().findLayer(layer).getPitch()
        return {other: max(self.context_reach, CONTEXT_TRACKS * pitch) if other == layer else self.context_reach
                for other in layouts.ROUTING}

    def distances(self):
        clocks = clock_nets(self.context)
        found = keepouts(self.context, self.start, self.escalated, clocks)
        for net, um in keepouts(self.context, self.now, {}, clocks).items():
            found[net] = max(found.get(net, 0.0), um)
        return found

    def keepout_rows(self, layer, distances):
        """Shapes of the keep-out nets on this layer and the next ones, with each
        shape's keep-out in database units."""
        layout = self.layout
        clearance = np.zeros(len(layout.nets), dtype=np.int64)
        for net, um in distances.items():
            owner = layout.net_index.get(net)
            if owner is not None:
                clearance[owner] = int(round(um * self.dbu))
        rows = np.concatenate([layout.net_rows(other) for other in neighbours(layer)])
        rows = rows[clearance[rows[:, 4]] > 0]
        return rows, clearance[rows[:, 4]]

    def candidates(self, layer, distances):
        grids = self.layer_grids(layer)
        rows, clearance = self.keepout_rows(layer, distances)
        banned = np.asarray(self.banned.get(layer, []), dtype=np.int64).reshape(-1, 4)
        return grids.candidates([self.layout.fill_rows(layer), banned], rows[:, :4], clearance,
                                self.fill_rules[layer].space, self.chip)

    def tile_keepouts(self, layer, box, distances):
        """The keep-outs that reach into a tile, which its record must keep."""
        rows, clearance = self.keepout_rows(layer, distances)
        near = ((rows[:, 0] - clearance < box[2]) & (rows[:, 2] + clearance > box[0]) &
                (rows[:, 1] - clearance < box[3]) & (rows[:, 3] + clearance > box[1]))
        names = {self.layout.nets[owner] for owner in set(rows[near, 4].tolist())}
        return {net: distances[net] for net in sorted(names)}

    def replaced_rows(self, layer):
        """Shapes on the layer that applied records of other kinds took away: x0, y0, x1,
        y1 and the record's place in the change list."""
        key = other_edits(self.context)
        if self.replaced_table.get(layer, (None,))[0] != key:
            parts = [np.zeros((0, 5), dtype=np.int64)]
            for number, record in enumerate(self.context.changes.records):
                if record.kind == "fill" or record.status != "applied":
                    continue
                if record.id not in self.replaced:
                    rows = {}
                    for name, *box in replaced_shapes(self.context, record, self.via_boxes):
                        rows.setdefault(name, []).append(box + [number])
                    self.replaced[record.id] = {name: np.asarray(boxes, dtype=np.int64)
                                                for name, boxes in rows.items()}
                if layer in self.replaced[record.id]:
                    parts.append(self.replaced[record.id][layer])
            self.replaced_table[layer] = (key, np.concatenate(parts))
        return self.replaced_table[layer][1]

    def dependencies(self, layer, rows):
        """Ids of the applied records whose undo would put a shape back within the
        filler's space to metal of these candidate rows."""
        old = self.replaced_rows(layer)
        if not len(old) or not len(rows):
            return []
        reach = self.fill_rules[layer].to_metal - 1
        old = old[(old[:, 0] <= rows[:, 2].max() + reach) & (old[:, 2] >= rows[:, 0].min() - reach) &
                  (old[:, 1] <= rows[:, 3].max() + reach) & (old[:, 3] >= rows[:, 1].min() - reach)]
        found = set()
        for number, grid in enumerate(self.grids[layer].grids):
            mine = rows[rows[:, 5] == number]
            if len(mine) and len(old):
                hit = grid.touching(grid.occupancy(mine), old[:, :4], reach)
                found.update(old[hit, 4].tolist())
        records = self.context.changes.records
        return [records[number].id for number in sorted(found)]

    def plan(self, layer, distances, open_tiles):
        rows = self.candidates(layer, distances)
        tile_static, window_static = self.static[layer]
        fill = self.layout.fill_rows(layer)
        base = [tile_static[index] + clipped_area(fill, box) for index, box in enumerate(self.tile_boxes)]
        window_boxes = self.window_boxes[layer]
        window_base = [window_static[index] + clipped_area(fill, box) for index, box in enumerate(window_boxes)]
        plan = LayerPlan(layer, self.limits[layer], self.tile_boxes, base, rows, window_boxes,
                         window_base, self.chip_area)
        plan.open = set(open_tiles)
        return plan

    def place(self, open_tiles):
        """Fill the open tiles of every layer; returns the new records, already applied."""
        created = []
        distances = self.distances()
        for layer in self.layers:
            tiles_open = open_tiles.get(layer, set())
            if not tiles_open:
                continue
            plan = self.plan(layer, distances, tiles_open)
            counts = plan.solve()
            for index in sorted(tiles_open):
                count = counts.get(index, 0)
                if count == 0:
                    continue
                rows = plan.rows[index][:count]
                box = self.tile_boxes[index]
                record = fill_record(self.context, layer, box, rows[:, :4].tolist(),
                                     self.tile_keepouts(layer, box, distances),
                                     self.dependencies(layer, rows))
                owners = self.grids[layer].affected(self.layout, rows, self.reaches(layer))
                record.affected_nets = sorted(self.layout.nets[owner] for owner in owners)
                self.context.changes.add(record)
                try:
                    EDITORS["fill"].apply(self.context, record)
                except Rejected as error:
                    record.status = "rejected"
                    record.reason = error.reason
                    self.context.log.warning("fill %s on %s rejected: %s", record.id, layer, error.reason)
                    continue
                created.append(record)
        return created

    def implicated(self, records, now):
        """Nets of these records whose slack fell below the protection margin, or the
        ones nearest to failing when none did."""
        settings = self.settings
        nets = set()
        for record in records:
            nets.update(record.affected_nets)
        hurt = set()
        for net in nets:
            before, after = slack_pair(self.start.get(net)), slack_pair(now.get(net))
            if after is None:
                continue
            before = before or (math.inf, math.inf)
            if (after[0] < min(settings.setup_margin_ns, before[0]) - 1e-6 or
                    after[1] < min(settings.hold_margin_ns, before[1]) - 1e-6):
                hurt.add(net)
        return hurt or self.near_critical(records)

    def near_critical(self, records):
        """Without the timer naming the nets, the records' nets within the screening
        margin are moved away from, or all of their nets when none is."""
        nets = set()
        for record in records:
            nets.update(record.affected_nets)
        close = {net for net in nets
                 if worst_slack(self.start.get(net)) is not None
                 and worst_slack(self.start.get(net)) < self.settings.screen_margin_ns}
        return close or nets

    def tile_of(self, record):
        return self.tile_boxes.index(tuple(record.objects["window"]))

    def time_records(self, created):
        """Time new records; undo the rejected ones and widen their nets' keep-out.
        Returns the tiles to redo."""
        context = self.context
        redo = {}
        if not created:
            return redo
        verdicts = context.timing.try_changes(created)
        if sorted(id(verdict.record) for verdict in verdicts) != sorted(id(record) for record in created):
            raise CheckFailed("the timer did not answer every fill record exactly once")
        self.stats["timed"] += len(created)
        rejected = []
        named = set()
        for verdict in verdicts:
            record = verdict.record
            record.timing = verdict.deltas or {}
            if verdict.ok:
                continue
            EDITORS["fill"].undo(context, record)
            record.status = "undone"
            record.reason = f"timing: {verdict.reason}" if verdict.reason else "timing"
            rejected.append(record)
            named.update(getattr(verdict, "nets", None) or [])
        self.stats["rejected"] += len(rejected)
        if rejected:
            # bring the workers to the database before the next fill is placed
            context.timing.criticality()
            escalate(context, sorted(named or self.near_critical(rejected)), self.escalated, self.start)
            for record in rejected:
                redo.setdefault(record.objects["layer"], set()).add(self.tile_of(record))
        return redo

    def run(self):
        context = self.context
        started = time.monotonic()
        before = density_figures(self.layout, context.rules, layouts.ROUTING)
        self.start = context.timing.criticality()
        open_tiles = {layer: set(range(len(self.tile_boxes))) for layer in self.layers}
        while True:
            for _ in range(ROUNDS):
                if not any(open_tiles.values()):
                    break
                self.stats["rounds"] += 1
                open_tiles = self.time_records(self.place(open_tiles))
            self.stats["stage_end_passes"] += 1
            outcome = context.timing.stage_end(STAGE)
            suspects = [record for record in outcome.suspects
                        if record.stage == STAGE and record.status == "applied"]
            self.stats["suspects"] += len(suspects)
            if not suspects:
                break
            nets = self.implicated(suspects, context.timing.criticality()) | path_nets(outcome)
            widened = escalate(context, sorted(nets), self.escalated, self.start)
            for record in suspects:
                undo_record(context, record)
                record.reason = "filler on a failing path; replaced with wider keep-outs"
            context.timing.forget(suspects)
            context.timing.criticality()
            open_tiles = {}
            for record in suspects:
                open_tiles.setdefault(record.objects["layer"], set()).add(self.tile_of(record))
            if not widened or self.stats["stage_end_passes"] >= ROUNDS:
                # no wider keep-out is left to try, so the suspects stay undone
                break
        self.ledger = DensityLedger(self.layout, context.rules, layouts.ROUTING, self.tile_boxes)
        self.seen = statuses(context)
        after = self.ledger.measured()
        front = self.frontend_fill()
        self.replace_leftovers()
        _stages[id(context)] = self
        figures = self.figures(before, after, time.monotonic() - started)
        figures["frontend"] = front
        return figures

    # closing

    def refresh(self):
        """Follow the block's layout when closing has rebuilt it."""
        layout = block_layout(self.context)
        if layout is not self.layout:
            self.layout = layout
            self.grids.clear()
            self.static.clear()

    def closing_pass(self):
        context = self.context
        started = time.monotonic()
        self.refresh()
        changed = [record for record in context.changes.records
                   if self.seen.get(record.id) != record.status]
        boxes = changed_boxes(changed, self.dbu, layouts.ROUTING, self.layout)
        measured_boxes = self.ledger.update(self.layout, changed, self.seen)
        self.now = context.timing.criticality()

        closed = [record for record in changed if record.stage == STAGE and record.status == "undone"
                  and record.reason.startswith("closing")]
        timed = [record for record in closed if record.reason.startswith("closing: on a newly failing path")]
        if timed:
            escalate(context, sorted(self.implicated(timed, self.now)), self.escalated, self.start)
        for record in closed:
            if record not in timed:
                layer = record.objects["layer"]
                rects = record.after.get("rects", [])
                faults = faulty_rects(self.layout, self.fill_rules[layer], layer, rects) \
                    if layer in self.fill_rules else []
                # without a rectangle at fault the deck saw what the screen does not model,
                # and closing names no place for it, so every place of the record stays empty
                self.banned.setdefault(layer, []).extend(faults or rects)
                self.banned_rules.setdefault(layer, set()).add(
                    record.reason.partition(":")[2].strip() or "closing")

        created = []
        open_tiles = self.short_tiles(boxes)
        for _ in range(ROUNDS):
            if not any(open_tiles.values()):
                break
            placed = self.place(open_tiles)
            created += placed
            open_tiles = self.time_records(placed)
        self.ledger.update(self.layout, created, {})
        self.seen = statuses(context)
        refilled = self.frontend_check()
        self.replace_leftovers()
        added = [record for record in created if record.status == "applied"]
        context.figures.setdefault("density", {}).setdefault("closing", []).append({
            "changed_records": len(changed), "boxes_measured": measured_boxes,
            "refilled_tiles": len({(r.objects["layer"], tuple(r.objects["window"])) for r in created}),
            "added": len(added), "undone": len(created) - len(added), "frontend_refilled": refilled,
            "seconds": round(time.monotonic() - started, 1)})
        return added

    def short_tiles(self, boxes):
        """Tiles of each layer to fill again: those that a change touched, where the layer
        is below its global minimum or a window over the tile is below its minimum. Other
        tiles have no more room than when they were last filled."""
        found = {}
        measured = self.ledger.measured()
        tiles = np.asarray(self.tile_boxes, dtype=np.int64).reshape(-1, 4)
        for layer in self.layers:
            touched = touching(tiles, boxes.get(layer, np.zeros((0, 4), dtype=np.int64)))
            entry = measured["layers"][layer]
            limits = self.ledger.limits[layer]
            if entry["density"] >= limits.global_min["value"]:
                short = np.asarray([window["box"] for window in entry["windows"]
                                    if window["density"] < limits.window_min["value"]],
                                   dtype=np.int64).reshape(-1, 4)
                touched &= touching(tiles, short)
            if touched.any():
                found[layer] = set(np.nonzero(touched)[0].tolist())
        return found

    def replace_leftovers(self):
        """The stage's density leftovers as the block stands now, in place of earlier ones."""
        self.context.leftovers[:] = [item for item in self.context.leftovers
                                     if not (item.kind == "density" and item.stage == STAGE)]
        self.free = {}
        self.leave(self.ledger.measured())
        if self.frontend is not None:
            for layer, entry in self.frontend.measured["layers"].items():
                for item in entry["violations"]:
                    blocker, detail = self.frontend.blocker(layer, item)
                    self.context.leave(Leftover(kind="density", stage=STAGE,
                                                objects={"layer": layer, "rule": item["rule"],
                                                         "window": item["box"]},
                                                blocker=blocker, detail=detail))

    # front-end fill

    def overlay_path(self):
        return Path(self.settings.output) / f"{self.settings.name}.frontend_fill.gds"

    def frontend_fill(self):
        self.frontend = FrontEndFill(self.context.rules, self.layout, self.chip, self.tile_boxes)
        self.frontend.run()
        self.frontend.write(self.overlay_path(), self.context.block.getName())
        return self.frontend.figures(self.overlay_path())

    def frontend_check(self):
        """Draw the front-end fill again when an instance has moved into it or out of its way."""
        if self.frontend is None:
            return False
        if (self.layout.outlines() ^ self.frontend.outlines).is_empty():
            return False
        front = self.frontend_fill()
        figures = self.context.figures.get("density")
        if isinstance(figures, dict):
            figures["frontend"] = front
        return True

    def leave(self, measured):
        """A leftover for every rule still broken, with what blocks it; one whose density
        has not moved keeps the blocker found before."""
        known, self.known = self.known, {}
        for layer, entry in measured["layers"].items():
            for item in entry["violations"]:
                key = (layer, item["rule"], tuple(item["box"]))
                earlier = known.get(key)
                if earlier and abs(earlier[0] - item["density"]) < 1e-9:
                    blocker, detail = earlier[1:]
                else:
                    blocker, detail = self.blocker(layer, item)
                self.known[key] = (item["density"], blocker, detail)
                self.context.leave(Leftover(kind="density", stage=STAGE,
                                            objects={"layer": layer, "rule": item["rule"],
                                                     "window": item["box"]},
                                            blocker=blocker, detail=detail))

    def blocker(self, layer, item):
        density, limit = item["density"], item["limit"]
        box = item["box"]
        if list(box) == list(self.chip):
            where = "The block"
        else:
            where = "Window ({:.1f}, {:.1f}) to ({:.1f}, {:.1f}) um".format(*(v / self.dbu for v in box))
        reached = f"reaches {100 * density:.2f}% against {100 * limit:.2f}% of {item['rule']}"
        if layer not in self.layers:
            return "unsupported", f"{where} {reached}, and {layer} is not in fill.layers."
        if density > limit:
            return "unsupported", f"{where} {reached} with drawn metal alone, which fill cannot lower."
        area = float(box[2] - box[0]) * float(box[3] - box[1])
        if layer not in self.free:
            self.free[layer] = self.candidates(layer, {})
        free = self.free[layer]
        centre_x, centre_y = (free[:, 0] + free[:, 2]) // 2, (free[:, 1] + free[:, 3]) // 2
        inside = free[(centre_x >= box[0]) & (centre_x < box[2]) & (centre_y >= box[1]) & (centre_y < box[3])]
        spare = float(((inside[:, 2] - inside[:, 0]) * (inside[:, 3] - inside[:, 1])).sum()) / area
        if spare >= limit - density:
            return "timing", (f"{where} {reached}; the filler it lacks would lie within the timing "
                              f"keep-outs of nets with little slack.")
        banned = np.asarray(self.banned.get(layer, []), dtype=np.int64).reshape(-1, 4)
        if len(touching(banned, np.asarray([box], dtype=np.int64)).nonzero()[0]):
            rules = ", ".join(sorted(self.banned_rules.get(layer, [])))
            return "rule", (f"{where} {reached}; the deck's {rules} markers on earlier filler here left "
                            f"its places empty.")
        blocked = self.layout.blocked(layer)
        covered = float(blocked.area(self.layout.kdb.Box(*box))) / area if not blocked.is_empty() else 0.0
        if covered > 0.5:
            return "macro", f"{where} {reached}; macro obstructions cover {100 * covered:.0f}% of it."
        return "no_space", (f"{where} {reached}; the filler rules leave room for only "
                            f"{100 * spare:.2f}% more.")

    def figures(self, before, after, seconds):
        records = [record for record in self.context.changes.records if record.stage == STAGE]
        layers = {}
        for layer in layouts.ROUTING:
            fill = self.layout.fill_rows(layer)
            area = float(((fill[:, 2] - fill[:, 0]) * (fill[:, 3] - fill[:, 1])).sum()) / self.dbu ** 2
            layers[layer] = {"before": round(before["layers"][layer]["density"], 5),
                             "after": round(after["layers"][layer]["density"], 5),
                             "fill_shapes": len(fill), "fill_area_um2": round(area, 3)}
        return {
            "layers": layers,
            "out_of_limits": {"start": violation_counts(before), "end": violation_counts(after)},
            "windows": len(after["window_boxes"]),
            "changes": {status: sum(1 for record in records if record.status == status)
                        for status in ("applied", "undone", "rejected")},
            "keepout_nets": len(self.distances()),
            "escalated_nets": len(self.escalated),
            **self.stats,
            "seconds": round(seconds, 1),
        }


def slack_pair(value):
    if value is None:
        return None
    if isinstance(value, (int, float)):
        return (float(value), float(value))
    setup, hold = value
    return (math.inf if setup is None else float(setup), math.inf if hold is None else float(hold))


def path_nets(outcome):
    """Nets on the traced paths, where the timer names them."""
    found = set()
    for failure in getattr(outcome, "new_failures", None) or []:
        if isinstance(failure, dict):
            found.update(failure.get("nets", []))
    return found


def run(context):
    return FillStage(context).run()


def replay_outputs(context):
    """The front-end overlay of a replayed block, drawn and written as the stage does it."""
    if STAGE not in context.settings.stages:
        return {}
    return {"frontend": FillStage(context).frontend_fill()}


def closing_pass(context):
    """Re-measure where closing changed the block, fill again what fell short and return
    the records added."""
    stage = _stages.get(id(context))
    if stage is None:
        stage = FillStage(context)
        stage.start = context.timing.criticality()
        stage.ledger = DensityLedger(stage.layout, context.rules, layouts.ROUTING, stage.tile_boxes)
        stage.seen = statuses(context)
        _stages[id(context)] = stage
    return stage.closing_pass()
