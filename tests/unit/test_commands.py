import json
from types import SimpleNamespace

import pytest

from trefoil import cli
from trefoil.context import Context
from trefoil.errors import Rejected
from trefoil.records import ChangeList, ChangeRecord
from trefoil.stages import base, closing
from trefoil.timing.interface import StageTiming


class Judge:
    def __init__(self, log):
        self.log = log

    def start(self):
        self.log.append("start")

    def summary(self):
        return {"scenes": {"func/slow": {"start": {"setup_wns": 0.1, "setup_tns": 0.0,
                                                   "setup_failing": 0, "hold_wns": 0.05,
                                                   "hold_tns": 0.0, "hold_failing": 0}}},
                "new_failures": [], "ledger": {}}

    def parasitics_figures(self):
        return {"nets": 12, "worst_error_pct": 1.5}

    def criticality(self):
        return {}

    def try_changes(self, records, mode="verdict"):
        self.log.append(("try", [r.id for r in records]))
        return []

    def forget(self, records):
        self.log.append(("forget", [r.id for r in records]))

    def stage_end(self, stage):
        self.log.append(("stage_end", stage))
        return StageTiming(scenes={}, new_failures=[], outside_ledger=[], suspects=[])

    def close(self):
        self.log.append("close")


def fake_context(tmp_path, log, stages=("antenna", "vias", "fill")):
    settings = SimpleNamespace(name="tiny", output=tmp_path / "out", stages=list(stages),
                               path=tmp_path / "block.toml", diode_area_pct=2.0)
    return Context(settings=settings, rules=None, design=None, db=None, block=None,
                   changes=ChangeList("tiny", 1000, "feedc0de00000000"), timing=Judge(log),
                   dont_touch=set())


STAGE_FIGURES = {
    "antenna": {"openroad": {"start": 3, "end": 0}, "macro": {"start": 0, "end": 0},
                "deck": {"start": 2, "end": 0},
                "diodes": {"count": 1, "area_um2": 5.4432, "limit_um2": 100.0,
                           "cell_area_um2": 5000.0}},
    "vias": {"start": {"vias": 100, "single": 40}, "end": {"vias": 100, "single": 4}},
    "fill": {"layers": {}, "out_of_limits": {"start": {}, "end": {}}},
}


@pytest.fixture
def session(tmp_path, monkeypatch):
    log = []
    state = SimpleNamespace(log=log, context=fake_context(tmp_path, log), verdict=True,
                            figures={k: dict(v) for k, v in STAGE_FIGURES.items()},
                            applied=[], reject={})

    def prepare(path, output=None):
        log.append("prepare")
        return state.context
    monkeypatch.setattr(cli, "prepare", prepare)

    def stage(name):
        def run(context):
            log.append(("run", name))
            return state.figures[name]

        def census(context):
            log.append(("census", name))
            return {"census": name}
        return SimpleNamespace(run=run, census=census)
    monkeypatch.setattr(cli, "stage_module", stage)

    def close(context, stages):
        log.append(("closing", list(stages)))
        return state.verdict
    monkeypatch.setattr(closing, "run", close)

    def write_outputs(context, folder):
        log.append("write")
        context.changes.write(folder / "changes.jsonl")
    monkeypatch.setattr(cli, "write_outputs", write_outputs)
    monkeypatch.setattr(cli, "blocks_digest", lambda context: "feedc0de00000001", raising=False)

    def apply(context, record):
        log.append(("apply", record.id))
        if record.id in state.reject:
            raise Rejected(state.reject[record.id])
        state.applied.append(record.id)
    monkeypatch.setattr(base, "apply_record", apply)
    return state


def stage_runs(log):
    return [entry[1] for entry in log if isinstance(entry, tuple) and entry[0] == "run"]


# finish

def test_finish_runs_the_stages_in_their_fixed_order(session, tmp_path):
    cli.main(["finish", "block.toml", "--stages", "fill,antenna"])
    assert stage_runs(session.log) == ["antenna", "fill"]
    closing_at = next(i for i, e in enumerate(session.log) if e[0] == "closing")
    assert closing_at > max(i for i, e in enumerate(session.log) if e[0] == "run")


def test_finish_takes_its_stages_from_the_settings(session):
    session.context.settings.stages = ["vias", "antenna"]
    cli.main(["finish", "block.toml"])
    assert stage_runs(session.log) == ["antenna", "vias"]


def test_finish_takes_the_start_before_the_first_stage(session):
    cli.main(["finish", "block.toml"])
    assert session.log.index("start") < session.log.index(("run", "antenna"))


