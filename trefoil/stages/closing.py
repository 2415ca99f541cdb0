import importlib

from ..records import Leftover
from .base import undo_record

MAX_PASSES = 4


def undo_all(context, records, reason):
    undone = []
    for record in records:
        if record.status != "applied":
            continue
        for dependent in context.changes.dependents(record.id):
            undone.append(dependent)
        undo_record(context, record)
        record.reason = reason
        undone.append(record)
    if undone:
        context.timing.forget(undone)
    return undone


def deck_markers(context):
    """New DRC markers of the kit deck in windows around changed shapes, with their records."""
    try:
        drc = importlib.import_module("trefoil.drc")
    except ImportError:
        return None
    return drc.new_markers(context)


def run(context, stages):
    """Time, check and resolve until a pass makes no edit; True when every bar of the run holds."""
    timing = None
    for number in range(1, MAX_PASSES + 1):
        edits = []
        timing = context.timing.stage_end("closing")
        suspects = [r for r in timing.suspects if r.status == "applied"]
        if suspects:
            edits += undo_all(context, suspects, "closing: on a newly failing path")

        markers = deck_markers(context)
        if markers is None:
            context.leave(Leftover("drc", {}, "unsupported",
                                   "the windowed kit DRC deck is not available in this build",
                                   "closing"))
        else:
            for marker in markers:
                if marker.records:
                    edits += undo_all(context, marker.records, f"closing: {marker.rule}")
                else:
                    context.leave(Leftover("drc", {"rule": marker.rule, "box": marker.box},
                                           "rule", "new marker that overlaps no change",
                                           "closing"))
        context.log.info("closing pass %d: %d edits", number, len(edits))
        if not edits:
            break
    else:
        context.leave(Leftover("closing", {"passes": MAX_PASSES}, "unsupported",
                               "closing still made edits in its last pass", "closing"))
        return False

    for name in stages:
        module = importlib.import_module(f"trefoil.stages.{name}")
        if hasattr(module, "final_check"):
            module.final_check(context)
    return not timing.new_failures and not timing.outside_ledger
