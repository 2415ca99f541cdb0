import hashlib
import json

import odb

from .errors import InputError

SIGNAL_TYPES = ("SIGNAL", "CLOCK")


def open_block(settings, db=None):
    db = db or odb.dbDatabase.create()
    if settings.odb:
        db = odb.read_db(db, str(settings.odb))
        if db is None:
            raise InputError(f"cannot read {settings.odb}")
    else:
        for index, lef in enumerate(settings.lef):
            if index == 0:
                tech = odb.read_lef(db, str(lef))
            else:
                odb.read_lef(db, str(lef))
        if db.getTech() is None:
            raise InputError("no technology LEF read")
        chip = odb.read_def(db.getTech(), str(settings.def_file))
        if chip is None:
            raise InputError(f"cannot read {settings.def_file}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError("the database holds no block")
    return db, chip.getBlock()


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
            items.append(["rect", *decoder.getRect()])
        elif opcode == odb.dbWireDecoder.ITERM:
            items.append(["iterm", decoder.getITerm().getMTerm().getName(),
                          decoder.getITerm().getInst().getName()])
        elif opcode == odb.dbWireDecoder.BTERM:
            items.append(["bterm", decoder.getBTerm().getName()])
        elif opcode == odb.dbWireDecoder.RULE:
            items.append(["rule", decoder.getRule().getName()])
        opcode = decoder.next()
    return items


def wire_digest(items):
    text = json.dumps(items, separators=(",", ":"))
    return hashlib.sha256(text.encode()).hexdigest()[:16]
