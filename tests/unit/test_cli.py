import json
import os
import subprocess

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
