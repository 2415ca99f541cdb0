import math
import time

import numpy as np

from .. import layout as layouts
from ..errors import CheckFailed, InputError, Rejected
from ..records import ChangeRecord, Leftover
from .base import EDITORS, Editor, editor, undo_record

STAGE = "fill"
MARGIN = 0.01
ROUNDS = 4
PASSES = 3
SPREAD = (0.7548776662466927, 0.5698402909980532)

_layouts = {}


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


def keepouts(context, criticality, escalated):
    """Keep-out in um of every net that has one: by worst slack, dont-touch nets the
    widest, and nets that fill has already hurt as far as they were escalated."""
    bands = keepout_bands(context.settings)
    widest = max((um for _, um in bands), default=0.0)
    found = {}
    for net, value in criticality.items():
        slack = worst_slack(value)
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


def escalate(context, nets, escalated, start):
    """Widen the keep-out of nets on failing paths by one step: the next band of the
    table, then 1 um at a time up to twice the widest band."""
    bands = sorted({um for _, um in keepout_bands(context.settings)})
    widest = bands[-1] if bands else 1.0
    current = keepouts(context, start, escalated)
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

    def candidates(self, fill_rows, keepout_rows, keepout_clearance, space, chip):
        """Free filler rectangles: (x0, y0, x1, y1, near, grid, spread), in order of use."""
        found = []
        taken = [fill_rows]
        for number, grid in enumerate(self.grids):
            free = self.static[number].copy()
            for rows in taken:
                if len(rows):
                    free &= ~grid.cover(rows, space)
            if len(keepout_rows):
                free &= ~grid.cover(keepout_rows, keepout_clearance)
            rects, i, j = grid.rects(free)
            if not len(rects):
                continue
            near = self.near[number][j, i].astype(np.int64)
            ix = (rects[:, 0] - chip[0]) // grid.pitch_x
            iy = (rects[:, 1] - chip[1]) // grid.pitch_y
            spread = np.floor(((ix * SPREAD[0] + iy * SPREAD[1]) % 1.0) * 1e6).astype(np.int64)
            found.append(np.column_stack([rects, near, np.full(len(rects), number), spread]))
            taken.append(rects)
        if not found:
            return np.zeros((0, 7), dtype=np.int64)
        rows = np.concatenate(found)
        order = np.lexsort((rows[:, 6], rows[:, 5], rows[:, 4]))
        return rows[order]

    def affected(self, layout, rows, reach):
        """Indices of the signal nets that a set of candidate rows reaches."""
        found = set()
        if not len(rows):
            return found
        bound = (rows[:, 0].min() - reach, rows[:, 1].min() - reach, rows[:, 2].max() + reach,
                 rows[:, 3].max() + reach)
        boxes = np.concatenate([layout.net_boxes(other) for other in neighbours(self.layer)])
        mask = ((boxes[:, 0] <= bound[2]) & (boxes[:, 2] >= bound[0]) &
                (boxes[:, 1] <= bound[3]) & (boxes[:, 3] >= bound[1]))
        boxes = boxes[mask]
        for number, grid in enumerate(self.grids):
            mine = rows[rows[:, 5] == number]
            if not len(mine) or not len(boxes):
                continue
            hit = grid.touching(grid.occupancy(mine), boxes, reach)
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
        values = [self.limits.global_max["value"]]
        if self.limits.has_windows:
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

def fill_record(context, layer, box, rects, distances):
    dbu = context.block.getDbUnitsPerMicron()
    return ChangeRecord(
        id=context.changes.new_id(STAGE),
        stage=STAGE,
        kind="fill",
        objects={"layer": layer, "window": list(box)},
        expect={"layer": layer, "window": list(box),
                "keepout": {net: int(round(um * dbu)) for net, um in sorted(distances.items())}},
        after={"rects": [list(map(int, rect)) for rect in rects]},
    )


def rects_region(rects):
    import klayout.db as kdb

    region = kdb.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(kdb.Box(int(x0), int(y0), int(x1), int(y1)))
    return region


