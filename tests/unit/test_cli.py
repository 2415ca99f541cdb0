import json
import os
import subprocess
import types

import pytest

import settings
import tiny_block
from conftest import ROOT, need_tool

TREFOIL = ROOT / "bin" / "trefoil"


def trefoil(*arguments, cwd):
    need_tool("openroad")
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    environment.pop("TREFOIL_UNIT_UNSET", None)
    return subprocess.run([str(TREFOIL), *map(str, arguments)], capture_output=True, text=True,
                          cwd=cwd, timeout=120, env=environment)


def assert_bad_input(result, folder, *named):
    assert result.returncode == 2, f"exit {result.returncode}\n{result.stdout}\n{result.stderr}"
    lines = [line for line in result.stderr.splitlines() if line.strip()]
    assert len(lines) == 1, result.stderr
    for name in named:
        assert name in lines[0], lines[0]
    assert not (folder / "out").exists(), "output folder was created"


@pytest.fixture
def tiny(tmp_path):
    folder = tmp_path / "tiny"
    tiny_block.write(folder)
    return folder


def write_tiny_settings(folder, change=None):
    data = tiny_block.settings_data()
    if change:
        change(data)
    return settings.write(folder, data)


@pytest.mark.parametrize("command", ["check", "finish", "replay"])
def test_missing_settings_file(tiny, command):
    extra = ["changes.jsonl"] if command == "replay" else []
    result = trefoil(command, tiny / "absent.toml", *extra, cwd=tiny)
    assert_bad_input(result, tiny, "absent.toml")


@pytest.mark.parametrize("command", ["check", "finish"])
def test_unknown_settings_key(tiny, command):
    path = write_tiny_settings(tiny, lambda d: d["block"].update(colour="red"))
    assert_bad_input(trefoil(command, path, cwd=tiny), tiny, "colour")


def test_missing_input_file(tiny):
    path = write_tiny_settings(tiny, lambda d: d["mode"][0].update(sdc=["absent.sdc"]))
    assert_bad_input(trefoil("check", path, cwd=tiny), tiny, "absent.sdc")


def test_unset_variable(tiny):
    path = write_tiny_settings(tiny, lambda d: d["block"].update(
        {"def": "$TREFOIL_UNIT_UNSET/tiny.def"}))
    assert_bad_input(trefoil("check", path, cwd=tiny), tiny, "TREFOIL_UNIT_UNSET")


def test_rule_without_its_name(tiny):
    rules = tiny / "bad.rules.toml"
    text = settings.KIT_RULES.read_text()
    rules.write_text(text.replace('rule = "V1.c", ', "", 1))
    path = write_tiny_settings(tiny, lambda d: d["kit"].update(rules=str(rules)))
    assert_bad_input(trefoil("check", path, cwd=tiny), tiny, "enclosure_below")


def test_unreadable_database(tiny):
    (tiny / "broken.odb").write_text("not a database\n")

    def change(data):
        del data["block"]["def"]
        data["block"]["lef"] = []
        data["block"]["odb"] = "broken.odb"
    path = write_tiny_settings(tiny, change)
    assert_bad_input(trefoil("check", path, cwd=tiny), tiny, "broken.odb")


@pytest.mark.parametrize("variant, named", [
    ("unrouted", "mid"),
    ("unplaced", "u2"),
    ("unknown_master", "sg13g2_nosuch_1"),
    ("unknown_layer", "Metal9"),
])
def test_bad_block(tiny, variant, named):
    tiny_block.write(tiny, variant)
    path = write_tiny_settings(tiny)
    assert_bad_input(trefoil("check", path, cwd=tiny), tiny, named)


def test_master_missing_from_every_gds(tiny):
    macro_gds = tiny_block.PLATFORM / "gds" / "bondpad_70x70.gds"
    path = write_tiny_settings(tiny, lambda d: d["block"].update(gds=[str(macro_gds)]))
    assert_bad_input(trefoil("check", path, cwd=tiny), tiny, "sg13g2_buf_1")


def test_master_missing_from_the_liberty(tiny):
    io_lib = tiny_block.PLATFORM / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib"
    path = write_tiny_settings(tiny, lambda d: d["corner"][0].update(liberty=[str(io_lib)]))
    assert_bad_input(trefoil("check", path, cwd=tiny), tiny, "sg13g2_buf_1")


def test_sdc_object_that_matches_nothing(tiny):
    (tiny / "tiny.sdc").write_text(tiny_block.SDC + "set_load 0.01 [get_ports nosuch_port]\n")
    path = write_tiny_settings(tiny)
    assert_bad_input(trefoil("check", path, cwd=tiny), tiny, "nosuch_port")


def test_sdc_command_that_fails(tiny):
    (tiny / "tiny.sdc").write_text(tiny_block.SDC + "set_nosuch_command 1\n")
    path = write_tiny_settings(tiny)
    assert_bad_input(trefoil("check", path, cwd=tiny), tiny, "set_nosuch_command")


def test_unknown_stage_on_the_command_line(tiny):
    path = write_tiny_settings(tiny)
    assert_bad_input(trefoil("finish", path, "--stages", "vias,density", cwd=tiny), tiny,
                     "density")


def test_replay_of_a_missing_change_list(tiny):
    path = write_tiny_settings(tiny)
    assert_bad_input(trefoil("replay", path, tiny / "absent.jsonl", cwd=tiny), tiny,
                     "absent.jsonl")


