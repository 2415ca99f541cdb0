"""Open a block through trefoil.block and report what it holds."""
import argparse
import gc

import orkit
from trefoil import block as blocks
from trefoil import config, wires
from trefoil.errors import InputError

parser = argparse.ArgumentParser()
parser.add_argument("settings")
arguments = parser.parse_args()

settings = config.load(arguments.settings)
design, db, block = blocks.open_block(settings)
gc.collect()
result = {"name": block.getName(),
          "insts": sorted(inst.getName() for inst in block.getInsts()),
          "nets": sorted(net.getName() for net in block.getNets())}
try:
    blocks.check_routed(block)
    result["check_routed"] = "ok"
except InputError as error:
    result["check_routed"] = f"InputError: {error}"
result["digest"] = blocks.block_digest(block)
result["wires"] = {net.getName(): blocks.wire_items(net) for net in blocks.signal_nets(block)}
result["wire_digests"] = {name: wires.digest(items) for name, items in result["wires"].items()}
orkit.emit(result)
