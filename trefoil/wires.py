import hashlib
import json

from .errors import Rejected


def digest(items):
    """The spec's wire digest: SHA-256 of the decoded items in canonical JSON."""
    text = json.dumps(items, separators=(",", ":"))
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def items_of(net):
    from .block import wire_items

    return wire_items(net)


def encode(block, net, items):
    """Replace the wire of net by items, as block.wire_items gives them."""
    import odb

    tech = block.getDb().getTech()
    old = net.getWire()
    if old is not None:
        odb.dbWire.destroy(old)
    if not items:
        return
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)

    # a non-default rule is per layer, so the layer at every junction id is tracked
    layers = {}
    layer = None
    count = len(items)
    for index, item in enumerate(items):
        kind = item[0]
        rule = items[index + 1][1] if index + 1 < count and items[index + 1][0] == "rule" else None
        jid = None
        if kind == "path":
            layer = layer_of(tech, item[1])
            if rule is None:
                encoder.newPath(layer, item[2])
            else:
                encoder.newPath(layer, item[2], layer_rule(block, rule, layer))
        elif kind == "junction":
            layer = layers.get(item[1], layer)
            if rule is None:
                encoder.newPath(item[1], item[2])
            else:
                encoder.newPath(item[1], item[2], layer_rule(block, rule, layer))
        elif kind == "short":
            layer = layer_of(tech, item[1])
            encoder.newPathShort(item[2], layer, "ROUTED")
        elif kind == "vwire":
            layer = layer_of(tech, item[1])
            encoder.newPathVirtualWire(item[2], layer, "ROUTED")
        elif kind == "point":
            jid = encoder.addPoint(item[1], item[2])
        elif kind == "point_ext":
            jid = encoder.addPoint(item[1], item[2], item[3])
        elif kind in ("tech_via", "via"):
            via = tech.findVia(item[1]) if kind == "tech_via" else block.findVia(item[1])
            if via is None:
                raise Rejected(f"illegal: no via {item[1]}")
            jid = encoder.addTechVia(via) if kind == "tech_via" else encoder.addVia(via)
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif kind == "rect":
            encoder.addRect(*item[1:5])
        elif kind == "iterm":
            inst = block.findInst(item[2])
            iterm = inst.findITerm(item[1]) if inst is not None else None
            if iterm is None:
                raise Rejected(f"net missing: pin {item[2]}/{item[1]}")
            encoder.addITerm(iterm)
        elif kind == "bterm":
            bterm = block.findBTerm(item[1])
            if bterm is None:
                raise Rejected(f"net missing: port {item[1]}")
            encoder.addBTerm(bterm)
        elif kind != "rule":
            raise ValueError(f"unknown wire item {kind}")
        if isinstance(jid, int):
            layers[jid] = layer
    encoder.end()


