import re
import subprocess
import sys

import pytest

from trefoil.errors import CheckFailed
from trefoil.timing import pool

FAKE = '''#!{python}
"""Stands in for a timing worker: answers each request line as told by FAKE_MODE."""
import json
import os
import subprocess
import sys

mode = os.environ["FAKE_MODE"]
answers = open(os.environ["TREFOIL_ANSWERS"], "w")


def say(text):
    answers.write(text + "\\n")
    answers.flush()


say(json.dumps({{"id": 0, "ok": True, "result": "ready"}}))
for line in sys.stdin:
    request = json.loads(line)
    if request["op"] == "quit":
        break
    if mode == "not json":
        say("Error: something went wrong")
    elif mode == "out of order":
        say(json.dumps({{"id": request["id"] + 1, "ok": True, "result": {{}}}}))
    elif mode == "exit":
        sys.exit(3)
    elif mode == "error":
        say(json.dumps({{"id": request["id"], "ok": False, "error": "no such net n9"}}))
    elif mode == "list":
        say("[1, 2]")
    else:
        say(json.dumps({{"id": request["id"], "ok": True,
                         "result": {{"op": request["op"], "echo": request}}}}))
'''


@pytest.fixture
def fake_worker(tmp_path, monkeypatch):
    folder = tmp_path / "bin"
    folder.mkdir()
    script = folder / "openroad"
    script.write_text(FAKE.format(python=sys.executable))
    script.chmod(0o755)
    monkeypatch.setenv("PATH", f"{folder}:{__import__('os').environ['PATH']}")

    def start(mode):
        monkeypatch.setenv("FAKE_MODE", mode)
        work = tmp_path / "work"
        work.mkdir(exist_ok=True)
        return pool.Worker("func/slow", work)
    return start


def test_request_and_answer_carry_the_same_id(fake_worker):
    worker = fake_worker("good")
    try:
        first = worker.request("summary")
        second = worker.request("net_slack", nets=["a", "b"])
        assert first["op"] == "summary"
        assert second["echo"]["nets"] == ["a", "b"]
        assert second["echo"]["id"] == first["echo"]["id"] + 1
    finally:
        worker.close()


@pytest.mark.parametrize("mode", ["not json", "out of order", "exit", "list"])
def test_worker_that_breaks_the_protocol_stops_the_run(fake_worker, mode):
    worker = fake_worker(mode)
    with pytest.raises(CheckFailed):
        worker.request("summary")
    assert worker.process.poll() is not None, "the worker was left running"


def test_error_answer_is_an_error(fake_worker):
    worker = fake_worker("error")
    try:
        with pytest.raises(CheckFailed) as caught:
            worker.request("net_slack", nets=["n9"])
        assert "no such net n9" in str(caught.value)
    finally:
        worker.close()


def test_pool_answers_every_scene(fake_worker, tmp_path, monkeypatch):
    monkeypatch.setenv("FAKE_MODE", "good")
    work = tmp_path / "pool"
    work.mkdir()
    scenes = pool.Pool(["func/slow", "func/fast", "test/slow"], work, limit=2)
    try:
        answers = scenes.start({scene: {"top": scene} for scene in scenes.scenes})
        assert set(answers) == {"func/slow", "func/fast", "test/slow"}
        assert all(answers[scene]["echo"]["top"] == scene for scene in answers)
        assert all(answers[scene]["op"] == "load" for scene in answers)
    finally:
        scenes.close()


SPECIFIED_OPS = ["load", "read_spef", "endpoints", "net_slack", "clock_nets", "make_instance",
                 "delete_instance", "connect", "disconnect", "paths", "quit"]
# ops that the protocol table does not name, those of its first version among them
UNSPECIFIED_OPS = ["summary", "set_parasitics", "checkpoint", "rollback", "commit"]


def protocol_table_ops():
    """The ops in the first column of the protocol table of the timing document."""
    from conftest import ROOT

    text = (ROOT / "doc" / "timing.rst").read_text()
    section = text.split("\nWorker protocol\n", 1)[1].split("\n~~~", 1)[0]
    section = section.rsplit("\n", 1)[0]
    rows = re.findall(r"^   \* - (.+)$", section, re.M)
    assert rows and rows[0] == "op", rows
    return [op for row in rows[1:] for op in re.findall(r"``(\w+)``", row)]


