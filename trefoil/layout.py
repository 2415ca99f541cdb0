import math

import numpy as np

from .errors import InputError

ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
SIGNAL_TYPES = ("SIGNAL", "CLOCK")

# odb orientation to KLayout rotation and mirror (mirror at x first, then rotate)
ORIENTS = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
           "MY": (2, True), "MYR90": (3, True), "MX": (0, True), "MXR90": (1, True)}


# where the rule file keeps each GDS layer
KIT_LAYERS = {"gds": "layer.{name}.gds", "pin": "layer.{name}.pin", "fill": "fill.{name}.gds",
              "nofill": "fill.{name}.nofill", "slit": "fill.{name}.slit"}
KIT_SPECIAL = {"prBoundary": "kit.boundary", "TRANS": "kit.trans", "NoMetFiller": "kit.no_metal_fill"}
OPTIONAL = ("pin", "slit")


def layer_key(name, purpose="gds"):
    if name in KIT_SPECIAL:
        return KIT_SPECIAL[name]
    if name in CUTS:
        return f"via.{name}.gds"
    return KIT_LAYERS[purpose].format(name=name)


def gds_layer(rules, name, purpose="gds"):
    """GDS layer and datatype from the rule file; None for an optional one it lacks."""
    key = layer_key(name, purpose)
    if purpose in OPTIONAL and not rules.has(key):
        return None
    number, datatype = rules.value(key)
    return int(number), int(datatype)


class BoxTable:
    """Rectangles of one layer with the index of their net (-1 for none)."""

    def __init__(self):
        self.rows = []
        self._array = None

    def add(self, x0, y0, x1, y1, owner=-1):
        self.rows.append((x0, y0, x1, y1, owner))
        self._array = None

    @property
    def array(self):
        if self._array is None:
            self._array = (np.array(self.rows, dtype=np.int64) if self.rows
                           else np.zeros((0, 5), dtype=np.int64))
        return self._array

    def __len__(self):
        return len(self.rows)


def boxes_region(array):
    import klayout.db as kdb

    region = kdb.Region()
    for x0, y0, x1, y1 in array[:, :4].tolist():
        region.insert(kdb.Box(x0, y0, x1, y1))
    return region


