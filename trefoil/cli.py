import argparse
import contextlib
import importlib
import logging
import shlex
import subprocess
import sys
import traceback
from pathlib import Path

from . import __version__, config, kitrules, records, report
from .context import Context, StageClock
from .errors import CheckFailed, InputError, Rejected

ORDER = ("antenna", "vias", "fill")


def stage_module(name):
    return importlib.import_module(f"trefoil.stages.{name}")


def prepare(settings_path, output=None):
    """Read and check every input; nothing is written here."""
    from . import block as blocks
    from .timing.judge import Judge

    settings = config.load(settings_path)
    if output:
        settings.output = Path(output).resolve()
    rules = kitrules.load(settings.kit_rules)
    design, db, block = blocks.open_block(settings)
    blocks.check_routed(block)
    blocks.check_kit_cells(db, settings)
    blocks.check_views(block, settings)
    dont_touch = blocks.dont_touch_nets(block, settings.dont_touch)
    changes = records.ChangeList(settings.name, block.getDbUnitsPerMicron(),
                                 blocks.block_digest(block))
    context = Context(settings=settings, rules=rules, design=design, db=db, block=block,
                      changes=changes, timing=None, dont_touch=dont_touch)
    check_stage_inputs(context)
    context.timing = Judge(context)
    return context


def check_stage_inputs(context):
    """The stages read their layers and kit rules only when they start, by which time the
    output folder exists, so they are read once here as well."""
    from . import layout
    from .stages import fill, vias

    tech = context.db.getTech()
    for cut in layout.CUTS:
        vias.read_cut_rules(context.rules, tech, cut)
    dbu = context.block.getDbUnitsPerMicron()
    for layer in context.settings.fill_layers:
        if layer not in layout.ROUTING:
            raise InputError(f"fill.layers: {layer} is not a metal layer with density rules")
        fill.FillRules(context.rules, layer, dbu, fill.routing_direction(context, layer))
        layout.Limits(context.rules, layer)


def result_names(settings):
    """Files that finish and replay leave as their result."""
    name = settings.name
    return (f"{name}.odb", f"{name}.def", f"{name}.v", f"{name}.frontend_fill.gds",
            "changes.jsonl", "report.json", "report.txt", "replay.json")


CHECK_RESULTS = ("check.json", "check.txt")


def clear_results(folder, names):
    for name in names:
        (Path(folder) / name).unlink(missing_ok=True)


def refuse_output(settings, changes=None, replay=False):
    """Output folders that a run may not write into; a refused run writes nothing."""
    output = Path(settings.output).resolve()
    if changes and Path(changes).resolve().parent == output:
        raise InputError(f"the output folder {output} holds the change list {changes}, which "
                         f"the run would overwrite; give --output another folder")
    results = {(output / name) for name in result_names(settings)}
    for key in ("odb", "def_file", "verilog"):
        path = getattr(settings, key, None)
        if path is not None and Path(path).resolve() in results:
            raise InputError(f"the output folder {output} holds the block's input {path}, "
                             f"which the run would overwrite; give --output another folder")
    if not replay:
        return
    if (output / "report.json").exists():
        raise InputError(f"replay: the output folder {output} holds a finished run "
                         f"(report.json); give --output another folder")
    if (output / "changes.jsonl").exists() and not (output / "replay.json").exists():
        raise InputError(f"replay: the output folder {output} holds a change list that no "
                         f"replay wrote; give --output another folder")


def open_output(context, results):
    """Create the output folder and remove an earlier run's results from it, so that the
    folder never shows a result that this run did not make."""
    folder = context.settings.output
    folder.mkdir(parents=True, exist_ok=True)
    clear_results(folder, results)
    handler = logging.FileHandler(folder / "trefoil.log", mode="w")
    handler.setFormatter(logging.Formatter("%(asctime)s %(levelname)s %(message)s"))
    context.log.addHandler(handler)
    return folder


@contextlib.contextmanager
def failing_cleanly(context, results):
    """On any failure after the inputs were read: stop the timing workers, log the error and
    remove the results, then let the error reach main."""
    try:
        yield
    except BaseException as error:
        context.log.error("stopped: %s: %s", type(error).__name__, error)
        with contextlib.suppress(Exception):
            context.timing.close()
        folder = Path(context.settings.output)
        if folder.is_dir():
            clear_results(folder, results)
        raise


def command_check(arguments):
    context = prepare(arguments.settings)
    with failing_cleanly(context, CHECK_RESULTS):
        context.timing.start()
        folder = open_output(context, CHECK_RESULTS)
        figures = {"timing": context.timing.summary()}
        for name in ORDER:
            figures[name] = stage_module(name).census(context)
        result = {"format": "trefoil-check/1", "block": context.settings.name, **figures}
        context.figures = figures
        (folder / "check.json").write_text(report.json.dumps(result, indent=1, sort_keys=True)
                                           + "\n")
        (folder / "check.txt").write_text(report.check_text(result))
        context.timing.close()
    return 0