def test_replay_of_a_bad_change_list(tiny):
    path = write_tiny_settings(tiny)
    changes = tiny / "changes.jsonl"
    header = {"kind": "header", "format": "trefoil-changes/1", "block": "tiny", "dbu": 1000,
              "start_digest": ""}
    changes.write_text(json.dumps(header) + "\n{broken\n")
    assert_bad_input(trefoil("replay", path, changes, cwd=tiny), tiny, "changes.jsonl", "2")


def test_check_names_a_diode_master_that_does_not_exist(tiny):
    path = write_tiny_settings(tiny, lambda d: d["kit"].update(diode="sg13g2_antenna"))
    assert_bad_input(trefoil("check", path, cwd=tiny), tiny,
                     "kit.diode: no master sg13g2_antenna")


@pytest.mark.parametrize("command", ["check", "finish"])
def test_unknown_filler_cell(tiny, command):
    path = write_tiny_settings(tiny, lambda d: d["kit"].update(
        filler_cells=tiny_block.FILLERS + ["sg13g2_fill_16"]))
    assert_bad_input(trefoil(command, path, cwd=tiny), tiny, "kit.filler_cells",
                     "sg13g2_fill_16")


def test_finish_with_a_bad_diode_writes_nothing(tiny):
    path = write_tiny_settings(tiny, lambda d: d["kit"].update(diode="sg13g2_antenna"))
    result = trefoil("finish", path, "--stages", "antenna", cwd=tiny)
    assert_bad_input(result, tiny, "kit.diode: no master sg13g2_antenna")


def test_replay_leaves_the_run_it_replays(tiny):
    path = write_tiny_settings(tiny)
    finished = tiny / "out"
    finished.mkdir()
    changes = finished / "changes.jsonl"
    header = {"kind": "header", "format": "trefoil-changes/1", "block": "tiny", "dbu": 1000,
              "start_digest": ""}
    changes.write_text(json.dumps(header) + "\n")
    (finished / "trefoil.log").write_text("the finish log\n")
    before = {item.name: item.read_bytes() for item in finished.iterdir()}

    result = trefoil("replay", path, changes, cwd=tiny)
    assert result.returncode == 2, f"exit {result.returncode}\n{result.stdout}\n{result.stderr}"
    lines = [line for line in result.stderr.splitlines() if line.strip()]
    assert len(lines) == 1 and "--output" in lines[0], result.stderr
    assert {item.name: item.read_bytes() for item in finished.iterdir()} == before


# command line in the report

def test_report_gives_the_command_line_as_given(tmp_path, monkeypatch):
    from trefoil import cli
    from trefoil.context import Context
    from trefoil.records import ChangeList
    from trefoil.stages import closing

    class Judge:
        def start(self):
            pass

        def summary(self):
            return {"scenes": {}, "new_failures": [], "ledger": {}}

        def parasitics_figures(self):
            return {"nets": 0}

        def close(self):
            pass

    settings = types.SimpleNamespace(name="tiny", output=tmp_path / "out", path=tmp_path /
                                     "block.toml", stages=["antenna", "vias", "fill"])
    figures = {"antenna": {"diodes": {"count": 0, "area_um2": 0.0, "limit_um2": 1.0}},
               "vias": {}, "fill": {}}

    def prepare(path, output=None):
        return Context(settings=settings, rules=None, design=None, db=None, block=None,
                       changes=ChangeList("tiny", 1000), timing=Judge(), dont_touch=set())
    monkeypatch.setattr(cli, "prepare", prepare)
    monkeypatch.setattr(cli, "stage_module", lambda name: types.SimpleNamespace(
        run=lambda context: dict(figures[name])))
    monkeypatch.setattr(closing, "run", lambda context, stages: True)
    monkeypatch.setattr(cli, "write_outputs", lambda context, folder: None)
    monkeypatch.setattr(cli, "blocks_digest", lambda context: "0" * 16)

    for argv in (["finish", "block.toml"], ["finish", "block.toml", "--stages", "vias"]):
        assert cli.main(argv) == 0
        result = json.loads((tmp_path / "out" / "report.json").read_text())
        assert result["command"] == "trefoil " + " ".join(argv)


def without_line(tiny, start):
    rules = tiny / "short.rules.toml"
    lines = settings.KIT_RULES.read_text().splitlines(keepends=True)
    rules.write_text("".join(line for line in lines if not line.startswith(start)))
    return str(rules)


@pytest.mark.parametrize("variant, named", [
    ("fill layer", "GatPoly"),
    ("fill rule", "fill.Metal3.max_width"),
    ("cut rule", "TopVia1"),
])
def test_stage_inputs_are_checked_before_any_output(tiny, variant, named):
    def change(data):
        if variant == "fill layer":
            data["fill"] = {"layers": ["Metal1", "GatPoly"]}
        elif variant == "fill rule":
            data["kit"]["rules"] = without_line(tiny, 'max_width = {value = 5.0, unit = "um", '
                                                      'rule = "M3Fil.a2"')
        else:
            data["kit"]["rules"] = without_line(tiny, 'enclosure_above = {value = 0.42, unit = '
                                                      '"um", rule = "TV1.d"')
    path = write_tiny_settings(tiny, change)
    assert_bad_input(trefoil("finish", path, "--stages", "fill", cwd=tiny), tiny, named)
