"""block_digest before and after one edit of a block opened by the tests' own reader."""
import argparse

import odb

import orkit
from trefoil import config

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("edit")
arguments = parser.parse_args()

design, db, block = orkit.open_block(config.load(arguments.settings))
before = orkit.digest(block)
again = orkit.digest(block)
if arguments.edit == "move":
    inst = block.findInst("u2")
    x, y = inst.getLocation()
    inst.setLocation(x + 480, y)
elif arguments.edit == "fill":
    odb.dbFill_create(block, False, 0, block.getTech().findLayer("Metal4"), 1000, 1000, 3000, 6000)
elif arguments.edit == "via":
    net = block.findNet("mid")
    from trefoil.block import wire_items
    from trefoil import wires
    items = wire_items(net)
    for item in items:
        if item[0] == "tech_via" and item[1] == "Via2_YX":
            item[1] = "Via2_XX"
            break
    wires.encode(block, net, items)
elif arguments.edit.startswith("dont_touch:"):
    from trefoil.block import dont_touch_nets
    from trefoil.errors import InputError

    block.findNet("mid").setDoNotTouch(True)
    try:
        marked = sorted(dont_touch_nets(block, arguments.edit[len("dont_touch:"):].split(",")))
    except InputError as error:
        marked = f"InputError: {error}"
elif arguments.edit.startswith("write:"):
    odb.write_db(db, arguments.edit[len("write:"):])
result = {"before": before, "again": again, "after": orkit.digest(block)}
if arguments.edit.startswith("dont_touch:"):
    result["dont_touch"] = marked
try:
    from trefoil.block import check_routed
    check_routed(block)
    result["check_routed"] = "ok"
except Exception as error:
    result["check_routed"] = f"{type(error).__name__}: {error}"
orkit.emit(result)
