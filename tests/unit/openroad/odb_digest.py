"""block_digest of each database named, read in one process."""
import sys

import openroad

import orkit

found = {}
for path in sys.argv[1:]:
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    orkit.KEEP.extend([tech, design])
    block = tech.getDB().getChip().getBlock()
    found[path] = {"digest": orkit.digest(block), "fills": len(list(block.getFills())),
                   "insts": len(list(block.getInsts()))}
orkit.emit(found)