def test_specified_ops_are_those_of_the_protocol_table():
    table = protocol_table_ops()
    assert len(table) == 11, table
    assert SPECIFIED_OPS == table
    assert not set(UNSPECIFIED_OPS) & set(table)


@pytest.fixture(scope="module")
def real_worker(tmp_path_factory):
    from conftest import need_tool

    need_tool("openroad")
    worker = pool.Worker("func/slow", tmp_path_factory.mktemp("worker"))
    yield worker
    worker.close()


def unknown_op_error(worker, op):
    """The first part of the worker's error for op, with the op's name in braces."""
    with pytest.raises(CheckFailed) as caught:
        worker.request(op, timeout=60)
    assert worker.process.poll() is None, f"the worker died on {op}"
    return str(caught.value).split(";")[0].replace(op, "{op}")


@pytest.mark.parametrize("op", SPECIFIED_OPS)
def test_worker_knows_every_specified_op(real_worker, tmp_path, op):
    unknown = unknown_op_error(real_worker, "no_such_op")
    assert "{op}" in unknown, unknown
    if op == "quit":
        worker = pool.Worker("func/slow", tmp_path)
        try:
            worker.send("quit")
            assert worker.process.wait(timeout=30) == 0
        finally:
            worker.close(force=True)
        return
    try:
        real_worker.request(op, timeout=60)
    except CheckFailed as error:
        assert str(error).split(";")[0] != unknown.format(op=op), str(error)
    assert real_worker.process.poll() is None, f"the worker died on {op}"


@pytest.mark.parametrize("op", UNSPECIFIED_OPS)
def test_worker_refuses_an_op_the_protocol_does_not_name(real_worker, op):
    unknown = unknown_op_error(real_worker, "no_such_op")
    assert unknown_op_error(real_worker, op) == unknown


PREPARE = """read_lef {tech}
read_lef {cells}
read_def {folder}/tiny.def
write_db {folder}/tiny.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {rules}
write_spef {folder}/tiny.spef
"""

SCENE = {"SIGNOFF_CORNER": "slow", "SIGNOFF_ROLE": "max", "SIGNOFF_MODE": "func"}


def test_load_takes_the_specified_arguments(tmp_path):
    import tiny_block
    from conftest import need_tool

    need_tool("openroad")
    block = tmp_path / "block"
    tiny_block.write(block)
    script = block / "prepare.tcl"
    script.write_text(PREPARE.format(tech=tiny_block.TECH_LEF, cells=tiny_block.CELL_LEF,
                                     folder=block, rules=tiny_block.RCX_RULES))
    extraction = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True, timeout=120)
    assert (block / "tiny.odb").is_file() and (block / "tiny.spef").is_file(), \
        extraction.stdout + extraction.stderr
    arguments = {"odb": str(block / "tiny.odb"), "liberty": [str(tiny_block.SLOW_LIB)],
                 "sdc": ["tiny.sdc"], "spef": str(block / "tiny.spef"), "vars": SCENE,
                 "root": str(block), "derate_pct": 5.0}

    # the sdc is named relative to root, so the worker runs in a folder of its own
    work = tmp_path / "work"
    work.mkdir()
    worker = pool.Worker("func/slow", work)
    try:
        answer = worker.request("load", timeout=120, **arguments)
        # in, mid and out, and the supply nets VDD and VSS
        assert answer["nets"] == 5
        for key in ("unannotated", "unmatched", "no_view"):
            assert answer[key] == [], (key, answer)
        assert answer["derate"] == "settings"
        assert all(answer[key] >= 0 for key in ("load_ms", "update_ms")), answer
        slacks = worker.request("endpoints")
        assert "out" in slacks and len(slacks["out"]) == 2
    finally:
        worker.close()

    # a load from a netlist without the database is refused
    worker = pool.Worker("func/slow", work)
    try:
        old = {key: value for key, value in arguments.items() if key != "odb"}
        with pytest.raises(CheckFailed):
            worker.request("load", timeout=120, verilog=str(block / "tiny.v"), top="tiny", **old)
        assert worker.process.poll() is None
    finally:
        worker.close()
