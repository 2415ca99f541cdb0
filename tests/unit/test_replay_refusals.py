import json
import os
import shutil
from pathlib import Path

import pytest

import routable_block
import settings
import tiny_block
from conftest import need_tool, run_trefoil

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / \
    "tech" / "drc"


def trefoil(*arguments, cwd):
    return run_trefoil(*arguments, cwd=cwd, timeout=300)


def contents(folder):
    return {str(path.relative_to(folder)): path.read_bytes()
            for path in sorted(Path(folder).rglob("*")) if path.is_file()}


def finished_run(folder, block):
    """An output folder as a finish leaves it: block, change list, report and log."""
    folder.mkdir(parents=True)
    header = {"kind": "header", "format": "trefoil-changes/1", "block": "tiny", "dbu": 1000,
              "start_digest": "0123456789abcdef"}
    (folder / "changes.jsonl").write_text(json.dumps(header, sort_keys=True) + "\n")
    (folder / "report.json").write_text(json.dumps({"format": "trefoil-report/1",
                                                    "block": "tiny"}) + "\n")
    (folder / "trefoil.log").write_text("the finish log\n")
    shutil.copy(block / "tiny.def", folder / "tiny.def")
    (folder / "tiny.odb").write_bytes(b"the finished database\n")
    return folder


def assert_refused(result, folder, before, *named):
    assert result.returncode == 2, f"exit {result.returncode}\n{result.stdout[-2000:]}\n" \
                                   f"{result.stderr[-2000:]}"
    lines = [line for line in result.stderr.splitlines() if line.strip()]
    assert lines and lines[0].startswith("trefoil: error:"), result.stderr
    for name in named:
        assert name in result.stderr, result.stderr
    assert contents(folder) == before, "the output folder was written"


@pytest.fixture
def block(tmp_path):
    folder = tmp_path / "block"
    tiny_block.write(folder)
    settings.write(folder, tiny_block.settings_data())
    return folder


# replay over a finished run

def test_replay_without_output_of_a_copied_list_leaves_the_finished_run(block, tmp_path):
    finished = finished_run(block / "out", block)
    copy = tmp_path / "elsewhere" / "changes.jsonl"
    copy.parent.mkdir()
    shutil.copy(finished / "changes.jsonl", copy)
    before = contents(finished)
    result = trefoil("replay", block / "block.toml", copy, cwd=tmp_path)
    assert_refused(result, finished, before)
    assert contents(copy.parent) == {"changes.jsonl": before["changes.jsonl"]}


def test_replay_of_the_list_in_its_output_folder_is_still_refused(block, tmp_path):
    finished = finished_run(block / "out", block)
    before = contents(finished)
    result = trefoil("replay", block / "block.toml", finished / "changes.jsonl", cwd=tmp_path)
    assert_refused(result, finished, before, "--output")


# finish --replay with its list in the output folder

@pytest.mark.parametrize("name, by_option", [("changes.jsonl", False), ("earlier.jsonl", False),
                                             ("changes.jsonl", True)])
def test_finish_replaying_a_list_in_its_own_output_folder_is_refused(block, tmp_path, name,
                                                                     by_option):
    folder = tmp_path / "chosen" if by_option else block / "out"
    finished = finished_run(folder, block)
    if name != "changes.jsonl":
        shutil.copy(finished / "changes.jsonl", finished / name)
    before = contents(finished)
    option = ["--output", folder] if by_option else []
    result = trefoil("finish", block / "block.toml", "--replay", finished / name, "--stages",
                     "vias", *option, cwd=tmp_path)
    assert_refused(result, finished, before)


# a check that cannot run inside a stage

def test_check_failing_inside_a_stage_ends_with_an_error_and_no_traceback(tmp_path):
    need_tool("klayout")
    deck = DECKS / "rule_decks" / "antenna.drc"
    if not deck.is_file():
        pytest.fail(f"the kit's deck {deck} is missing")
    folder = tmp_path / "block"
    routable_block.write(folder)
    text = deck.read_text()
    anchor = "exec_start_time = Time.now\n"
    assert anchor in text
    broken = folder / "antenna.drc"
    broken.write_text(text.replace(anchor, anchor + 'raise "stopped by the testbench"\n', 1))
    data = tiny_block.settings_data()
    data["kit"]["antenna_deck"] = str(broken)
    settings.write(folder, data)

    result = trefoil("finish", folder / "block.toml", "--stages", "antenna", cwd=folder)
    assert "Traceback" not in result.stderr, result.stderr[-3000:]
    assert any(line.startswith("trefoil: error:") for line in result.stderr.splitlines()), \
        result.stderr[-3000:]
    assert result.returncode != 0


# version

def test_package_version_is_2_1_0():
    import trefoil as package

    assert package.__version__ == "2.1.0"


def test_command_line_gives_version_2_1_0(tmp_path):
    result = trefoil("--version", cwd=tmp_path)
    assert result.returncode == 0, result.stderr[-2000:]
    assert "2.1.0" in result.stdout + result.stderr
