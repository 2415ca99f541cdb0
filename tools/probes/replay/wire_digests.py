"""Wire digests of some nets in one or more databases, one JSON line each.

openroad -python -exit tools/probes/replay/wire_digests.py NETS DB...
(NETS is a comma-separated list)"""
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

import odb

from trefoil import wires

names = sys.argv[1].split(",")
for path in sys.argv[2:]:
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for name in names:
        net = block.findNet(name)
        found[name] = None if net is None else wires.digest(wires.items_of(net))
    print(json.dumps({"db": path, "digests": found}), flush=True)
