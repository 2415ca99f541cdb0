"""Replay several small change lists, each on a fresh copy of the block, in one process."""
import argparse
import importlib
import json

import orkit
from trefoil.errors import Rejected
from trefoil.records import ChangeRecord
from trefoil.stages import base

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("cases", help="JSON: case name to {records, edit}")
arguments = parser.parse_args()

for stage in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage}")
cases = json.loads(open(arguments.cases).read())
results = {}
for name, case in cases.items():
    context = orkit.context(arguments.settings)
    if case.get("edit"):
        exec(case["edit"], {"context": context, "block": context.block})
    start = orkit.digest(context.block)
    outcome = {}
    for data in case["records"]:
        record = ChangeRecord(**data)
        try:
            base.apply_record(context, record)
            context.changes.add(record)
            outcome[record.id] = "applied"
        except Rejected as error:
            outcome[record.id] = error.reason
    replayed = orkit.digest(context.block)
    edits = [base.EDITORS[r.kind].timing_edits(context, r) for r in context.changes.applied()]
    for record in reversed(context.changes.applied()):
        base.undo_record(context, record)
    results[name] = {"start": start, "replayed": replayed, "undone": orkit.digest(context.block),
                     "outcome": outcome, "timing_edits": edits}
orkit.emit(results)
