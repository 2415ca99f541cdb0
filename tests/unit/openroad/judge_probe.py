"""The tool's timing judge on a block: its start, its verdicts on a change list applied to
the block, and optionally its stage end."""
import argparse
import importlib

import orkit
from trefoil.records import ChangeList
from trefoil.stages import base
from trefoil.timing.judge import Judge

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("--changes", default="")
parser.add_argument("--stage-end", default="")
parser.add_argument("--mode", default="verdict", choices=["verdict", "measure", "choice"])
parser.add_argument("--untimed", action="store_true",
                    help="apply the records without asking the judge, as a late edit would")
arguments = parser.parse_args()

for stage in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage}")
context = orkit.context(arguments.settings)
judge = context.timing = Judge(context)
result = {}
try:
    judge.start()
    result["start"] = judge.summary()
    records = []
    if arguments.changes:
        for record in ChangeList.read(arguments.changes).applied():
            base.apply_record(context, record)
            context.changes.add(record)
            records.append(record)
        if not arguments.untimed:
            verdicts = judge.try_changes(records, mode=arguments.mode)
            result["verdicts"] = {v.record.id: {"ok": v.ok, "reason": v.reason,
                                                "deltas": v.deltas} for v in verdicts}
            for verdict in verdicts:
                measure = getattr(verdict, "measure", None)
                if measure is not None:
                    result["verdicts"][verdict.record.id]["measure"] = {
                        **{key: value for key, value in measure.items() if key != "breaks"},
                        "breaks": [item.as_dict() for item in measure["breaks"]]}
            result["spent"] = judge.spent()
    if arguments.stage_end:
        end = judge.stage_end(arguments.stage_end)
        result["stage_end"] = {"new_failures": end.new_failures,
                               "outside_ledger": end.outside_ledger,
                               "suspects": [record.id for record in end.suspects]}
        result["ledger"] = judge.ledger_figures()
        result["limits_lowered"] = judge.limits_lowered()
finally:
    judge.close()
orkit.emit(result)
