"""Two batches of the via stage timed by the judge in turn, with the stage's undo of a
refused record between them, or the second batch alone on a fresh judge."""
import argparse
import dataclasses
import importlib

import orkit
from trefoil.records import ChangeList
from trefoil.stages import base
from trefoil.stages.base import EDITORS
from trefoil.timing.judge import Judge

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("changes")
parser.add_argument("--alone", action="store_true", help="time the second batch only")
arguments = parser.parse_args()

for stage in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage}")
context = orkit.context(arguments.settings)
judge = context.timing = Judge(context)
template = ChangeList.read(arguments.changes).records[0]


def batch(number):
    record = dataclasses.replace(template, id=f"V{number:06d}", stage="vias",
                                 objects=dict(template.objects), expect=dict(template.expect),
                                 after=dict(template.after))
    base.apply_record(context, record)
    context.changes.add(record)
    return record


def verdict_rows(verdicts):
    return {v.record.id: {"ok": v.ok, "reason": v.reason, "deltas": v.deltas} for v in verdicts}


result = {"verdicts": {}}
try:
    judge.start()
    result["start"] = judge.summary()

    # batch 1, and the via stage's undo of what the judge refused: its editor's undo, with no
    # forget because no record of the batch depends on the refused one
    if not arguments.alone:
        verdicts = judge.try_changes([batch(1)])
        result["verdicts"].update(verdict_rows(verdicts))
        for verdict in verdicts:
            if not verdict.ok:
                EDITORS[verdict.record.kind].undo(context, verdict.record)
                verdict.record.status = "undone"
                verdict.record.reason = f"timing: {verdict.reason}"

    # batch 2
    result["verdicts"].update(verdict_rows(judge.try_changes([batch(2)])))
finally:
    judge.close()
orkit.emit(result)