def run_stage(context, name):
    clock = StageClock(name)
    context.clocks.append(clock)
    figures = stage_module(name).run(context)
    clock.stop()
    clock.reroute_seconds = float((figures or {}).get("reroute_seconds", 0.0))
    context.figures[name if name != "fill" else "density"] = figures
    if name == "antenna":
        context.figures["diodes"] = (figures or {}).get("diodes")
    return figures


def blocks_digest(context):
    from . import block as blocks

    return blocks.block_digest(context.block)


def apply_listed(context, records, failed):
    """Apply records in order, each only when its expectations hold and no record it
    depends on failed; yields (record, reason), with '' for a record that applied."""
    from .stages.base import apply_record, plan_listed

    records = list(records)
    plan_listed(context, records)
    for record in records:
        try:
            lost = failed.intersection(record.depends_on)
            if lost:
                raise Rejected(f"depends on rejected {sorted(lost)[0]}")
            absent = [parent for parent in record.depends_on if parent not in context.changes.by_id]
            if absent:
                raise Rejected(f"depends on {absent[0]}, which is not in this run")
            apply_record(context, record)
            context.changes.add(record)
            yield record, ""
        except Rejected as error:
            failed.add(record.id)
            yield record, error.reason


def replay_stage(context, old, stage, failed):
    """Apply an earlier list's records of one stage as ordinary changes: those whose objects
    and expectations still hold are timed like any candidate, the rest are rejected."""
    from .stages.base import EDITORS

    wanted = [r for r in old.records if r.stage == stage and r.status == "applied"]
    outcome = {}
    applied = []
    for record, reason in apply_listed(context, wanted, failed):
        outcome[record.id] = {"id": record.id, "stage": stage,
                              "status": "rejected" if reason else "applied"}
        if reason:
            outcome[record.id]["reason"] = reason
        else:
            applied.append(record)
    if not applied:
        context.figures.setdefault("replay", []).extend(outcome.values())
        return list(outcome.values())

    # antenna records replayed on their own start keep the stage's policy, and on a new
    # netlist get the whole verdict, so that a costly old repair is ranked afresh
    mode = "verdict"
    if stage == "antenna" and old.header.get("start_digest") == context.changes.header.get("start_digest"):
        mode = "choice"
    refused = {}
    for verdict in context.timing.try_changes(applied, mode=mode):
        if not verdict.ok:
            refused[verdict.record.id] = f"replay: {verdict.reason}"

    # a record that stands on a refused one goes with it, although the timer kept it
    kept_by_timer = []
    for record in applied:
        lost = sorted(set(refused).intersection(record.depends_on))
        if record.id not in refused and lost:
            refused[record.id] = f"replay: depends on rejected {lost[0]}"
            kept_by_timer.append(record)

    # latest first: an editor's undo puts back what the block held just before its record,
    # so undoing a chain on one net in list order would leave the wire of its middle
    for record in reversed(applied):
        if record.id not in refused:
            continue
        EDITORS[record.kind].undo(context, record)
        record.status = "rejected"
        record.reason = refused[record.id]
        failed.add(record.id)
        outcome[record.id].update(status="rejected", reason=record.reason)
    if kept_by_timer:
        context.timing.forget(kept_by_timer)
    check_put_back(context, applied, refused)
    if refused:
        # the workers drop the refused records before the stage applies its first batch
        context.timing.criticality()
    context.figures.setdefault("replay", []).extend(outcome.values())
    return list(outcome.values())


def check_put_back(context, applied, refused):
    """Each net's wire must be back as the first refused record on it found it, unless a
    later record that stays has changed it since. Otherwise the run's own list would not
    replay to the block it leaves."""
    from . import wires

    first = {}
    for index, record in enumerate(applied):
        if record.id in refused:
            for name, expected in record.expect.get("wires", {}).items():
                first.setdefault(name, (index, record.id, expected))
    for name, (index, record_id, expected) in sorted(first.items()):
        if any(name in record.nets or record.objects.get("net") == name
               for record in applied[index + 1:] if record.id not in refused):
            continue
        net = context.block.findNet(name)
        if net is None or wires.digest(wires.items_of(net)) != expected:
            raise CheckFailed(f"replay: undoing {record_id} and the records after it did not "
                              f"put back the wire of {name}")


def write_outputs(context, folder):
    from . import block as blocks

    name = context.settings.name
    blocks.write_block(context, folder / f"{name}.odb", folder / f"{name}.def",
                       folder / f"{name}.v")
    context.changes.write(folder / "changes.jsonl")


