"""Two replayed wire records on one net, the second standing on the first, met by finish
--replay on the tiny block, and the run's own list replayed on the same start.

openroad -python -no_splash -exit tools/probes/replay/refused_chain.py WORK [--root CHECKOUT]

CHECKOUT is the trefoil checkout whose replay_stage is tried (this one by default), so the
same probe runs against an earlier release. One RESULT line is printed per case."""
import argparse
import importlib
import json
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parents[3]
parser = argparse.ArgumentParser()
parser.add_argument("work")
parser.add_argument("--root", default=str(HERE))
arguments = parser.parse_args()
sys.path.insert(0, str(HERE / "tests" / "cases" / "unit"))
sys.path.insert(0, str(Path(arguments.root).resolve()))

import openroad  # noqa: E402

import settings as unit_settings  # noqa: E402
import tiny_block  # noqa: E402
from trefoil import cli, config, kitrules, wires  # noqa: E402
from trefoil.block import block_digest  # noqa: E402
from trefoil.context import Context  # noqa: E402
from trefoil.errors import CheckFailed  # noqa: E402
from trefoil.records import ChangeList, ChangeRecord  # noqa: E402
from trefoil.stages.base import EDITORS  # noqa: E402
from trefoil.timing.interface import Verdict  # noqa: E402

for stage in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage}")

KEEP = []


class Judge:
    def __init__(self, refuse=()):
        self.refuse = set(refuse)
        self.forgotten = []

    def start(self):
        pass

    def try_changes(self, records):
        return [Verdict(record=record, ok=record.id not in self.refuse,
                        reason="func/slow setup -0.010 ns" if record.id in self.refuse else "",
                        deltas={}) for record in records]

    def forget(self, records):
        self.forgotten += [record.id for record in records]

    def close(self):
        pass


def write_block(name, variant, text=None):
    folder = Path(arguments.work) / name
    tiny_block.write(folder, variant)
    if text is not None:
        (folder / "tiny.def").write_text(text)
    return unit_settings.write(folder, tiny_block.settings_data())


def context(path, judge):
    settings = config.load(path)
    tech = openroad.Tech()
    for lef in settings.lef:
        tech.readLef(str(lef))
    design = openroad.Design(tech)
    design.readDef(str(settings.def_file))
    KEEP.extend([tech, design])
    db = tech.getDB()
    block = db.getChip().getBlock()
    changes = ChangeList(settings.name, block.getDbUnitsPerMicron(), block_digest(block))
    return Context(settings=settings, rules=kitrules.load(settings.kit_rules), design=design,
                   db=db, block=block, changes=changes, timing=judge, dont_touch=set())


def mid(block):
    return wires.digest(wires.items_of(block.findNet("mid")))


# three wires of net mid: the start, its Metal3 run raised to y 14 um, then to y 15 um
start = write_block("start", "fillers")
moved = write_block("moved", "fillers+jump")
raised = write_block("raised", "fillers", tiny_block.def_text("fillers").replace("13000", "15000"))
blocks = {name: context(path, Judge()).block for name, path in
          (("start", start), ("moved", moved), ("raised", raised))}
named = {mid(block): name for name, block in blocks.items()}

# the earlier run's list: two layer jumps on mid, the second on the first one's wire
old = ChangeList("tiny", 1000, block_digest(blocks["start"]))
objects = {"net": "mid", "layer": "Metal3", "min_layer": "Metal2", "max_layer": "Metal3"}
for number, (before, after, depends) in enumerate(
        (("start", "moved", []), ("moved", "raised", ["A000001"])), start=1):
    old.add(ChangeRecord(
        id=f"A{number:06d}", stage="antenna", kind="layer_jump", objects=objects,
        expect={"wires": {"mid": mid(blocks[before])}},
        after={"wires": {"mid": wires.state(blocks[after], blocks[after].findNet("mid"))}},
        nets=["mid"], affected_nets=["mid"], depends_on=depends))
old_path = Path(arguments.work) / "old.jsonl"
old.write(old_path)

# the last case breaks the editor's undo of A000001, which the stage must catch
editor = EDITORS["layer_jump"]
sound_undo = editor.undo


def broken_undo(run, record):
    if record.id != "A000001":
        sound_undo(run, record)


for case, refuse in (("both refused", ("A000001", "A000002")), ("first refused", ("A000001",)),
                     ("undo broken", ("A000001", "A000002"))):
    editor.undo = broken_undo if case == "undo broken" else sound_undo
    run = context(start, Judge(refuse))
    error = ""
    try:
        outcome = cli.replay_stage(run, ChangeList.read(old_path), "antenna", set())
    except CheckFailed as failure:
        outcome, error = [], str(failure)
    finished = block_digest(run.block)
    listed = Path(arguments.work) / f"{case.replace(' ', '_')}.jsonl"
    run.changes.write(listed)

    # the run's own list on a fresh start, as trefoil replay applies it
    again = context(start, Judge())
    wanted = [record for record in ChangeList.read(listed).records if record.status == "applied"]
    replayed = {record.id: reason or "applied" for record, reason in
                cli.apply_listed(again, wanted, set())}
    print("RESULT " + json.dumps({
        "case": case, "root": arguments.root,
        "outcome": {item["id"]: item.get("reason") or item["status"] for item in outcome},
        "error": error, "mid after the stage": named.get(mid(run.block), mid(run.block)),
        "listed": {record.id: record.status for record in ChangeList.read(listed).records},
        "replay of the list": replayed,
        "identical": finished == block_digest(again.block)}), flush=True)
