import hashlib
import json
import re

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
    try:
        if settings.odb:
            design.readDb(str(settings.odb))
        else:
            for lef in settings.lef:
                tech.readLef(str(lef))
            if tech.getDB().getTech() is None:
                raise InputError("no technology LEF read")
            check_def_against_lef(tech.getDB(), settings.def_file)
            design.readDef(str(settings.def_file))
    except RuntimeError as error:
        source = settings.odb or settings.def_file
        raise InputError(f"cannot read {source}: {error}") from None
    # openroad.get_db() is another, empty database under -python
    db = tech.getDB()
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError("the database holds no block")
    return design, db, chip.getBlock()


DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
DEF_LAYER = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW|LAYER)\s+(\w+)")


def check_def_against_lef(db, path):
    """Name the first master or layer of the DEF that the LEF files do not define."""
    tech = db.getTech()
    section = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section == "COMPONENTS":
            match = DEF_COMPONENT.match(line)
            if match and db.findMaster(match.group(2)) is None:
                raise InputError(f"{path}:{number}: master {match.group(2)} of instance "
                                 f"{match.group(1)} is in no LEF")
        if section in ("PINS", "NETS", "SPECIALNETS"):
            for layer in DEF_LAYER.findall(line):
                if tech.findLayer(layer) is None:
                    raise InputError(f"{path}:{number}: layer {layer} is in no LEF")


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


def diode_master(db, name):
    """The diode master named in kit and its one signal pin."""
    master = db.findMaster(name)
    if master is None:
        raise InputError(f"kit.diode: no master {name}")
    pins = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL"]
    if len(pins) != 1:
        raise InputError(f"kit.diode: {name} must have exactly one signal pin")
    return master, pins[0]


def check_kit_cells(db, settings):
    """The diode and every filler named in kit are masters of the libraries read."""
    diode_master(db, settings.diode)
    for name in settings.filler_cells:
        master = db.findMaster(name)
        if master is None:
            raise InputError(f"kit.filler_cells: no master {name}")
        if str(master.getType()) != "CORE_SPACER":
            raise InputError(f"kit.filler_cells: {name} is no filler cell (LEF class "
                             f"CORE SPACER)")


def block_digest(block):
    """Identifies a block by its instances, their places and its nets' wires."""
    state = hashlib.sha256()
    for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
        x, y = inst.getLocation()
        state.update(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} "
                     f"{inst.getOrient()}\n".encode())
    for net in sorted(signal_nets(block), key=lambda n: n.getName()):
        state.update(f"{net.getName()} {wire_digest(wire_items(net))}\n".encode())
    # fill shapes are taken in sorted order, since the database reuses the slots of
    # removed ones and an undone fill record changes their order but not the block
    fills = []
    for fill in block.getFills():
        box = fill.getRect()
        fills.append((fill.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                      box.yMax()))
    for layer, x0, y0, x1, y1 in sorted(fills):
        state.update(f"fill {layer} {x0} {y0} {x1} {y1}\n".encode())
    return state.hexdigest()[:16]


def write_block(context, odb_path, def_path, verilog_path):
    import odb

    odb.write_db(context.db, str(odb_path))
    odb.write_def(context.block, str(def_path))
    tcl(context.design, f"write_verilog {verilog_path}")


PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "CORE_TIEHIGH", "CORE_TIELOW")


def used_masters(block):
    return sorted({inst.getMaster() for inst in block.getInsts()}, key=lambda m: m.getName())


def is_physical(master, settings):
    name = master.getName()
    if name in settings.filler_cells or name == settings.diode:
        return True
    if master.getType() in PHYSICAL_TYPES:
        return True
    signal = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
    return not signal


LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.MULTILINE)


def check_views(block, settings):
    """Every master has a layout in some GDS, and a Liberty cell in every corner unless
    it is a physical cell without timing."""
    import klayout.db

    in_gds = set()
    for path in settings.gds:
        layout = klayout.db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            raise InputError(f"cannot read {path}: {error}") from None
        in_gds.update(cell.name for cell in layout.each_cell())
    masters = used_masters(block)
    for master in masters:
        if master.getName() not in in_gds:
            raise InputError(f"master {master.getName()} is in no GDS of block.gds")
    if settings.diode not in in_gds:
        raise InputError(f"kit.diode: master {settings.diode} is in no GDS of block.gds")
    for corner in settings.corners:
        cells = set()
        for path in corner.liberty:
            cells.update(LIBERTY_CELL.findall(path.read_text(errors="replace")))
        for master in masters:
            if master.getName() not in cells and not is_physical(master, settings):
                raise InputError(f"master {master.getName()} has no Liberty cell at corner "
                                 f"{corner.name}")