def command_finish(arguments):
    context = prepare(arguments.settings, arguments.output)
    stages = arguments.stages.split(",") if arguments.stages else context.settings.stages
    for name in stages:
        if name not in ORDER:
            raise InputError(f"--stages: unknown stage {name}")
    stages = [name for name in ORDER if name in stages]
    refuse_output(context.settings, arguments.replay)
    old = records.ChangeList.read(arguments.replay) if arguments.replay else None
    if old is not None:
        context.changes.reserve(old)
    results = result_names(context.settings)
    with failing_cleanly(context, results):
        return finish_stages(context, arguments, stages, old, results)


def finish_stages(context, arguments, stages, old, results):
    context.timing.start()
    folder = open_output(context, results)
    failed = set()
    for name in stages:
        if old is not None:
            replay_stage(context, old, name, failed)
        context.log.info("stage %s", name)
        run_stage(context, name)
    from .stages import closing
    closing_clock = StageClock("closing")
    context.clocks.append(closing_clock)
    verdict = closing.run(context, stages)
    closing_clock.stop()
    context.figures["timing"] = context.timing.summary()
    context.figures["parasitics"] = context.timing.parasitics_figures()
    write_outputs(context, folder)
    result = report.build(context, arguments.command_line)
    result["digest"] = blocks_digest(context)
    diodes = context.figures.get("diodes") or {}
    if diodes and diodes.get("area_um2", 0.0) > diodes.get("limit_um2", float("inf")):
        context.log.info("diode area %.1f um2 is over its limit %.1f um2", diodes["area_um2"],
                         diodes["limit_um2"])
        verdict = False
    missing = report.missing_parts(result, stages)
    report.write(result, folder)
    context.timing.close()
    if missing:
        print(f"trefoil: report lacks {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0 if verdict else 1


def command_replay(arguments):
    context = prepare(arguments.settings, arguments.output)
    # a replay writes changes.jsonl and the block, so it must not write over the run it
    # replays or any other finished run
    refuse_output(context.settings, arguments.changes, replay=True)
    old = records.ChangeList.read(arguments.changes)
    for name in ORDER:
        stage_module(name)
    results = result_names(context.settings)
    with failing_cleanly(context, results):
        return replay_list(context, arguments, old, results)


def replay_list(context, arguments, old, results):
    # the start table and the ledger are taken from the block before any record applies
    context.timing.start()
    folder = open_output(context, results)
    wanted = [record for record in old.records if record.status == "applied"]
    outcome = []
    for record, reason in apply_listed(context, wanted, set()):
        entry = {"id": record.id, "status": "rejected" if reason else "applied"}
        if reason:
            entry["reason"] = reason
        outcome.append(entry)
    rejected = sum(1 for entry in outcome if entry["status"] == "rejected")
    applied = len(outcome) - rejected

    # files that a stage writes beside the block, such as the front-end overlay
    extra = {}
    for name in ORDER:
        write = getattr(stage_module(name), "replay_outputs", None)
        if write is not None:
            extra.update(write(context))

    write_outputs(context, folder)
    context.timing.close()
    summary = {"format": "trefoil-replay/1", "block": context.settings.name,
               "changes": str(arguments.changes), "applied": applied, "rejected": rejected,
               "digest": blocks_digest(context), **extra, "records": outcome}
    (folder / "replay.json").write_text(report.json.dumps(summary, indent=1) + "\n")
    print(f"replay: {applied} applied, {rejected} rejected")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(prog="trefoil")
    parser.add_argument("--version", action="version", version=f"trefoil {__version__}")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("settings")
    finish = commands.add_parser("finish")
    finish.add_argument("settings")
    finish.add_argument("--stages", default="")
    finish.add_argument("--output", default="")
    finish.add_argument("--replay", default="", help="an earlier change list to apply first, "
                        "stage by stage, as ordinary changes")
    replay = commands.add_parser("replay")
    replay.add_argument("settings")
    replay.add_argument("changes")
    replay.add_argument("--output", default="")
    arguments = parser.parse_args(argv)
    arguments.command_line = shlex.join(["trefoil", *argv])
    logging.basicConfig(level=logging.INFO, format="%(asctime)s %(message)s", stream=sys.stdout)
    handlers = {"check": command_check, "finish": command_finish, "replay": command_replay}
    try:
        return handlers[arguments.command](arguments)
    except InputError as error:
        print(f"trefoil: error: {error}", file=sys.stderr)
        return 2
    except (CheckFailed, OSError, subprocess.SubprocessError) as error:
        print(f"trefoil: error: check failed: {error}", file=sys.stderr)
        return 3
    except Exception as error:
        traceback.print_exc()
        print(f"trefoil: internal error: {type(error).__name__}: {error}", file=sys.stderr)
        return 4
