"""Shared parts of the unit tests' scripts that run inside openroad -python."""
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

import openroad  # noqa: E402

from trefoil import config, kitrules, records  # noqa: E402
from trefoil.context import Context  # noqa: E402
from trefoil.timing.interface import StageTiming, Verdict  # noqa: E402

# the Tech object owns the database, so it is kept for the life of the script
KEEP = []


def open_block(settings):
    tech = openroad.Tech()
    if settings.odb:
        design = openroad.Design(tech)
        design.readDb(str(settings.odb))
    else:
        for lef in settings.lef:
            tech.readLef(str(lef))
        design = openroad.Design(tech)
        design.readDef(str(settings.def_file))
    KEEP.extend([tech, design])
    db = tech.getDB()
    return design, db, db.getChip().getBlock()


class Judge:
    """Accepts every change except the records named in refuse."""

    def __init__(self, refuse=(), slack=1.0, slacks=None, suspects=()):
        self.refuse = set(refuse)
        self.suspects = list(suspects)
        self.changes = None
        self.slack = slack
        self.slacks = slacks or {}
        self.asked = []
        self.forgotten = []
        self.stage_ends = []
        self.block = None

    def start(self):
        pass

    def criticality(self):
        nets = self.block.getNets() if self.block is not None else []
        found = {net.getName(): (self.slack, self.slack) for net in nets
                 if net.getSigType() in ("SIGNAL", "CLOCK")}
        found.update(self.slacks)
        return found

    def try_changes(self, records_, mode="verdict"):
        self.asked += [record.id for record in records_]
        verdicts = []
        for record in records_:
            refused = record.id in self.refuse
            verdict = Verdict(record=record, ok=not refused,
                              reason="func/slow setup -0.010 ns" if refused else "",
                              deltas={"func/slow": {"setup": -0.01 if refused else 0.0,
                                                    "hold": 0.0}})
            if mode != "verdict":
                # measuring mode: every member costs nothing against its reference
                verdict.measure = {"setup_cost": {"func/slow": 0.0}, "intrusion": 0.0,
                                   "hold_cost": 0.0, "near_loss": 0.0, "breaks": [],
                                   "reason": verdict.reason, "traced": []}
            verdicts.append(verdict)
        self.last_measurement = {"joint_breaks": [], "reference_breaks": [], "reference_nets": [],
                                 "probes": 0}
        return verdicts

    def forget(self, records_):
        self.forgotten += [record.id for record in records_]

    def stage_end(self, stage):
        """Names the records in suspects at the first stage end, none later."""
        self.stage_ends.append(stage)
        named = [self.changes.by_id[i] for i in self.suspects if i in self.changes.by_id]
        self.suspects = []
        return StageTiming(scenes={}, new_failures=[], outside_ledger=[], suspects=named)

    def summary(self):
        return {}

    def close(self):
        pass


def digest(block):
    from trefoil.block import block_digest

    return block_digest(block)


def context(settings_path, judge=None):
    settings = config.load(settings_path)
    rules = kitrules.load(settings.kit_rules)
    design, db, block = open_block(settings)
    dont_touch = {net.getName() for net in block.getNets() if net.isDoNotTouch()}
    dont_touch |= set(settings.dont_touch)
    changes = records.ChangeList(settings.name, block.getDbUnitsPerMicron(), digest(block))
    judge = judge or Judge()
    judge.block = block
    judge.changes = changes
    return Context(settings=settings, rules=rules, design=design, db=db, block=block,
                   changes=changes, timing=judge, dont_touch=dont_touch)


def emit(value):
    print("RESULT " + json.dumps(value, default=str), flush=True)
