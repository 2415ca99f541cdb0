"""A planted short and a planted spacing fault on the unit block with routing tracks: replay must
reject each record, and closing's router check must find the short and undo it.

openroad -python -exit tools/probes/geometry/netcheck_planted.py FOLDER
"""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "tests" / "unit" / "openroad"))
sys.path.insert(0, str(ROOT / "tests" / "cases" / "unit"))

import orkit  # noqa: E402
import routable_block  # noqa: E402
from trefoil import wires  # noqa: E402
from trefoil.errors import Rejected  # noqa: E402
from trefoil.records import ChangeRecord  # noqa: E402
from trefoil.stages import antenna, base, closing  # noqa: E402,F401

folder = Path(sys.argv[1]).resolve()
folder.mkdir(parents=True, exist_ok=True)
context = orkit.context(routable_block.write_settings(folder))
block = context.block
net = block.findNet("mid")
start = wires.state(block, net)

# mid's Metal2 jog east from its Via2: across out's Metal2, or 0.1 um short of it
JOGS = {"short": [["path", "Metal2", "ROUTED"], ["point", 24480, 13000], ["point", 25600, 13000]],
        "spacing": [["path", "Metal2", "ROUTED"], ["point", 24480, 13000], ["point", 25150, 13000]]}
records = {}
for number, (name, jog) in enumerate(sorted(JOGS.items()), 1):
    wires.encode(block, net, start["items"] + jog)
    after = wires.state(block, net)
    wires.restore(block, net, start)
    records[name] = ChangeRecord(id=f"A{number:06d}", stage="antenna", kind="reroute",
                                 objects={"net": "mid"}, expect={"wires": {"mid": start["digest"]}},
                                 after={"wires": {"mid": after}}, nets=["mid"],
                                 affected_nets=["mid"])

# replay
result = {"replay": {}}
for name, record in records.items():
    try:
        base.apply_record(context, record)
        result["replay"][name] = "applied"
    except Rejected as error:
        result["replay"][name] = error.reason
result["replay_kept_start"] = wires.digest(wires.items_of(net)) == start["digest"]

# closing, with the short written as a stage would write it
record = records["short"]
wires.restore(block, net, record.after["wires"]["mid"])
base.EDITORS["reroute"].keep(record, {"mid": start})
context.changes.add(record)
markers = closing.router_markers(context, context.changes.applied(), folder / "router")
result["markers"] = [{"rule": m.rule, "sources": m.text, "records": m.records} for m in markers]
at_fault = sorted({i for m in markers for i in m.records})
closing.undo_all(context, [context.changes.by_id[i] for i in at_fault], "closing: planted")
result["undone"] = {r.id: r.status for r in context.changes.records}
result["closing_kept_start"] = wires.digest(wires.items_of(net)) == start["digest"]
result["figures"] = context.figures.get("router_drc")
orkit.emit(result)
print(json.dumps(result, indent=1))