def near_rows(rows, box):
    mask = (rows[:, 0] < box[2]) & (rows[:, 2] > box[0]) & (rows[:, 1] < box[3]) & (rows[:, 3] > box[1])
    return rows[mask]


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
        checks = [(layout.drawn_near(layer, search), fill_rules.to_metal, fill_rules.rule("space_to_metal")),
                  (layout.blocked_near(layer, search), fill_rules.to_metal, "filler over a blockage or nofill area"),
                  (layout.trans(), fill_rules.to_trans, fill_rules.rule("space_to_trans")),
                  (rects_region(near_rows(layout.fill_rows(layer), search)), fill_rules.space, fill_rules.rule("space"))]
        for region, clearance, rule in checks:
            if not region.is_empty() and shapes.sized(clearance - 1).interacting(region).count():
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
    return {
        "chip_um": [value / layout.dbu for value in measured["chip"]],
        "windows": len(measured["window_boxes"]),
        "density": {layer: round(entry["density"], 5) for layer, entry in measured["layers"].items()},
        "out_of_limits": counts,
        "total_out_of_limits": sum(sum(rules.values()) for rules in counts.values()),
    }


def clipped_area(rects, box):
    if not len(rects):
        return 0.0
    width = np.clip(np.minimum(rects[:, 2], box[2]) - np.maximum(rects[:, 0], box[0]), 0, None)
    height = np.clip(np.minimum(rects[:, 3], box[3]) - np.maximum(rects[:, 1], box[1]), 0, None)
    return float((width * height).sum())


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
        self.grids = {}
        self.static = {}
        self.escalated = {}
        self.start = {}
        self.stats = {"rounds": 0, "timed": 0, "rejected": 0, "stage_end_passes": 0, "suspects": 0}

    def layer_grids(self, layer):
        if layer not in self.grids:
            self.grids[layer] = LayerGrids(self.layout, layer, self.fill_rules[layer], self.chip, self.far)
            metal = self.layout.metal(layer, with_fill=False)
            kdb = self.layout.kdb
            self.static[layer] = ([float(metal.area(kdb.Box(*box))) for box in self.tile_boxes],
                                  [float(metal.area(kdb.Box(*box))) for box in self.window_boxes[layer]])
        return self.grids[layer]

    def distances(self):
        return keepouts(self.context, self.start, self.escalated)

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
        return grids.candidates(self.layout.fill_rows(layer), rows[:, :4], clearance,
                                self.fill_rules[layer].space, self.chip)

    def tile_keepouts(self, layer, box, distances):
        """The keep-outs that reach into a tile, which its record must keep."""
        rows, clearance = self.keepout_rows(layer, distances)
        near = ((rows[:, 0] - clearance < box[2]) & (rows[:, 2] + clearance > box[0]) &
                (rows[:, 1] - clearance < box[3]) & (rows[:, 3] + clearance > box[1]))
        names = {self.layout.nets[owner] for owner in set(rows[near, 4].tolist())}
        return {net: distances[net] for net in sorted(names)}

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
                                     self.tile_keepouts(layer, box, distances))
                owners = self.grids[layer].affected(self.layout, rows, self.reach)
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
            open_tiles = {}
            for record in suspects:
                open_tiles.setdefault(record.objects["layer"], set()).add(self.tile_of(record))
            if not widened or self.stats["stage_end_passes"] >= ROUNDS:
                # no wider keep-out is left to try, so the suspects stay undone
                break
        after = density_figures(self.layout, context.rules, layouts.ROUTING)
        self.leave(after)
        return self.figures(before, after, time.monotonic() - started)

    def leave(self, measured):
        """A leftover for every rule still broken, with what blocks it."""
        for layer, entry in measured["layers"].items():
            for item in entry["violations"]:
                blocker, detail = self.blocker(layer, item)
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
        free = self.candidates(layer, {})
        centre_x, centre_y = (free[:, 0] + free[:, 2]) // 2, (free[:, 1] + free[:, 3]) // 2
        inside = free[(centre_x >= box[0]) & (centre_x < box[2]) & (centre_y >= box[1]) & (centre_y < box[3])]
        spare = float(((inside[:, 2] - inside[:, 0]) * (inside[:, 3] - inside[:, 1])).sum()) / area
        if spare >= limit - density:
            return "timing", (f"{where} {reached}; the filler it lacks would lie within the keep-out "
                              f"of nets that fail timing with filler beside them.")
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
