"""The timing judge through an antenna stage end and a later stage: the antenna records are
applied as the stage leaves them, the later stage's records are timed, applied and judged
at its own stage end. The ledger is read after each stage end."""
import argparse
import importlib

import orkit
from trefoil.records import ChangeList
from trefoil.stages import base
from trefoil.timing.judge import Judge

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("--antenna", default="")
parser.add_argument("--later", default="")
parser.add_argument("--ends", default="vias", help="stage ends taken after the later records")
arguments = parser.parse_args()

for stage in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage}")
context = orkit.context(arguments.settings)
judge = context.timing = Judge(context)


def applied(path):
    records = []
    for record in ChangeList.read(path).applied():
        base.apply_record(context, record)
        context.changes.add(record)
        records.append(record)
    return records


def ended(stage):
    end = judge.stage_end(stage)
    return {"new_failures": end.new_failures, "outside_ledger": end.outside_ledger,
            "suspects": [record.id for record in end.suspects],
            "ledger": judge.summary()["ledger"]}


result = {}
try:
    judge.start()
    result["start"] = judge.summary()
    if arguments.antenna:
        applied(arguments.antenna)
        result["antenna"] = ended("antenna")
    if arguments.later:
        records = applied(arguments.later)
        verdicts = judge.try_changes(records)
        result["verdicts"] = {v.record.id: {"ok": v.ok, "reason": v.reason} for v in verdicts}
        refused = [v.record for v in verdicts if not v.ok]
        for record in reversed(refused):
            base.undo_record(context, record)
        judge.criticality()

        # the refused records go back in untimed, as an edit the judge did not see
        for record in refused:
            record.status = "applied"
            base.apply_record(context, record)
    for stage in filter(None, arguments.ends.split(",")):
        result[stage] = ended(stage)
    result["summary"] = judge.summary()
finally:
    judge.close()
orkit.emit(result)