class BlockLayout:
    """The block as a KLayout layout: cell and macro GDS at their placements, and the
    database's wires, vias, pins, special nets and fill, each shape with its net."""

    def __init__(self, block, rules, gds_files):
        import klayout.db as kdb

        self.kdb = kdb
        self.block = block
        self.rules = rules
        self.dbu = block.getDbUnitsPerMicron()
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / self.dbu
        self._read_masters(gds_files)

        for name in ROUTING + CUTS:
            for purpose in ("gds", "pin", "fill"):
                if name in CUTS and purpose != "gds":
                    continue
                pair = gds_layer(rules, name, purpose)
                if pair is not None:
                    self.layout.layer(*pair)

        self.nets = []
        self.signal = []
        self.net_index = {}
        self.wires = {name: BoxTable() for name in ROUTING}
        self.pins = {name: BoxTable() for name in ROUTING}
        self.cuts = {name: BoxTable() for name in CUTS}
        self.blockages = {name: BoxTable() for name in ROUTING}
        self.fills = {name: {} for name in ROUTING}
        self._via_templates = {}
        self._regions = {}
        self._rows = {}

        self.top = self.layout.create_cell(self._top_name(block.getName()))
        self._place_instances()
        self._read_routing()
        self._read_fill()
        die = block.getDieArea()
        self.die = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())

    # cell and macro layouts

    def _read_masters(self, gds_files):
        kdb = self.kdb
        for path in gds_files:
            options = kdb.LoadLayoutOptions()
            options.warn_level = 0
            # the kit's SRAM files share their bit-cell library; a second copy of a cell
            # must not add its shapes to the first
            options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
            before = self.layout.dbu
            try:
                self.layout.read(str(path), options)
            except RuntimeError as error:
                raise InputError(f"{path}: not a readable layout: {str(error)[:200]}") from None
            if abs(self.layout.dbu - before) > 1e-12:
                raise InputError(f"{path}: database unit {self.layout.dbu} um differs from the block's")

    def _top_name(self, name):
        if self.layout.has_cell(name):
            raise InputError(f"a GDS file holds a cell named like the block ({name})")
        return name

    def _place_instances(self):
        kdb = self.kdb
        cells = {}
        missing = set()
        for inst in self.block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if name not in cells:
                cell = self.layout.cell(name) if self.layout.has_cell(name) else None
                if cell is None or cell.is_empty():
                    missing.add(name)
                    cells[name] = None
                    continue
                cells[name] = cell.cell_index()
            if cells[name] is None:
                continue
            transform = inst.getTransform()
            rotation, mirror = ORIENTS[transform.getOrient()]
            x, y = transform.getOffset()
            placement = kdb.Trans(rotation, mirror, x, y)
            self.top.insert(kdb.CellInstArray(cells[name], placement))
            if master.isBlock():
                self._macro_obstructions(master, placement)
        if missing:
            raise InputError(f"{len(missing)} masters of the block have no layout in block.gds "
                             f"(first: {sorted(missing)[0]})")

    def _macro_obstructions(self, master, placement):
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in self.blockages:
                continue
            rect = placement * self.kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            self.blockages[layer.getName()].add(rect.left, rect.bottom, rect.right, rect.top)

    # routing

    def _net_id(self, net):
        name = net.getName()
        if name not in self.net_index:
            self.net_index[name] = len(self.nets)
            self.nets.append(name)
            self.signal.append(net.getSigType() in SIGNAL_TYPES and not net.isSpecial())
        return self.net_index[name]

    def _via_boxes(self, via):
        name = via.getName()
        if name not in self._via_templates:
            self._via_templates[name] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(),
                                          box.xMax(), box.yMax()) for box in via.getBoxes()]
        return self._via_templates[name]

    def _add_via(self, via, x, y, owner):
        for layer, x0, y0, x1, y1 in self._via_boxes(via):
            self._add_box(layer, x0 + x, y0 + y, x1 + x, y1 + y, owner)

    def _add_box(self, layer, x0, y0, x1, y1, owner):
        table = self.wires[layer] if layer in self.wires else self.cuts.get(layer)
        if table is not None:
            table.add(x0, y0, x1, y1, owner)

    def _read_routing(self):
        import odb

        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        for net in self.block.getNets():
            owner = self._net_id(net)
            wire = net.getWire()
            if wire is not None:
                walker = odb.dbWirePathItr()
                walker.begin(wire)
                while walker.getNextPath(path):
                    while walker.getNextShape(shape):
                        item = shape.shape
                        if item.isVia():
                            via = item.getTechVia() or item.getVia()
                            x, y = item.getViaXY()
                            self._add_via(via, x, y, owner)
                        else:
                            box = item.getBox()
                            self._add_box(item.getTechLayer().getName(), box.xMin(), box.yMin(),
                                          box.xMax(), box.yMax(), owner)
                self._add_patches(wire, owner)
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        x, y = box.getViaXY()
                        self._add_via(via, x, y, owner)
                    else:
                        self._add_box(box.getTechLayer().getName(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), owner)
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getName() in self.pins:
                            self.pins[layer.getName()].add(box.xMin(), box.yMin(), box.xMax(),
                                                           box.yMax(), owner)
        for obstruction in self.block.getObstructions():
            box = obstruction.getBBox()
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in self.blockages:
                self.blockages[layer.getName()].add(box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def _add_patches(self, wire, owner):
        """RECT patches of the router, which the path iterator leaves out."""
        import odb

        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            elif opcode == odb.dbWireDecoder.RECT and point is not None:
                index = decoder.getJunctionId()
                dx0, dy0, dx1, dy1 = (wire.getData(index + k) for k in range(4))
                x, y = point
                self._add_box(decoder.getLayer().getName(), x + min(dx0, dx1), y + min(dy0, dy1),
                              x + max(dx0, dx1), y + max(dy0, dy1), owner)
            opcode = decoder.next()

    def _read_fill(self):
        for fill in self.block.getFills():
            layer = fill.getTechLayer().getName()
            if layer in self.fills:
                rect = fill.getRect()
                self.fills[layer][(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())] = fill

    # fill edits keep the layout in step with the database

    def add_fill(self, layer, rects):
        import odb

        store = self.fills[layer]
        tech_layer = self.block.getDataBase().getTech().findLayer(layer)
        for rect in rects:
            key = tuple(int(value) for value in rect)
            if key in store:
                continue
            store[key] = odb.dbFill_create(self.block, False, 0, tech_layer, *key)
        self._regions.pop(("fill", layer), None)

    def remove_fill(self, layer, rects):
        import odb

        store = self.fills[layer]
        removed = 0
        for rect in rects:
            fill = store.pop(tuple(int(value) for value in rect), None)
            if fill is not None:
                odb.dbFill_destroy(fill)
                removed += 1
        self._regions.pop(("fill", layer), None)
        return removed

    # regions

    def chip(self):
        """The area the density deck divides by: the layout's extent (no prBoundary
        shape is drawn by the flow, and sign-off inserts the extent in its place)."""
        box = self.kdb.Box(self.die)
        box += self.top.bbox()
        for table in list(self.wires.values()) + list(self.pins.values()):
            if len(table):
                array = table.array
                box += self.kdb.Box(int(array[:, 0].min()), int(array[:, 1].min()),
                                    int(array[:, 2].max()), int(array[:, 3].max()))
        for store in self.fills.values():
            if store:
                rects = np.array(list(store), dtype=np.int64)
                box += self.kdb.Box(int(rects[:, 0].min()), int(rects[:, 1].min()),
                                    int(rects[:, 2].max()), int(rects[:, 3].max()))
        return box

    def cells_region(self, layer, purpose="gds"):
        """Shapes of the placed cells and macros on one layer, flat."""
        key = ("cells", layer, purpose)
        if key not in self._regions:
            pair = gds_layer(self.rules, layer, purpose)
            index = self.layout.find_layer(*pair) if pair else None
            region = self.kdb.Region()
            if index is not None:
                region = self.kdb.Region(self.top.begin_shapes_rec(index))
            self._regions[key] = region
        return self._regions[key]

    def routing_region(self, layer, owners=None):
        """Wires, vias and pins on one layer, optionally of some nets only."""
        rows = [self.wires[layer].array, self.pins[layer].array]
        array = np.concatenate(rows)
        if owners is not None:
            array = array[np.isin(array[:, 4], np.fromiter(owners, dtype=np.int64))]
        return boxes_region(array)

    def drawn(self, layer):
        key = ("drawn", layer)
        if key not in self._regions:
            region = self.cells_region(layer) + self.routing_region(layer)
            self._regions[key] = region.merged()
        return self._regions[key]

    def fill_region(self, layer):
        key = ("fill", layer)
        if key not in self._regions:
            region = self.kdb.Region()
            for rect in self.fills[layer]:
                region.insert(self.kdb.Box(*rect))
            self._regions[key] = region
        return self._regions[key]

    def metal(self, layer, with_fill=True):
        """What the density deck counts: drawn metal and filler, less slits."""
        extra = [self.cells_region(layer, "fill")]
        if with_fill:
            extra.append(self.fill_region(layer))
        slits = self.cells_region(layer, "slit")
        region = self.drawn(layer)
        if all(part.is_empty() for part in extra) and slits.is_empty():
            return region
        for part in extra:
            region = region + part
        if not slits.is_empty():
            region -= slits
        return region.merged()

    def gds_region(self, pair, near=None):
        """Shapes of the placed cells and macros on one GDS layer and datatype, flat; near,
        a Region, keeps only the shapes that overlap it."""
        index = self.layout.find_layer(*pair)
        if index is None:
            return self.kdb.Region()
        if near is None:
            return self.kdb.Region(self.top.begin_shapes_rec(index))
        return self.kdb.Region(self.kdb.RecursiveShapeIterator(self.layout, self.top, index, near, True))

    def outlines(self):
        """Every instance's outline as placed, merged."""
        key = ("outlines",)
        if key not in self._regions:
            region = self.kdb.Region()
            for inst in self.block.getInsts():
                box = inst.getBBox()
                region.insert(self.kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            self._regions[key] = region.merged()
        return self._regions[key]

    def metal_area(self, layer, box):
        """Area that the density deck counts on one layer inside a box, built from the
        shapes near the box alone."""
        kdb = self.kdb
        clip = kdb.Box(*box)
        region = self.drawn_near(layer, box) + self._cells_near(layer, "fill", box)
        fill = self.fill_rows(layer)
        mask = (fill[:, 0] < box[2]) & (fill[:, 2] > box[0]) & (fill[:, 1] < box[3]) & (fill[:, 3] > box[1])
        region += boxes_region(fill[mask])
        slits = self._cells_near(layer, "slit", box)
        region = region.merged()
        if not slits.is_empty():
            region -= slits
        return float((region & kdb.Region(clip)).area())

    def blocked(self, layer):
        """Places where the kit forbids filler on this layer: its nofill shapes, the
        NoMetFiller layer and obstructions of macros and of the block."""
        region = self.cells_region(layer, "nofill") + self.cells_region("NoMetFiller")
        region += boxes_region(self.blockages[layer].array)
        return region.merged()

    def trans(self):
        return self.cells_region("TRANS")

    def net_rows(self, layer):
        """Wires, vias and pins of every net on one layer: x0, y0, x1, y1, net index.

        The tables only grow, so the joined array is kept until one of them does; the
        fill editor asks for it once for every record and layer it checks.
        """
        size = (len(self.wires[layer]), len(self.pins[layer]))
        kept = self._rows.get(layer)
        if kept is None or kept[0] != size:
            kept = (size, np.concatenate([self.wires[layer].array, self.pins[layer].array]))
            self._rows[layer] = kept
        return kept[1]

    def net_boxes(self, layer):
        """The same for signal and clock nets only."""
        array = self.net_rows(layer)
        if len(array):
            array = array[np.asarray(self.signal, dtype=bool)[array[:, 4]]]
        return array

    def fill_rows(self, layer):
        store = self.fills[layer]
        return np.array(list(store), dtype=np.int64).reshape(-1, 4)

    def _cells_near(self, layer, purpose, box):
        pair = gds_layer(self.rules, layer, purpose)
        index = self.layout.find_layer(*pair) if pair else None
        if index is None:
            return self.kdb.Region()
        return self.kdb.Region(self.top.begin_shapes_rec_overlapping(index, self.kdb.Box(*box)))

    def drawn_near(self, layer, box):
        """Drawn metal overlapping a box, without building the whole layer."""
        rows = self.net_rows(layer)
        mask = (rows[:, 0] < box[2]) & (rows[:, 2] > box[0]) & (rows[:, 1] < box[3]) & (rows[:, 3] > box[1])
        return self._cells_near(layer, "gds", box) + boxes_region(rows[mask])

    def blocked_near(self, layer, box):
        rows = self.blockages[layer].array
        mask = (rows[:, 0] < box[2]) & (rows[:, 2] > box[0]) & (rows[:, 1] < box[3]) & (rows[:, 3] > box[1])
        return (self._cells_near(layer, "nofill", box) + self._cells_near("NoMetFiller", "gds", box)
                + boxes_region(rows[mask]))

    # output

    def gds_layout(self):
        """The block as a KLayout layout of its own: the cells' GDS with the routing,
        pins and fill drawn in the top cell."""
        kdb = self.kdb
        layout = kdb.Layout()
        layout.assign(self.layout)
        top = layout.cell(self.top.name)
        for layer, table in list(self.wires.items()) + list(self.cuts.items()):
            target = top.shapes(layout.layer(*gds_layer(self.rules, layer)))
            for x0, y0, x1, y1, _ in table.rows:
                target.insert(kdb.Box(x0, y0, x1, y1))
        for layer, table in self.pins.items():
            for purpose in ("gds", "pin"):
                pair = gds_layer(self.rules, layer, purpose)
                if pair is None:
                    continue
                target = top.shapes(layout.layer(*pair))
                for x0, y0, x1, y1, _ in table.rows:
                    target.insert(kdb.Box(x0, y0, x1, y1))
        for layer, store in self.fills.items():
            target = top.shapes(layout.layer(*gds_layer(self.rules, layer, "fill")))
            for rect in store:
                target.insert(kdb.Box(*rect))
        return layout

    def write_gds(self, path, clip=None, built=None):
        """Write the block as GDS; clip, a list of boxes that do not overlap, keeps only those.
        built, a layout from gds_layout, saves building it again for each clip."""
        kdb = self.kdb
        layout = built if built is not None else self.gds_layout()
        top = layout.cell(self.top.name)
        options = kdb.SaveLayoutOptions()
        options.format = "GDS2"
        options.write_context_info = False
        if not clip:
            options.select_cell(top.cell_index())
            layout.write(str(path), options)
            return path

        # the clipped copy is written under the top's name and then taken out again
        before = {cell.cell_index() for cell in layout.each_cell()}
        pieces = layout.multi_clip(top.cell_index(), [kdb.Box(*box) for box in clip])
        window = layout.create_cell(f"{top.name}_windows")
        for piece in pieces:
            window.insert(kdb.CellInstArray(piece, kdb.Trans()))
        name = top.name
        top.name = f"{name}_full"
        window.name = name
        options.select_cell(window.cell_index())
        layout.write(str(path), options)
        window.name = f"{name}_windows"
        top.name = name
        created = {cell.cell_index() for cell in layout.each_cell()} - before
        layout.delete_cells(sorted(created))
        return path


# density windows, as the kit's density deck places them

def axis_windows(low, high, size, step):
    """Lower edges of the base grid along one axis and whether a backup strip is needed."""
    length = high - low
    origin = low + ((size - step) / 2 if length >= size else 0)
    count = max(1 + math.floor((length - size) / step), 1)
    # the deck's origin is that of the step grid, each window centred on its step cell
    starts = [origin + index * step + step / 2 - size / 2 for index in range(count)]
    backup = length > size + (count - 1) * step
    return starts, backup, origin


def windows(chip, size, step):
    """Density windows inside the chip box (all in database units)."""
    left, bottom, right, top = chip
    xs, need_right, origin_x = axis_windows(left, right, size, step)
    ys, need_top, origin_y = axis_windows(bottom, top, size, step)
    width, height = right - left, top - bottom
    found = [(x, y) for y in ys for x in xs]
    top_y = origin_y + max(height - size, 0) + step / 2 - size / 2
    right_x = origin_x + max(width - size, 0) + step / 2 - size / 2
    if need_top:
        count = max(2, len(xs))
        found += [(xs[0] + index * step, top_y) for index in range(count)]
    if need_right:
        count = max(2, len(ys))
        found += [(right_x, ys[0] + index * step) for index in range(count)]
    if (need_top and width > size) or (need_right and height > size):
        found += [(right_x, top_y), (right_x, top_y + step)]
    boxes = []
    for x, y in found:
        box = (round(x), round(y), round(x + size), round(y + size))
        inside = box[0] >= left and box[1] >= bottom and box[2] <= right and box[3] <= top
        if inside and box not in boxes:
            boxes.append(box)
    return boxes


def share(entry):
    """A density limit as a ratio, with its rule name."""
    value = float(entry["value"])
    if entry.get("unit") == "pct":
        value /= 100.0
    return {"value": value, "rule": entry["rule"]}


class Limits:
    """The kit's density rules of one layer; window and step in um."""

    def __init__(self, rules, layer):
        base = f"density.{layer}"
        self.layer = layer
        self.global_min = share(rules.entry(f"{base}.global_min"))
        self.global_max = share(rules.entry(f"{base}.global_max"))
        self.has_windows = rules.has(f"{base}.window_min")
        self.window_min = share(rules.entry(f"{base}.window_min")) if self.has_windows else None
        self.window_max = share(rules.entry(f"{base}.window_max")) if self.has_windows else None
        self.window = float(rules.value(f"{base}.window")) if self.has_windows else None
        self.step = float(rules.value(f"{base}.step")) if self.has_windows else None


def measure(metal, chip, dbu, rules):
    """Density of each layer over the chip and in each window, with the rules broken.
    metal maps a layer to its merged Region; chip is the box the deck divides by."""
    import klayout.db as kdb

    chip_box = (chip.left, chip.bottom, chip.right, chip.top)
    chip_area = float(chip.width()) * float(chip.height())
    result = {"chip": list(chip_box), "window_boxes": [], "layers": {}}
    for layer, region in metal.items():
        layer_limits = Limits(rules, layer)
        boxes = layer_windows(layer_limits, chip_box, dbu)
        if len(boxes) > len(result["window_boxes"]):
            result["window_boxes"] = boxes
        areas = [float(region.area(kdb.Box(*box))) for box in boxes]
        result["layers"][layer] = judge(layer_limits, chip_box, chip_area, dbu, float(region.area()),
                                        boxes, areas)
    return result


def layer_windows(limits, chip_box, dbu):
    if not limits.has_windows:
        return []
    return windows(chip_box, limits.window * dbu, limits.step * dbu)


def judge(limits, chip_box, chip_area, dbu, area, boxes, areas):
    """A layer's density over the chip and in each window, and the rules it breaks."""
    density = area / chip_area
    entry = {"area_um2": area / dbu ** 2, "density": density, "windows": [], "violations": []}
    checks = [(limits.global_min, chip_box, density, False), (limits.global_max, chip_box, density, True)]
    for box, window_area in zip(boxes, areas):
        ratio = window_area / (float(box[2] - box[0]) * float(box[3] - box[1]))
        entry["windows"].append({"box": list(box), "density": ratio})
        checks += [(limits.window_min, box, ratio, False), (limits.window_max, box, ratio, True)]
    for limit, box, value, upper in checks:
        if limit is not None and (value > limit["value"] if upper else value < limit["value"]):
            entry["violations"].append(violation(limit, box, value))
    return entry


def gds_metal(layout, cell, rules, layer):
    """What the deck counts on one layer of a GDS: drawing and filler, less slits."""
    import klayout.db as kdb

    region = kdb.Region()
    for purpose in ("gds", "fill"):
        index = layout.find_layer(*gds_layer(rules, layer, purpose))
        if index is not None:
            region += kdb.Region(cell.begin_shapes_rec(index))
    slit = gds_layer(rules, layer, "slit")
    index = layout.find_layer(*slit) if slit else None
    if index is not None:
        region -= kdb.Region(cell.begin_shapes_rec(index))
    return region.merged()


def gds_chip(layout, cell, rules):
    """The prBoundary shapes' box if the GDS has any, else the cell's extent."""
    import klayout.db as kdb

    index = layout.find_layer(*gds_layer(rules, "prBoundary"))
    if index is not None:
        boundary = kdb.Region(cell.begin_shapes_rec(index))
        if not boundary.is_empty():
            return boundary.bbox()
    return cell.bbox()


def violation(limit, box, density):
    return {"rule": limit["rule"], "box": list(box), "density": density, "limit": limit["value"]}
