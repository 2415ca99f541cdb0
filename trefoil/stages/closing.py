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


def deck_markers(context, start_layouts):
    """New markers of the kit deck in windows around the applied records and of the
    router's check between nets over their area, each with the records it overlaps;
    None when the settings name no deck."""
    if context.settings.drc_deck is None:
        return None
    from .. import drc
    from .fill import block_layout

    if not start_layouts:
        start_layouts.append(drc.start_layout(context.settings, context.rules))
    applied = context.changes.applied()
    folder = context.settings.output / "drc" / f"pass{len(context.figures.get('drc', [])) + 1}"
    result = drc.check(context, block_layout(context, fresh=True), start_layouts[0], applied,
                       folder, threads=context.settings.threads)
    markers = result.pop("new")
    context.figures.setdefault("drc", []).append({**result, "new": len(markers)})
    context.log.info("closing DRC: %d tiles, %d runs, %d markers at the start, %d now, %d new, %.1f s",
                     result.get("tiles", 0), result.get("runs", 0), result.get("start", 0),
                     result.get("now", 0), len(markers), result.get("seconds", 0.0))
    markers += router_markers(context, applied, folder / "router")
    for marker in markers:
        marker.records = [context.changes.by_id[i] for i in marker.records]
    return markers


def router_markers(context, applied, folder):
    """New markers of the router's check (shorts and spacing between nets among them)
    over the area of the applied records, each with the ids of the records at fault."""
    from .. import netcheck

    result = netcheck.router_check(context, applied, folder)
    markers = result.pop("new")
    context.figures.setdefault("router_drc", []).append({**result, "new": len(markers)})
    context.log.info("closing router check: %d markers at the start, %d now, %d new, %.1f s",
                     result["start"], result["now"], len(markers), result["seconds"])
    for marker in markers:
        context.log.info("closing router check: new %s %s at %s, records %s", marker.rule,
                         marker.text, list(marker.box), ", ".join(marker.records) or "none")
    return markers


def run(context, stages):
    """Time, check and resolve until a pass makes no edit; True when every bar of the run holds.

    Leftovers are those of the last pass only, since each pass judges the block anew.
    """
    timing = None
    start_layouts = []
    checked = True
    for number in range(1, MAX_PASSES + 1):
        edits = []
        left = []
        timing = context.timing.stage_end("closing")
        suspects = [r for r in timing.suspects if r.status == "applied"]
        if suspects:
            edits += undo_all(context, suspects, "closing: on a newly failing path")

        markers = deck_markers(context, start_layouts)
        checked = markers is not None
        if markers is None:
            left.append(Leftover("drc", {}, "unsupported",
                                 "the settings name no DRC deck, so closing ran none", "closing"))
        else:
            for marker in markers:
                if marker.records:
                    edits += undo_all(context, marker.records, f"closing: {marker.rule}")
                else:
                    left.append(Leftover("drc", {"rule": marker.rule, "box": list(marker.box)},
                                         "rule", "new marker that overlaps no change", "closing"))

        for name in stages:
            module = importlib.import_module(f"trefoil.stages.{name}")
            if hasattr(module, "closing_pass"):
                edits += module.closing_pass(context)
        context.log.info("closing pass %d: %d edits", number, len(edits))
        if not edits:
            break
    else:
        left.append(Leftover("closing", {"passes": MAX_PASSES}, "unsupported",
                             "closing still made edits in its last pass", "closing"))
        for item in left:
            context.leave(item)
        return False

    for item in left:
        context.leave(item)
    return checked and not timing.new_failures and not timing.outside_ledger