def test_clean_finish_writes_a_full_report(session, tmp_path):
    assert cli.main(["finish", "block.toml"]) == 0
    folder = tmp_path / "out"
    result = json.loads((folder / "report.json").read_text())
    for part in ("format", "block", "settings", "command", "stages", "timing", "antenna",
                 "vias", "density", "diodes", "parasitics", "leftovers"):
        assert result.get(part) is not None, part
    assert (folder / "report.txt").is_file()
    assert (folder / "changes.jsonl").is_file()


def test_missed_closing_bar_exits_one(session):
    session.verdict = False
    assert cli.main(["finish", "block.toml"]) == 1


def test_diode_area_over_its_limit_exits_one(session):
    session.figures["antenna"]["diodes"] = {"count": 30, "area_um2": 163.3, "limit_um2": 100.0,
                                            "cell_area_um2": 5000.0}
    assert cli.main(["finish", "block.toml"]) == 1


def test_unknown_stage_writes_nothing(session, tmp_path):
    assert cli.main(["finish", "block.toml", "--stages", "vias,density"]) == 2
    assert not (tmp_path / "out").exists()
    assert stage_runs(session.log) == []


# check

def test_check_writes_census_of_every_stage(session, tmp_path):
    assert cli.main(["check", "block.toml"]) == 0
    folder = tmp_path / "out"
    result = json.loads((folder / "check.json").read_text())
    for name in ("antenna", "vias", "fill"):
        assert result[name] == {"census": name}
    assert result["timing"]["scenes"]
    assert (folder / "check.txt").read_text().strip()


# replay

def old_list(tmp_path, *items):
    changes = ChangeList("tiny", 1000, "feedc0de00000000")
    for stage, status, depends in items:
        changes.add(ChangeRecord(id=changes.new_id(stage), stage=stage,
                                 kind={"antenna": "diode", "vias": "via_swap",
                                       "fill": "fill"}[stage],
                                 objects={}, expect={}, after={}, depends_on=list(depends),
                                 status=status))
    path = tmp_path / "old.jsonl"
    changes.write(path)
    return path


def test_replay_applies_the_applied_records_in_order(session, tmp_path):
    path = old_list(tmp_path, ("antenna", "applied", []), ("vias", "undone", []),
                    ("vias", "applied", ["A000001"]), ("fill", "rejected", []),
                    ("fill", "applied", []))
    assert cli.main(["replay", "block.toml", str(path)]) == 0
    assert session.applied == ["A000001", "V000002", "F000002"]


def test_replay_rejects_the_dependents_of_a_rejected_record(session, tmp_path):
    path = old_list(tmp_path, ("antenna", "applied", []), ("vias", "applied", ["A000001"]),
                    ("fill", "applied", ["V000001"]), ("vias", "applied", []))
    session.reject["A000001"] = "wire changed"
    cli.main(["replay", "block.toml", str(path)])
    assert session.applied == ["V000002"]
    result = json.loads((tmp_path / "out" / "replay.json").read_text())
    outcome = {item["id"]: item for item in result["records"]}
    assert outcome["A000001"]["status"] == "rejected"
    assert outcome["A000001"]["reason"] == "wire changed"
    for dependent in ("V000001", "F000001"):
        assert outcome[dependent]["status"] == "rejected"
        assert outcome[dependent]["reason"]
    assert outcome["V000002"]["status"] == "applied"
    assert (result["applied"], result["rejected"]) == (1, 3)


def test_finish_replay_rejects_a_record_whose_parent_is_not_replayed(session, tmp_path):
    path = old_list(tmp_path, ("antenna", "applied", []), ("vias", "applied", ["A000001"]),
                    ("vias", "applied", []))
    assert cli.main(["finish", "block.toml", "--replay", str(path), "--stages", "vias"]) == 0
    assert session.applied == ["V000002"]
    outcome = {item["id"]: item for item in session.context.figures["replay"]}
    assert outcome["V000001"]["status"] == "rejected"
    assert "A000001" in outcome["V000001"]["reason"]
    assert outcome["V000002"]["status"] == "applied"


def test_replay_takes_the_start_table_before_replaying(session, tmp_path):
    path = old_list(tmp_path, ("antenna", "applied", []), ("vias", "applied", []))
    cli.main(["replay", "block.toml", str(path)])
    assert "start" in session.log
    first_apply = next(i for i, e in enumerate(session.log) if e[0] == "apply")
    assert session.log.index("start") < first_apply


def test_replay_of_a_bad_list_writes_nothing(session, tmp_path):
    path = tmp_path / "old.jsonl"
    path.write_text('{"kind": "header", "format": "trefoil-changes/1", "block": "tiny", '
                    '"dbu": 1000}\n{"id": 3}\n')
    assert cli.main(["replay", "block.toml", str(path)]) == 2
    assert not (tmp_path / "out").exists()
    assert session.applied == []
