"""Replay change lists as trefoil replay does (cli.apply_listed), each on a fresh block."""
import argparse
import importlib
import json

import orkit
from trefoil.cli import apply_listed
from trefoil.records import ChangeList

parser = argparse.ArgumentParser()
parser.add_argument("cases", help="JSON: case name to {settings, changes}")
arguments = parser.parse_args()

for stage in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage}")
cases = json.loads(open(arguments.cases).read())
results = {}
for name, case in cases.items():
    context = orkit.context(case["settings"])
    start = orkit.digest(context.block)
    wanted = [r for r in ChangeList.read(case["changes"]).records if r.status == "applied"]
    outcome = {record.id: reason or "applied"
               for record, reason in apply_listed(context, wanted, set())}
    results[name] = {"start": start, "replayed": orkit.digest(context.block),
                     "outcome": outcome}
orkit.emit(results)
