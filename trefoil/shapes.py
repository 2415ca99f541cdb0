import numpy as np

from .errors import CheckFailed

WIRE, VIA, PIN, OBS, BLOCKAGE, SPECIAL, FILL, CELL = range(8)
# queries of at most this many boxes are answered tile by tile
SMALL_QUERY = 16
KIND_NAMES = ("wire", "via", "pin", "obstruction", "blockage", "special", "fill", "cell")
CELL_LAYER = "@cells"
NO_ITEM = -1
NO_IDS = np.zeros(0, np.int64)
# adds of at most this many boxes are written element by element
FEW_BOXES = 4


class Owners:
    """Who a shape belongs to: a net, an instance, the block's blockages or its fill."""

    def __init__(self):
        self.kinds = []
        self.names = []
        self.ids = {}
        self.macros = set()

    def get(self, kind, name):
        key = (kind, name)
        found = self.ids.get(key)
        if found is None:
            found = len(self.names)
            self.ids[key] = found
            self.kinds.append(kind)
            self.names.append(name)
        return found

    def find(self, kind, name):
        return self.ids.get((kind, name))

    def net(self, name):
        return self.get("net", name)

    def describe(self, owner):
        return f"{self.kinds[owner]} {self.names[owner]}"


class LayerShapes:
    """The shapes of one layer, with a tile grid for box queries.

    Shapes added after the last full build are kept in a table of tiles for small
    queries, and searched directly or through a second grid of their own for large
    ones; the full grid is rebuilt once they are many. Removed shapes stay in the
    arrays, marked dead.
    """

    def __init__(self, name, tile):
        self.name = name
        self.tile = tile
        self.size = 0
        self.box = np.zeros((256, 4), np.int64)
        self.owner = np.zeros(256, np.int32)
        self.kind = np.zeros(256, np.int8)
        self.item = np.zeros(256, np.int32)
        self.alive = np.zeros(256, bool)
        self.built = 0
        self.grid = None
        self.recent = None
        self.pending = {}
        self.staged = None

    def __len__(self):
        return int(self.alive[:self.size].sum())

    def _reserve(self, extra):
        need = self.size + extra
        if need <= len(self.owner):
            return
        capacity = max(need, 2 * len(self.owner))
        for name in ("box", "owner", "kind", "item", "alive"):
            old = getattr(self, name)
            shape = (capacity, 4) if old.ndim == 2 else (capacity,)
            new = np.zeros(shape, old.dtype)
            new[:self.size] = old[:self.size]
            setattr(self, name, new)

    def add(self, boxes, owner, kind, item=NO_ITEM):
        """Add boxes of one kind; owner and item may be one value or one per box."""
        boxes = np.asarray(boxes, np.int64).reshape(-1, 4)
        count = len(boxes)
        self._reserve(count)
        first = self.size
        last = first + count
        if count <= FEW_BOXES:
            rows = [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    for x0, y0, x1, y1 in boxes.tolist()]
            if rows:
                self.box[first:last] = rows
        else:
            self.box[first:last] = np.column_stack([np.minimum(boxes[:, 0], boxes[:, 2]),
                                                    np.minimum(boxes[:, 1], boxes[:, 3]),
                                                    np.maximum(boxes[:, 0], boxes[:, 2]),
                                                    np.maximum(boxes[:, 1], boxes[:, 3])])
            rows = None
        self.owner[first:last] = owner
        self.kind[first:last] = kind
        self.item[first:last] = item
        self.alive[first:last] = True
        self.size = last
        if self.grid is not None:
            tile = self.tile
            if rows is None:
                rows = self.box[first:last].tolist()
            pending = self.pending
            for ident, (x0, y0, x1, y1) in zip(range(first, last), rows):
                for tx in range(x0 // tile, x1 // tile + 1):
                    for ty in range(y0 // tile, y1 // tile + 1):
                        pending.setdefault((tx, ty), []).append(ident)
        return np.arange(first, last)

    def stage(self, boxes, owner, kind, item=NO_ITEM):
        """add, held back until flush; the ids are those that add would have given."""
        if self.staged is None:
            self.staged = ([], [], [], [])
        box_list, owner_list, kind_list, item_list = self.staged
        rows = boxes.tolist() if isinstance(boxes, np.ndarray) else list(boxes)
        count = len(rows)
        first = self.size + len(box_list)
        box_list.extend(rows)
        for values, value in ((owner_list, owner), (item_list, item)):
            if isinstance(value, np.ndarray) and value.ndim:
                values.extend(np.broadcast_to(value, (count,)).tolist())
            else:
                values.extend([value] * count)
        kind_list.extend([kind] * count)
        return np.arange(first, first + count)

    def flush(self):
        if self.staged is None:
            return
        boxes, owners, kinds, items = self.staged
        self.staged = None
        self.add(np.array(boxes, np.int64).reshape(-1, 4), np.array(owners, np.int64),
                 np.array(kinds, np.int64), np.array(items, np.int64))

    def remove(self, ids):
        self.alive[np.asarray(ids, np.int64)] = False

    def restore(self, ids):
        self.alive[np.asarray(ids, np.int64)] = True

    def _grid(self, first, last):
        ids = np.arange(first, last)
        boxes = self.box[first:last]
        tile = self.tile
        if len(ids):
            low = boxes[:, :2].min(axis=0) // tile
            high = boxes[:, 2:].max(axis=0) // tile
        else:
            low = np.zeros(2, np.int64)
            high = np.zeros(2, np.int64)
        columns = int(high[0] - low[0] + 1)
        rows = int(high[1] - low[1] + 1)
        shape_ids, tiles = _expand_tiles(boxes[:, 0] // tile - low[0], boxes[:, 1] // tile - low[1],
                                         boxes[:, 2] // tile - low[0], boxes[:, 3] // tile - low[1],
                                         columns)
        order = np.argsort(tiles, kind="stable")
        tiles = tiles[order]
        start = np.searchsorted(tiles, np.arange(columns * rows + 1))
        return {"low": low, "columns": columns, "rows": rows, "members": ids[shape_ids[order]],
                "start": start, "size": last, "corner": (int(low[0]), int(low[1]))}

    def join(self, boxes, halo=0):
        """Pairs (query, shape) of live shapes that touch each query box grown by halo."""
        boxes = np.asarray(boxes, np.int64).reshape(-1, 4)
        empty = (np.zeros(0, np.int64), np.zeros(0, np.int64))
        if not len(boxes) or not self.size:
            return empty
        self._current_grid()
        grown = boxes + np.array([-halo, -halo, halo, halo], np.int64)
        if len(boxes) <= SMALL_QUERY:
            found = [(None, *_few_pairs(self.grid, grown, self.tile), None)]
        else:
            found = [(self.grid, *_grid_pairs(self.grid, grown, self.tile, self.box))]
        recent = self.size - self.built
        if recent and len(boxes) <= SMALL_QUERY:
            query, shape = [], []
            tile = self.tile
            for number, (x0, y0, x1, y1) in enumerate((grown // tile).tolist()):
                for tx in range(x0, x1 + 1):
                    for ty in range(y0, y1 + 1):
                        members = self.pending.get((tx, ty))
                        if members:
                            shape.extend(members)
                            query.extend([number] * len(members))
            if query:
                key = np.unique(np.array(query, np.int64) * np.int64(self.size)
                                + np.array(shape, np.int64))
                found.append((None, key // self.size, key % self.size, None))
        elif recent and recent * len(boxes) <= 1 << 20:
            found.append((None, *_all_pairs(grown, self.box[self.built:self.size], self.built), None))
        elif recent:
            if self.recent is None or self.recent["size"] != self.size:
                self.recent = self._grid(self.built, self.size)
            found.append((self.recent, *_grid_pairs(self.recent, grown, self.tile, self.box)))
        queries, shapes_found = [], []
        for grid, query, shape, tiles in found:
            box = self.box[shape]
            keep = self.alive[shape] & (
                (box[:, 0] <= grown[query, 2]) & (box[:, 2] >= grown[query, 0])
                & (box[:, 1] <= grown[query, 3]) & (box[:, 3] >= grown[query, 1]))
            query, shape = query[keep], shape[keep]
            if grid is not None:
                first = _first_tile(grid, grown, self.box, self.tile, query, shape, tiles[keep])
                query, shape = query[first], shape[first]
            queries.append(query)
            shapes_found.append(shape)
        return np.concatenate(queries), np.concatenate(shapes_found)

    def query(self, box, halo=0):
        return self.join([box], halo)[1]

    def _current_grid(self):
        if self.grid is None or self.size - self.built > max(4096, self.built // 8):
            self.grid = self._grid(0, self.size)
            self.built = self.size
            self.recent = None
            self.pending = {}
        return self.grid

    def near(self, box, halo=0):
        """Ids of the live shapes that touch one box grown by halo, in increasing order.

        The same shapes as join gives for that box, found with a few array calls, so
        that a single query costs little.
        """
        if not self.size:
            return NO_IDS
        grid = self._current_grid()
        x0, y0, x1, y1 = box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo
        tile = self.tile
        lookup = grid.get("lookup")
        if lookup is None:
            lookup = grid["lookup"] = (*grid["corner"], grid["columns"], grid["rows"],
                                       grid["start"].tolist(), grid["members"])
        low_x, low_y, columns, rows, start, members = lookup
        first_column = max(x0 // tile - low_x, 0)
        last_column = min(x1 // tile - low_x, columns - 1)
        first_row = max(y0 // tile - low_y, 0)
        last_row = min(y1 // tile - low_y, rows - 1)
        parts = []
        if first_column <= last_column:
            # the tiles of one row are adjacent in the member list
            for row in range(first_row, last_row + 1):
                begin = start[row * columns + first_column]
                end = start[row * columns + last_column + 1]
                if end > begin:
                    parts.append(members[begin:end])
        # a shape shows once in every tile it covers, so only a query over several tiles
        # can meet it twice; grid ids all lie below the pending ones
        repeated = len(parts) > 1 or first_column < last_column
        if self.size > self.built:
            recent = []
            pending = self.pending
            hits = 0
            for tx in range(x0 // tile, x1 // tile + 1):
                for ty in range(y0 // tile, y1 // tile + 1):
                    found = pending.get((tx, ty))
                    if found:
                        recent.extend(found)
                        hits += 1
            if recent:
                parts.append(np.array(recent, np.int64))
                repeated = repeated or hits > 1
        if not parts:
            return NO_IDS
        ids = parts[0] if len(parts) == 1 else np.concatenate(parts)
        boxes = self.box[ids]
        keep = (self.alive[ids] & (boxes[:, 0] <= x1) & (boxes[:, 2] >= x0)
                & (boxes[:, 1] <= y1) & (boxes[:, 3] >= y0))
        return np.unique(ids[keep]) if repeated else ids[keep]


def _all_pairs(grown, boxes, first):
    hit = ((boxes[None, :, 0] <= grown[:, None, 2]) & (boxes[None, :, 2] >= grown[:, None, 0])
           & (boxes[None, :, 1] <= grown[:, None, 3]) & (boxes[None, :, 3] >= grown[:, None, 1]))
    query, shape = np.nonzero(hit)
    return query.astype(np.int64), shape.astype(np.int64) + first


def _few_pairs(grid, grown, tile):
    """Pairs for a few query boxes, each pair once, gathered tile by tile."""
    low = grid["low"].tolist()
    columns, rows = grid["columns"], grid["rows"]
    start, members = grid["start"], grid["members"]
    query, shape = [], []
    for number, (x0, y0, x1, y1) in enumerate((grown // tile).tolist()):
        x0, x1 = max(x0 - low[0], 0), min(x1 - low[0], columns - 1)
        y0, y1 = max(y0 - low[1], 0), min(y1 - low[1], rows - 1)
        for row in range(y0, y1 + 1):
            first = row * columns
            for column in range(x0, x1 + 1):
                found = members[start[first + column]:start[first + column + 1]]
                if len(found):
                    shape.append(found)
                    query.append(np.full(len(found), number, np.int64))
    if not shape:
        return np.zeros(0, np.int64), np.zeros(0, np.int64)
    size = max(1, grid["size"])
    key = np.unique(np.concatenate(query) * size + np.concatenate(shape))
    return key // size, key % size


def _grid_pairs(grid, grown, tile, boxes):
    """Pairs of query boxes and grid members that share a tile, each pair once."""
    low = grid["low"]
    columns, rows = grid["columns"], grid["rows"]
    x0 = grown[:, 0] // tile - low[0]
    y0 = grown[:, 1] // tile - low[1]
    x1 = grown[:, 2] // tile - low[0]
    y1 = grown[:, 3] // tile - low[1]
    inside = np.nonzero((x1 >= 0) & (x0 < columns) & (y1 >= 0) & (y0 < rows))[0]
    if not len(inside):
        return np.zeros(0, np.int64), np.zeros(0, np.int64), np.zeros(0, np.int64)
    query, tiles = _expand_tiles(np.clip(x0[inside], 0, columns - 1),
                                 np.clip(y0[inside], 0, rows - 1),
                                 np.clip(x1[inside], 0, columns - 1),
                                 np.clip(y1[inside], 0, rows - 1), columns)
    query = inside[query]
    first = grid["start"][tiles]
    counts = grid["start"][tiles + 1] - first
    query = np.repeat(query, counts)
    tiles = np.repeat(tiles, counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    shape = grid["members"][np.repeat(first, counts) + offset]

    return query, shape, tiles


def _first_tile(grid, grown, boxes, tile, query, shape, tiles):
    """A pair shows in every tile that both boxes share; it is kept in the tile that
    holds the lower left corner of their common part."""
    low = grid["low"]
    home_x = np.clip(np.maximum(grown[query, 0], boxes[shape, 0]) // tile - low[0], 0,
                     grid["columns"] - 1)
    home_y = np.clip(np.maximum(grown[query, 1], boxes[shape, 1]) // tile - low[1], 0,
                     grid["rows"] - 1)
    return home_y * grid["columns"] + home_x == tiles


def _expand_tiles(x0, y0, x1, y1, columns):
    width = x1 - x0 + 1
    count = width * (y1 - y0 + 1)
    owner = np.repeat(np.arange(len(x0)), count)
    local = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
    width = np.repeat(width, count)
    tiles = (np.repeat(y0, count) + local // width) * columns + np.repeat(x0, count) + local % width
    return owner, tiles


class ShapeIndex:
    """Every shape of the block by layer, with its owner, queryable by box.

    Items describe pins (instance, master, pin) and cells (instance, master), so
    a stage can name what it meets. Edits are logged while a checkpoint is open,
    so a dry run can be rolled back.
    """

    def __init__(self, tech, die, tile=2000):
        self.tech = tech
        self.die = die
        self.tile = tile
        self.layers = {}
        self.owners = Owners()
        self.items = []
        self.net_shapes = {}
        self.instance_shapes = {}
        self.masters = {}
        self.via_boxes = {}
        self.placed = {}
        self.log = None
        self.staging = False

    def layer(self, name):
        found = self.layers.get(name)
        if found is None:
            found = self.layers[name] = LayerShapes(name, self.tile)
        return found

    def item(self, description):
        self.items.append(description)
        return len(self.items) - 1

    # edits

    def add(self, layer, boxes, owner, kind, item=NO_ITEM):
        if self.staging:
            return self.layer(layer).stage(boxes, owner, kind, item)
        ids = self.layer(layer).add(boxes, owner, kind, item)
        if self.log is not None:
            self.log.append(("add", layer, ids))
        return ids

    def remove(self, layer, ids):
        ids = np.asarray(ids, np.int64)
        self.layer(layer).remove(ids)
        if self.log is not None:
            self.log.append(("remove", layer, ids))

    def replace(self, layer, old, old_owners, new, new_owners, kind):
        """Remove the live shape of the kind and owner equal to each old box, then add the new boxes."""
        found = self.layer(layer)
        if (isinstance(old_owners, int) and isinstance(new_owners, int)
                and len(old) <= FEW_BOXES and len(new) <= FEW_BOXES):
            return self._replace_few(found, layer, old, old_owners, new, new_owners, kind)
        old = np.asarray(old, np.int64).reshape(-1, 4)
        old_owners = np.broadcast_to(np.asarray(old_owners, np.int64), (len(old),))
        if len(old):
            query, shape = found.join(old, 0)
            match = ((found.owner[shape] == old_owners[query]) & (found.kind[shape] == kind)
                     & np.all(found.box[shape] == old[query], axis=1))
            query, shape = query[match], shape[match]
            _, first = np.unique(query, return_index=True)
            self.remove(layer, shape[first])
        new = np.asarray(new, np.int64).reshape(-1, 4)
        new_owners = np.broadcast_to(np.asarray(new_owners, np.int64), (len(new),))
        ids = self.add(layer, new, new_owners, kind)
        if len(new) and (new_owners == new_owners[0]).all():
            self.net_shapes.setdefault(int(new_owners[0]), []).append((layer, ids))
            return ids
        for owner in np.unique(new_owners).tolist():
            self.net_shapes.setdefault(owner, []).append((layer, ids[new_owners == owner]))
        return ids

    def _replace_few(self, found, layer, old, old_owner, new, new_owner, kind):
        """replace for a few boxes of one owner each, with the same edits in the same order."""
        old = np.asarray(old, np.int64).reshape(-1, 4).tolist()
        gone = None
        if old:
            # the lowest id among equal shapes, as the join would give it first
            gone = []
            for box in old:
                ids = found.near(box)
                for ident, other, owner, other_kind in zip(
                        ids.tolist(), found.box[ids].tolist(), found.owner[ids].tolist(),
                        found.kind[ids].tolist()):
                    if owner == old_owner and other_kind == kind and other == box:
                        gone.append(ident)
                        break
        return self.exchange(layer, gone, new, new_owner, kind)

    def exchange(self, layer, gone, new, owner, kind):
        """The second half of replace, where the ids it removes are known: remove gone
        (nothing where it is None), then add the new boxes of one owner."""
        self.layer(layer)
        if gone is not None:
            self.remove(layer, np.array(gone, np.int64))
        ids = self.add(layer, new, owner, kind)
        if len(ids):
            self.net_shapes.setdefault(owner, []).append((layer, ids))
        return ids

    def checkpoint(self):
        if self.log is not None:
            raise RuntimeError("shape index checkpoint already open")
        self.log = []
        self.saved = ({owner: list(entries) for owner, entries in self.net_shapes.items()},
                      {owner: list(entries) for owner, entries in self.instance_shapes.items()})

    def rollback(self):
        for action, layer, ids in reversed(self.log):
            if action == "add":
                self.layers[layer].remove(ids)
            else:
                self.layers[layer].restore(ids)
        self.net_shapes, self.instance_shapes = self.saved
        self.saved = None
        self.log = None

    def commit(self):
        self.log = None
        self.saved = None

    def refresh_net(self, net):
        """Read a net's routed wire again after an edit."""
        owner = self.owners.net(net.getName())
        for layer, ids in self.net_shapes.pop(owner, []):
            self.remove(layer, ids)
        self._add_wire(net, owner)

    # queries

    def join(self, layer, boxes, halo=0):
        if layer not in self.layers:
            return np.zeros(0, np.int64), np.zeros(0, np.int64)
        return self.layers[layer].join(boxes, halo)

    def query(self, layer, box, halo=0, kinds=None):
        if layer not in self.layers:
            return np.zeros(0, np.int64)
        ids = self.layers[layer].query(box, halo)
        if kinds is not None:
            ids = ids[np.isin(self.layers[layer].kind[ids], list(kinds))]
        return ids

    def shapes(self, layer, ids):
        shapes = self.layers[layer]
        return shapes.box[ids], shapes.owner[ids], shapes.kind[ids], shapes.item[ids]

    def region(self, layer, box=None, kinds=None):
        """The layer's live shapes (inside box, if given) as a KLayout region."""
        import klayout.db as kdb

        region = kdb.Region()
        if layer not in self.layers:
            return region
        shapes = self.layers[layer]
        if box is None:
            ids = np.nonzero(shapes.alive[:shapes.size])[0]
        else:
            ids = shapes.query(box)
        if kinds is not None:
            ids = ids[np.isin(shapes.kind[ids], list(kinds))]
        for x0, y0, x1, y1 in shapes.box[ids].tolist():
            region.insert(kdb.Box(x0, y0, x1, y1))
        return region

    def is_macro(self, owner):
        return owner in self.owners.macros

    # reading the block

    @classmethod
    def build(cls, block, tile=2000):
        die = block.getDieArea()
        index = cls(block.getTech(), (die.xMin(), die.yMin(), die.xMax(), die.yMax()), tile)
        # shapes are gathered by layer and written at the end, with the ids that adding
        # them one by one would give
        index.staging = True
        index._add_instances(block)
        index._add_terminals(block)
        for net in block.getNets():
            owner = index.owners.net(net.getName())
            index._add_special(net, owner)
            if not net.isSpecial():
                index._add_wire(net, owner)
        blockage = index.owners.get("blockage", "")
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            layer = box.getTechLayer()
            if layer is not None:
                index.add(layer.getName(), [_rect(box)], blockage, BLOCKAGE)
        fill = index.owners.get("fill", "")
        grouped = {}
        for shape in block.getFills():
            grouped.setdefault(shape.getTechLayer().getName(), []).append(_rect(shape.getRect()))
        for layer, boxes in grouped.items():
            index.add(layer, boxes, fill, FILL)
        index.staging = False
        for layer_shapes in index.layers.values():
            layer_shapes.flush()
        return index

    def via_shapes(self, via):
        """(layer, box) of a tech or block via master, relative to its origin."""
        key = (type(via).__name__, via.getName())
        found = self.via_boxes.get(key)
        if found is None:
            found = [(box.getTechLayer().getName(), _rect(box)) for box in via.getBoxes()]
            self.via_boxes[key] = found
        return found

    def _add_instances(self, block):
        for inst in block.getInsts():
            self.add_instance(inst)

    def add_instance(self, inst):
        """Add a placed instance: outline, obstructions and pins, pins owned by their nets."""
        master = inst.getMaster()
        geometry = self.masters.get(master.getName())
        if geometry is None:
            geometry = self.masters[master.getName()] = _master_geometry(master)
        transform = inst.getTransform()
        orient = str(transform.getOrient())
        dx, dy = transform.getOffset()
        shift = np.array([dx, dy, dx, dy], np.int64)
        placed = self.placed.get((master.getName(), orient))
        if placed is None:
            placed = self.placed[(master.getName(), orient)] = {
                "obs": {layer: transform_boxes(boxes, orient, 0, 0)
                        for layer, boxes in geometry["obs"].items()},
                "pins": {name: {layer: transform_boxes(boxes, orient, 0, 0)
                                for layer, boxes in pins.items()}
                         for name, pins in geometry["pins"].items()}}
        owner = self.owners.get("instance", inst.getName())
        if master.isBlock():
            self.owners.macros.add(owner)
        entries = []

        entries.append((CELL_LAYER, self.add(CELL_LAYER, [_rect(inst.getBBox())], owner, CELL,
                                             self.item((inst.getName(), master.getName(), "")))))
        for layer, boxes in placed["obs"].items():
            entries.append((layer, self.add(layer, boxes + shift, owner, OBS)))
        for iterm in inst.getITerms():
            pins = placed["pins"].get(iterm.getMTerm().getName())
            if not pins:
                continue
            net = iterm.getNet()
            pin_owner = self.owners.net(net.getName()) if net is not None else owner
            item = self.item((inst.getName(), master.getName(), iterm.getMTerm().getName()))
            for layer, boxes in pins.items():
                entries.append((layer, self.add(layer, boxes + shift, pin_owner, PIN, item)))
        self.instance_shapes[owner] = entries

    def remove_instance(self, name):
        """Remove every shape of an instance, as before it is deleted or moved."""
        owner = self.owners.find("instance", name)
        for layer, ids in self.instance_shapes.pop(owner, []):
            self.remove(layer, ids)

    def _add_terminals(self, block):
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None:
                continue
            owner = self.owners.net(net.getName())
            item = self.item(("PIN", "", bterm.getName()))
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None:
                        self.add(layer.getName(), [_rect(box)], owner, PIN, item)

    def _add_special(self, net, owner):
        grouped = {}
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for layer, rect in self.via_shapes(via):
                        grouped.setdefault(layer, []).append(_shift(rect, x, y))
                else:
                    layer = box.getTechLayer()
                    grouped.setdefault(layer.getName(), []).append(_rect(box))
        for layer, boxes in grouped.items():
            self.add(layer, boxes, owner, SPECIAL)

    def _add_wire(self, net, owner):
        wire = net.getWire()
        if wire is None:
            return
        import odb

        grouped = {}
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    point = piece.point
                    for layer, rect in self.via_shapes(via):
                        grouped.setdefault((layer, VIA), []).append(
                            _shift(rect, point.x(), point.y()))
                else:
                    grouped.setdefault((shape.getTechLayer().getName(), WIRE), []).append(
                        (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        # the path walker leaves out rectangle patches, so they are decoded here
        for op in decode_wire(net):
            if op.code == "RECT":
                x, y = op.point
                dx0, dy0, dx1, dy1 = op.args
                grouped.setdefault((op.layer.getName(), WIRE), []).append(
                    (x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1)))
        entries = []
        for (layer, kind), boxes in grouped.items():
            entries.append((layer, self.add(layer, boxes, owner, kind)))
        self.net_shapes[owner] = entries


def _rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def _shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def _master_geometry(master):
    pins = {}
    for mterm in master.getMTerms():
        layers = {}
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                _collect_box(box, layers)
        pins[mterm.getName()] = {layer: np.array(boxes, np.int64) for layer, boxes in layers.items()}
    obs = {}
    for box in master.getObstructions():
        _collect_box(box, obs)
    return {"pins": pins, "obs": {layer: np.array(boxes, np.int64) for layer, boxes in obs.items()}}


def _collect_box(box, layers):
    if box.isVia():
        via = box.getTechVia()
        if via is None:
            raise CheckFailed(f"master shape with an unsupported via at {_rect(box)}")
        x, y = box.getViaXY()
        for shape in via.getBoxes():
            layers.setdefault(shape.getTechLayer().getName(), []).append(_shift(_rect(shape), x, y))
        return
    layer = box.getTechLayer()
    if layer is not None:
        layers.setdefault(layer.getName(), []).append(_rect(box))


# odb orientations as (x, y) -> (a*x + b*y, c*x + d*y)
ORIENT_MATRIX = {
    "R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
    "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0),
}


def transform_boxes(boxes, orient, dx, dy):
    a, b, c, d = ORIENT_MATRIX[str(orient)]
    boxes = np.asarray(boxes, np.int64).reshape(-1, 4)
    xs = np.stack([a * boxes[:, 0] + b * boxes[:, 1], a * boxes[:, 2] + b * boxes[:, 3]], axis=1)
    ys = np.stack([c * boxes[:, 0] + d * boxes[:, 1], c * boxes[:, 2] + d * boxes[:, 3]], axis=1)
    return np.column_stack([xs.min(axis=1) + dx, ys.min(axis=1) + dy,
                            xs.max(axis=1) + dx, ys.max(axis=1) + dy])


def index_for(context):
    """The context's shape index, built from its block on first use."""
    index = getattr(context, "shapes", None)
    if index is None:
        index = ShapeIndex.build(context.block)
        context.shapes = index
    return index


# wire codec

class WireOp:
    __slots__ = ("code", "args", "junction", "point", "layer")

    def __init__(self, code, args, junction, point, layer):
        self.code = code
        self.args = args
        self.junction = junction
        self.point = point
        self.layer = layer

    def __repr__(self):
        return f"WireOp({self.code}, {self.args}, {self.junction}, {self.point}, {self.layer})"


OPCODE_NAMES = {}


def decode_wire(net):
    """The net's wire as a list of WireOp, each with the point and layer it leaves."""
    import odb

    decoder_type = odb.dbWireDecoder
    wire = net.getWire()
    if wire is None:
        return []
    names = OPCODE_NAMES
    if not names:
        names.update({getattr(decoder_type, name): name for name in
                      ("PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA",
                       "TECH_VIA", "RECT", "ITERM", "BTERM", "RULE")})
    decoder = decoder_type()
    decoder.begin(wire)
    next_code, junction_of, point_of = decoder.next, decoder.getJunctionId, decoder.getPoint
    end = decoder_type.END_DECODE
    ops = []
    at = {}
    point = None
    layer = None
    code = next_code()
    while code != end:
        name = names.get(code)
        junction = junction_of()
        if name is None:
            raise CheckFailed(f"net {net.getName()}: unknown wire opcode {code}")
        if name == "POINT":
            point = tuple(point_of())
            args = point
        elif name == "PATH":
            layer = decoder.getLayer()
            point = None
            args = (layer, decoder.getWireType())
        elif name in ("VIA", "TECH_VIA"):
            via = decoder.getVia() if name == "VIA" else decoder.getTechVia()
            if layer is not None and via.getBottomLayer().getName() == layer.getName():
                layer = via.getTopLayer()
            else:
                layer = via.getBottomLayer()
            args = (via,)
        elif name == "POINT_EXT":
            x, y, ext = decoder.getPoint_ext()
            point = (x, y)
            args = (x, y, ext)
        elif name == "JUNCTION":
            value = decoder.getJunctionValue()
            point, layer = at[value]
            args = (value, decoder.getWireType())
        elif name in ("SHORT", "VWIRE"):
            value = decoder.getJunctionValue()
            point = at[value][0]
            layer = decoder.getLayer()
            args = (value, layer, decoder.getWireType())
        elif name == "RECT":
            args = tuple(wire.getData(junction + k) for k in range(4))
        elif name == "ITERM":
            args = (decoder.getITerm(),)
        elif name == "BTERM":
            args = (decoder.getBTerm(),)
        else:
            args = (decoder.getRule(),)
        at[junction] = (point, layer)
        ops.append(WireOp(name, args, junction, point, layer))
        code = next_code()
    return ops


def wire_data(net):
    """The wire's stored opcodes and data, which identify its decode exactly."""
    wire = net.getWire()
    if wire is None:
        return None
    opcode, data = wire.getOpcode, wire.getData
    count = range(wire.length())
    return [opcode(k) for k in count], [data(k) for k in count]


def encode_wire(net, ops):
    """Write ops as the net's wire, mapping junction ids to the new encoding."""
    import odb

    wire = net.getWire()
    if wire is None:
        wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    new_id = {}
    count = len(ops)
    add_point = encoder.addPoint
    index = 0
    while index < count:
        op = ops[index]
        # points are most of a wire
        if op.code == "POINT" or op.code == "POINT_EXT":
            result = add_point(*op.args)
            if isinstance(result, int):
                new_id[op.junction] = result
            index += 1
            continue
        rule = None
        if op.code in ("PATH", "JUNCTION", "SHORT", "VWIRE") and index + 1 < count \
                and ops[index + 1].code == "RULE":
            rule = ops[index + 1].args[0]
        if op.code == "PATH":
            layer, wire_type = op.args
            result = encoder.newPath(layer, wire_type, rule) if rule else encoder.newPath(layer, wire_type)
        elif op.code == "JUNCTION":
            value, wire_type = op.args
            result = (encoder.newPath(new_id[value], wire_type, rule) if rule
                      else encoder.newPath(new_id[value], wire_type))
        elif op.code == "SHORT":
            value, layer, wire_type = op.args
            result = (encoder.newPathShort(new_id[value], layer, wire_type, rule) if rule
                      else encoder.newPathShort(new_id[value], layer, wire_type))
        elif op.code == "VWIRE":
            value, layer, wire_type = op.args
            result = (encoder.newPathVirtualWire(new_id[value], layer, wire_type, rule) if rule
                      else encoder.newPathVirtualWire(new_id[value], layer, wire_type))
        elif op.code == "VIA":
            result = encoder.addVia(op.args[0])
        elif op.code == "TECH_VIA":
            result = encoder.addTechVia(op.args[0])
        elif op.code == "RECT":
            result = encoder.addRect(*op.args)
        elif op.code == "ITERM":
            result = encoder.addITerm(op.args[0])
        elif op.code == "BTERM":
            result = encoder.addBTerm(op.args[0])
        else:
            result = None
        if isinstance(result, int):
            new_id[op.junction] = result
        index += 1
    encoder.end()


def op_signature(op):
    """A comparable form of one op: names instead of database objects."""
    args = []
    for value in op.args:
        if hasattr(value, "getName"):
            args.append(value.getName())
        elif hasattr(value, "getMTerm"):
            args.append(f"{value.getInst().getName()}/{value.getMTerm().getName()}")
        else:
            args.append(value)
    return (op.code, tuple(args), op.point)
