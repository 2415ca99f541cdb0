"""Apply a change list's applied records to a fresh block as trefoil replay does, then
optionally undo them, latest first."""
import argparse
import importlib

import orkit
from trefoil.cli import apply_listed
from trefoil.records import ChangeList
from trefoil.stages import base

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("changes")
parser.add_argument("--undo", action="store_true")
parser.add_argument("--edit", default="", help="python run on the block before replay")
arguments = parser.parse_args()

for stage in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage}")
context = orkit.context(arguments.settings)
if arguments.edit:
    exec(arguments.edit, {"context": context, "block": context.block})
start = orkit.digest(context.block)
old = ChangeList.read(arguments.changes)
wanted = [record for record in old.records if record.status == "applied"]
outcome = {record.id: reason or "applied"
           for record, reason in apply_listed(context, wanted, set())}
replayed = orkit.digest(context.block)
undone = None
if arguments.undo:
    for record in reversed(context.changes.applied()):
        base.undo_record(context, record)
    undone = orkit.digest(context.block)
orkit.emit({"start": start, "replayed": replayed, "undone": undone, "outcome": outcome})
