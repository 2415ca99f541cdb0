"""Reroute records on the chains block, timed by the judge and undone as the antenna stage
undoes a batch, then two trials on other chains. For every trial it gives the nets that the
trial's extraction found changed against the sections the workers held, and at each snapshot
it writes the block and gives the slacks that the judge holds."""
import argparse
import importlib
import sys
from pathlib import Path

import odb

import orkit
from trefoil import config, wires
from trefoil.records import ChangeRecord
from trefoil.stages import antenna, base
from trefoil.timing import judge as judge_module
from trefoil.timing.judge import Judge

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("detour", help="settings of the block with every mid on its detour")
parser.add_argument("detour2", help="settings of the block with every mid on its second detour")
parser.add_argument("scenario", choices=["single", "stage_end_pair", "dependent", "rejected_trial"])
parser.add_argument("snapshots", help="folder for the blocks written at each snapshot")
arguments = parser.parse_args()

for stage_name in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage_name}")

# every comparison of held sections with a new extraction, and the judge's step that made it
compared = []
judge_changed_nets = judge_module.changed_nets


def changed_nets(held, now):
    found = judge_changed_nets(held, now)
    compared.append({"step": sys._getframe(1).f_code.co_name, "changed": list(found),
                     "held": held, "now": now})
    return found


judge_module.changed_nets = changed_nets

# the endpoints before each trial and at its first timing, as the trial compares them
trials = []
trial_run = judge_module.Trial.run


def run_trial(self):
    trials.append({"before": self.before, "first": self.judge.fetch_tables()})
    return trial_run(self)


judge_module.Trial.run = run_trial

context = orkit.context(arguments.settings)
judge = context.timing = Judge(context)
block = context.block
targets = {"detour": orkit.open_block(config.load(arguments.detour))[2],
           "detour2": orkit.open_block(config.load(arguments.detour2))[2]}
folder = Path(arguments.snapshots)
folder.mkdir(parents=True, exist_ok=True)
result = {"steps": [], "snapshots": {}, "undone": []}


def reroute(net, variant):
    """A reroute record that gives net the wire it has in the variant, applied to the block."""
    old = block.findNet(net)
    new = targets[variant].findNet(net)
    around = stage.neighbours.of({net: wires.shapes(old) + wires.shapes(new)})[net]
    record = ChangeRecord(
        id=context.changes.new_id("antenna"), stage="antenna", kind="reroute",
        objects={"net": net, "layer": "Metal3", "min_layer": "Metal2", "max_layer": "Metal3"},
        expect={"wires": {net: wires.digest(wires.items_of(old))}},
        after={"wires": {net: wires.state(targets[variant], new)}},
        nets=[net], affected_nets=sorted({net} | around))
    record.depends_on = stage.earlier(record)
    base.apply_record(context, record)
    context.changes.add(record)
    return record


def coupled(extraction, net):
    return extraction.coupled(net) if net in extraction.sections else set()


def time_batch(label, records, trial=False):
    """try_changes on the records, kept as a batch of the stage."""
    compared_before, trials_before = len(compared), len(trials)
    unexplained = judge.stats["unexplained_nets"]
    verdicts = judge.try_changes(records)
    batch = {"label": label, "members": [], "records": records, "trial": trial}
    stage.batches.append(batch)
    for record in records:
        stage.batch_of[record.id] = batch

    made = [entry for entry in compared[compared_before:] if entry["step"] == "try_changes"]
    if len(made) != 1:
        raise SystemExit(f"{label}: try_changes compared sections {len(made)} times")
    entry = made[0]
    own = {name for record in records for name in record.nets + record.affected_nets}
    allowed = set(own)
    for name in own:
        allowed |= coupled(entry["now"], name)
        if name in entry["held"]:
            allowed |= coupled(entry["held"][name], name)
    moved = {}
    for timing in trials[trials_before:trials_before + 1]:
        for scene, table in timing["first"].items():
            for pin, pair in table.items():
                was = timing["before"][scene].get(pin, (None, None))
                for check, a, b in zip(("setup", "hold"), was, pair):
                    if a is not None and b is not None and abs(a - b) > 1e-6:
                        moved.setdefault(scene, {}).setdefault(pin, {})[check] = [a, b]
    result["steps"].append({
        "label": label, "records": [record.id for record in records],
        "nets": sorted({name for record in records for name in record.nets}),
        "own": sorted(own), "allowed": sorted(allowed), "changed": sorted(entry["changed"]),
        "unexplained": judge.stats["unexplained_nets"] - unexplained,
        "timed": len(trials) > trials_before, "moved": moved,
        "verdicts": {verdict.record.id: {"nets": verdict.record.nets, "ok": verdict.ok,
                                         "reason": verdict.reason, "deltas": verdict.deltas}
                     for verdict in verdicts}})
    return batch


def undo(batch, reason):
    stage.undo_batch(batch, reason)
    for record in context.changes.records:
        if record.status == "undone" and record.id not in [item["id"] for item in result["undone"]]:
            result["undone"].append({"id": record.id, "nets": record.nets,
                                     "affected_nets": record.affected_nets,
                                     "reason": record.reason})


def snapshot(name):
    """The block as it stands, and the slacks the judge holds for it before its next trial."""
    path = folder / f"{name}.odb"
    odb.write_db(context.db, str(path))
    result["snapshots"][name] = {"odb": str(path), "held": judge.tables,
                                 "workers": judge.fetch_tables(),
                                 "criticality": judge.criticality()}


try:
    judge.start()
    stage = antenna.Stage(context)

    if arguments.scenario == "single":
        first = time_batch("first", [reroute("mid_a", "detour")], trial=True)
        undo(first, "trial")
    elif arguments.scenario == "stage_end_pair":
        # two batches kept, then both named at the stage end and undone in turn
        first = time_batch("first", [reroute("mid_a", "detour")])
        second = time_batch("second", [reroute("mid_c", "detour")])
        judge.stage_end("antenna")
        undo(first, "suspect at the stage end")
        undo(second, "suspect at the stage end")
    elif arguments.scenario == "dependent":
        # the second batch moves the first one's net again, so it depends on it
        first = time_batch("first", [reroute("mid_a", "detour")])
        time_batch("second", [reroute("mid_a", "detour2")])
        undo(first, "suspect at the stage end")
    else:
        # a trial of two nets of which the judge refuses one, then the other one kept
        first = time_batch("first", [reroute("mid_a", "detour"), reroute("mid_c", "detour")],
                           trial=True)
        undo(first, "trial")
    snapshot("undone")
    if arguments.scenario == "rejected_trial":
        time_batch("chosen", [reroute("mid_a", "detour")])

    # two trials on chains that nothing else touched, each undone as a trial is
    later = time_batch("later_b", [reroute("mid_b", "detour")], trial=True)
    snapshot("applied")
    undo(later, "trial")
    later = time_batch("later_d", [reroute("mid_d", "detour")], trial=True)
    undo(later, "trial")
    result["judge"] = judge.summary()["judge"]
finally:
    judge.close()
orkit.emit(result)
