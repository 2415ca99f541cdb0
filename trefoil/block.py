import hashlib
import json

import odb

from .errors import InputError

SIGNAL_TYPES = ("SIGNAL", "CLOCK")


_HANDLES = []


def open_block(settings):
    """Read the block into OpenROAD's own database, so that its Tcl commands see it."""
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    # the database dies with the last Python handle on Tech, so hold one for the process
    _HANDLES.extend((tech, design))
    if settings.odb:
        design.readDb(str(settings.odb))
    else:
        for lef in settings.lef:
            tech.readLef(str(lef))
        if tech.getDB().getTech() is None:
            raise InputError("no technology LEF read")
        design.readDef(str(settings.def_file))
    # openroad.get_db() is another, empty database under -python
    db = tech.getDB()
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError("the database holds no block")
    return design, db, chip.getBlock()


def tcl(design, command):
    return design.evalTclString(command)


def signal_nets(block):
    return [net for net in block.getNets()
            if net.getSigType() in SIGNAL_TYPES and not net.isSpecial()]


def dont_touch_nets(block, extra_names):
    names = {net.getName() for net in block.getNets() if net.isDoNotTouch()}
    for name in extra_names:
        if block.findNet(name) is None:
            raise InputError(f"block.dont_touch: no net {name}")
        names.add(name)
    return names


def wire_items(net):
    """The net's wire as the decoder gives it: segments and vias in order."""
    wire = net.getWire()
    if wire is None:
        return []
    items = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            items.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode == odb.dbWireDecoder.JUNCTION:
            items.append(["junction", decoder.getJunctionValue(), decoder.getWireType()])
        elif opcode == odb.dbWireDecoder.SHORT:
            items.append(["short", decoder.getLayer().getName(), decoder.getJunctionValue()])
        elif opcode == odb.dbWireDecoder.VWIRE:
            items.append(["vwire", decoder.getLayer().getName(), decoder.getJunctionValue()])
        elif opcode == odb.dbWireDecoder.POINT:
            items.append(["point", *decoder.getPoint()])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            items.append(["point_ext", *decoder.getPoint_ext()])
        elif opcode == odb.dbWireDecoder.VIA:
            items.append(["via", decoder.getVia().getName()])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            items.append(["tech_via", decoder.getTechVia().getName()])
        elif opcode == odb.dbWireDecoder.RECT:
            # getRect takes output references that the Python binding cannot pass,
            # so the four offsets are read from the wire's own data
            index = decoder.getJunctionId()
            items.append(["rect", *(wire.getData(index + k) for k in range(4))])
        elif opcode == odb.dbWireDecoder.ITERM:
            items.append(["iterm", decoder.getITerm().getMTerm().getName(),
                          decoder.getITerm().getInst().getName()])
        elif opcode == odb.dbWireDecoder.BTERM:
            items.append(["bterm", decoder.getBTerm().getName()])
        elif opcode == odb.dbWireDecoder.RULE:
            items.append(["rule", decoder.getRule().getNonDefaultRule().getName()])
        opcode = decoder.next()
    return items


def wire_digest(items):
    text = json.dumps(items, separators=(",", ":"))
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def check_routed(block):
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        raise InputError(f"{len(unplaced)} instances are not placed (first: {unplaced[0]})")
    unrouted = []
    for net in signal_nets(block):
        pins = len(net.getITerms()) + len(net.getBTerms())
        if pins > 1 and net.getWire() is None:
            unrouted.append(net.getName())
    if unrouted:
        raise InputError(f"{len(unrouted)} signal nets are not routed (first: {unrouted[0]})")


def block_digest(block):
    """Identifies a block by its instances, their places and its nets' wires."""
    state = hashlib.sha256()
    for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
        x, y = inst.getLocation()
        state.update(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} "
                     f"{inst.getOrient()}\n".encode())
    for net in sorted(signal_nets(block), key=lambda n: n.getName()):
        state.update(f"{net.getName()} {wire_digest(wire_items(net))}\n".encode())
    for fill in block.getFills():
        box = fill.getRect()
        state.update(f"fill {fill.getTechLayer().getName()} {box.xMin()} {box.yMin()} "
                     f"{box.xMax()} {box.yMax()}\n".encode())
    return state.hexdigest()[:16]


def write_block(context, odb_path, def_path, verilog_path):
    import odb

    odb.write_db(context.db, str(odb_path))
    odb.write_def(context.block, str(def_path))
    tcl(context.design, f"write_verilog {verilog_path}")