def layer_of(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise Rejected(f"illegal: no layer {name}")
    return layer


def layer_rule(block, name, layer):
    rule = block.findNonDefaultRule(name)
    if rule is None:
        rule = block.getDb().getTech().findNonDefaultRule(name)
    found = rule.getLayerRule(layer) if rule is not None else None
    if found is None:
        raise Rejected(f"illegal: no rule {name} on {layer.getName()}")
    return found


def block_vias(items):
    return sorted({item[1] for item in items if item[0] == "via"})


def via_definition(via):
    """A block via as data: its generate rule and parameters, or its boxes."""
    definition = {"name": via.getName()}
    if via.hasParams():
        params = via.getViaParams()
        definition["rule"] = via.getViaGenerateRule().getName() if via.getViaGenerateRule() else ""
        definition["params"] = {
            "layers": [params.getBottomLayer().getName(), params.getCutLayer().getName(),
                       params.getTopLayer().getName()],
            "cut": [params.getXCutSize(), params.getYCutSize()],
            "spacing": [params.getXCutSpacing(), params.getYCutSpacing()],
            "bottom_enclosure": [params.getXBottomEnclosure(), params.getYBottomEnclosure()],
            "top_enclosure": [params.getXTopEnclosure(), params.getYTopEnclosure()],
            "rows_columns": [params.getNumCutRows(), params.getNumCutCols()],
            "origin": [params.getXOrigin(), params.getYOrigin()],
            "bottom_offset": [params.getXBottomOffset(), params.getYBottomOffset()],
            "top_offset": [params.getXTopOffset(), params.getYTopOffset()],
        }
    else:
        definition["boxes"] = sorted(
            [box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
            for box in via.getBoxes())
    return definition


def via_definitions(block, items):
    found = {}
    for name in block_vias(items):
        via = block.findVia(name)
        if via is None:
            raise Rejected(f"illegal: no via {name}")
        found[name] = via_definition(via)
    return found


def ensure_vias(block, definitions):
    """Create the block vias a recorded wire needs; an existing one must match."""
    import odb

    tech = block.getDb().getTech()
    for name, definition in sorted(definitions.items()):
        via = block.findVia(name)
        if via is not None:
            if via_definition(via) != definition:
                raise Rejected(f"illegal: via {name} differs from the record")
            continue
        via = odb.dbVia.create(block, name)
        if "params" in definition:
            values = definition["params"]
            params = odb.dbViaParams()
            bottom, cut, top = (layer_of(tech, layer) for layer in values["layers"])
            params.setBottomLayer(bottom)
            params.setCutLayer(cut)
            params.setTopLayer(top)
            params.setXCutSize(values["cut"][0])
            params.setYCutSize(values["cut"][1])
            params.setXCutSpacing(values["spacing"][0])
            params.setYCutSpacing(values["spacing"][1])
            params.setXBottomEnclosure(values["bottom_enclosure"][0])
            params.setYBottomEnclosure(values["bottom_enclosure"][1])
            params.setXTopEnclosure(values["top_enclosure"][0])
            params.setYTopEnclosure(values["top_enclosure"][1])
            params.setNumCutRows(values["rows_columns"][0])
            params.setNumCutCols(values["rows_columns"][1])
            params.setXOrigin(values["origin"][0])
            params.setYOrigin(values["origin"][1])
            params.setXBottomOffset(values["bottom_offset"][0])
            params.setYBottomOffset(values["bottom_offset"][1])
            params.setXTopOffset(values["top_offset"][0])
            params.setYTopOffset(values["top_offset"][1])
            if definition.get("rule"):
                rule = tech.findViaGenerateRule(definition["rule"])
                if rule is not None:
                    via.setViaGenerateRule(rule)
            via.setViaParams(params)
        else:
            for layer, x1, y1, x2, y2 in definition["boxes"]:
                odb.dbBox.create(via, layer_of(tech, layer), x1, y1, x2, y2)
        if via_definition(via) != definition:
            raise Rejected(f"illegal: via {name} cannot be rebuilt")


def state(block, net):
    """A net's wire as a record keeps it: items, digest and the block vias it uses."""
    items = items_of(net)
    return {"items": items, "digest": digest(items), "vias": via_definitions(block, items)}


def restore(block, net, saved):
    ensure_vias(block, saved.get("vias", {}))
    encode(block, net, saved["items"])
    if digest(items_of(net)) != saved["digest"]:
        raise Rejected(f"wire changed: {net.getName()} does not rebuild to its record")


def check_digest(net, expected):
    if digest(items_of(net)) != expected:
        raise Rejected(f"wire changed: {net.getName()}")


def shapes(net):
    """The net's wire as (layer, box) rows: segments, via boxes and the router's patches."""
    import odb

    wire = net.getWire()
    if wire is None:
        return []
    rows = []
    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                for box in via.getBoxes():
                    rows.append((box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                                 box.xMax() + x, box.yMax() + y))
            else:
                box = item.getBox()
                rows.append((item.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                             box.yMax()))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT and point is not None:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + k) for k in range(4))
            rows.append((decoder.getLayer().getName(), point[0] + min(x1, x2), point[1] + min(y1, y2),
                         point[0] + max(x1, x2), point[1] + max(y1, y2)))
        opcode = decoder.next()
    return rows


def same_geometry(first, second):
    """Whether two shape lists cover exactly the same area on every layer."""
    import klayout.db as kdb

    layers = {row[0] for row in first} | {row[0] for row in second}
    for layer in layers:
        regions = []
        for rows in (first, second):
            region = kdb.Region()
            for name, x1, y1, x2, y2 in rows:
                if name == layer:
                    region.insert(kdb.Box(x1, y1, x2, y2))
            regions.append(region)
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True
