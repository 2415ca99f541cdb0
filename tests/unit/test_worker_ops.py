import os
import subprocess
import sys

import pytest

import tiny_block
from conftest import need_tool
from trefoil.errors import CheckFailed
from trefoil.timing import pool

# slack read to 1 fs on both sides, so two readings may differ by one step
FS = 1.5e-6

SCENE = {"SIGNOFF_CORNER": "slow", "SIGNOFF_ROLE": "max", "SIGNOFF_MODE": "func"}

# in and out are timed against a virtual clock, the flop's data input against its own clock;
# out has no hold check
SDC = """if {$::SIGNOFF_MODE ne "func" || $::env(SIGNOFF_CORNER) ne "slow"
    || $::SIGNOFF_ROLE ne "max"} {
    error "scene variables are not set"
}
create_clock -name virtual -period 2.0
create_clock -name core -period 2.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_1 [get_ports {in clk din}]
set_input_delay 0.2 -clock virtual [get_ports in]
set_output_delay -max 0.2 -clock virtual [get_ports out]
set_input_delay -max 0.3 -clock core [get_ports din]
set_input_delay -min 0.1 -clock core [get_ports din]
"""

SDC_DERATE = SDC + "set_timing_derate -early 0.95\nset_timing_derate -late 1.05\n"
SDC_UNMATCHED = SDC + "set_input_delay 0.1 -clock virtual [get_ports nosuch]\n"

PREPARE = """read_lef {tech}
read_lef {cells}
read_def {folder}/tiny.def
write_db {folder}/tiny.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {rules}
write_spef {folder}/tiny.spef
"""

SIGNAL_NETS = {"in", "mid", "out", "clk", "din"}


# the block and its parasitics

def prepare(folder):
    """The flat database and the SPEF of the tiny block written in folder."""
    script = folder / "prepare.tcl"
    script.write_text(PREPARE.format(tech=tiny_block.TECH_LEF, cells=tiny_block.CELL_LEF,
                                     folder=folder, rules=tiny_block.RCX_RULES))
    run = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)],
                         capture_output=True, text=True, timeout=120)
    assert (folder / "tiny.odb").is_file() and (folder / "tiny.spef").is_file(), \
        run.stdout + run.stderr


def spef_parts(text):
    """Header with name map and ports, and each net's section by net name."""
    head = text[:text.index("*D_NET")]
    mapping = head.split("*NAME_MAP\n", 1)[1].split("\n\n", 1)[0]
    names = {}
    for line in mapping.splitlines():
        index, name = line.split(" ", 1)
        names[index] = name
    sections = {}
    for chunk in text[len(head):].split("*END")[:-1]:
        chunk = chunk.strip("\n") + "\n*END\n"
        token = chunk.split()[1]
        sections[names.get(token, token)] = chunk
    return head, sections


def scaled(section, factor):
    """A net's section with every capacitance and resistance multiplied by factor."""
    lines = []
    part = None
    for line in section.splitlines():
        fields = line.split()
        if line.startswith("*D_NET"):
            line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}"
        elif line.startswith("*"):
            part = line if line in ("*CAP", "*RES") else None
        elif part and len(fields) >= 3:
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"])
        lines.append(line)
    return "\n".join(lines) + "\n"


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    need_tool("openroad")
    folder = tmp_path_factory.mktemp("block")
    tiny_block.write(folder, "flop")
    for name, text in (("tiny.sdc", SDC), ("derate.sdc", SDC_DERATE),
                       ("unmatched.sdc", SDC_UNMATCHED)):
        (folder / name).write_text(text)
    prepare(folder)

    text = (folder / "tiny.spef").read_text()
    head, sections = spef_parts(text)
    assert set(sections) == SIGNAL_NETS, sorted(sections)
    (folder / "mid_original.spef").write_text(head + sections["mid"])
    (folder / "mid_heavy.spef").write_text(head + scaled(sections["mid"], 20))
    (folder / "full_heavy.spef").write_text(text.replace(sections["mid"],
                                                         scaled(sections["mid"], 20)))
    (folder / "no_din.spef").write_text(text.replace(sections["din"], ""))
    return folder


def load_arguments(block, **changes):
    arguments = {"odb": str(block / "tiny.odb"), "liberty": [str(tiny_block.SLOW_LIB)],
                 "sdc": ["tiny.sdc"], "spef": str(block / "tiny.spef"), "vars": dict(SCENE),
                 "root": str(block), "derate_pct": 5.0}
    arguments.update(changes)
    return arguments


@pytest.fixture
def start(block, tmp_path):
    """Start workers in a folder other than the block's and load them; all are closed after."""
    started = []

    def start_one(**changes):
        work = tmp_path / f"work{len(started)}"
        work.mkdir()
        worker = pool.Worker("func/slow", work)
        started.append(worker)
        answer = worker.request("load", timeout=120, **load_arguments(block, **changes))
        return worker, answer

    yield start_one
    for worker in started:
        worker.close()


def close(first, second):
    """Two endpoint or net tables with the same keys and slacks equal to 1 fs."""
    assert set(first) == set(second)
    for key in first:
        for a, b in zip(first[key], second[key]):
            assert (a is None) == (b is None), (key, first[key], second[key])
            if a is not None:
                assert a == pytest.approx(b, abs=FS), (key, first[key], second[key])
    return True


# load

def test_load_answers_the_specified_results(start):
    _, answer = start()
    for key in ("unannotated", "unmatched", "no_view"):
        assert answer[key] == [], (key, answer)
    assert answer["derate"] in ("sdc", "settings")
    for key in ("load_ms", "update_ms"):
        assert isinstance(answer[key], (int, float)) and answer[key] >= 0, (key, answer)


def test_load_answers_the_count_of_its_nets(start):
    _, answer = start()
    # VDD and VSS are nets of the block as well
    assert type(answer["nets"]) is int, answer["nets"]
    assert answer["nets"] == len(SIGNAL_NETS | {"VDD", "VSS"})


def test_sdc_is_read_from_root_with_the_scene_variables(start):
    worker, answer = start()
    assert answer["unmatched"] == []
    assert "out" in worker.request("endpoints")
    with pytest.raises(CheckFailed, match="scene variables are not set"):
        start(vars=dict(SCENE, SIGNOFF_MODE="test"))


def test_settings_derate_applies_when_the_sdc_sets_none(start):
    derated, _ = start(derate_pct=5.0)
    plain, _ = start(derate_pct=0.0)
    late = derated.request("endpoints")
    nominal = plain.request("endpoints")
    assert late["out"][0] < nominal["out"][0] - 0.001
    assert late["u3/D"][1] < nominal["u3/D"][1] - 0.001


def test_derate_source_is_named(start):
    _, from_settings = start(derate_pct=5.0)
    _, from_sdc = start(sdc=["derate.sdc"], derate_pct=20.0)
    assert from_sdc["derate"] == "sdc"
    assert from_settings["derate"] == "settings"


def test_sdc_derate_is_kept_and_the_settings_derate_not_added(start):
    settings_five, _ = start(derate_pct=5.0)
    sdc_five, answer = start(sdc=["derate.sdc"], derate_pct=20.0)
    assert answer["derate"] == "sdc"
    assert close(sdc_five.request("endpoints"), settings_five.request("endpoints"))


def test_load_lists_nets_without_parasitics_and_unmatched_names(start, block):
    _, answer = start(sdc=["unmatched.sdc"], spef=str(block / "no_din.spef"))
    assert answer["unannotated"] == ["din"]
    assert len(answer["unmatched"]) == 1 and "nosuch" in answer["unmatched"][0]


# reading the timer

def test_endpoints_are_worst_slacks_in_nanoseconds(start):
    worker, _ = start()
    slacks = worker.request("endpoints")
    assert set(slacks) == {"out", "u3/D"}
    assert all(len(pair) == 2 for pair in slacks.values())
    assert 0.5 < slacks["out"][0] < 1.8
    assert slacks["out"][1] is None
    assert 0.5 < slacks["u3/D"][0] < 1.8
    assert 0.0 < slacks["u3/D"][1] < 0.5


def test_net_slack_of_every_net_follows_its_paths(start):
    worker, _ = start()
    ends = worker.request("endpoints")
    nets = worker.request("net_slack")
    assert set(nets) == SIGNAL_NETS
    for net in ("in", "mid", "out"):
        assert close({net: nets[net]}, {net: ends["out"]})
    assert close({"din": nets["din"]}, {"din": ends["u3/D"]})
    assert close({"clk": nets["clk"]}, {"clk": ends["u3/D"]})


def test_net_slack_of_named_nets(start):
    worker, _ = start()
    every = worker.request("net_slack")
    named = worker.request("net_slack", nets=["mid", "clk"])
    assert set(named) == {"mid", "clk"}
    assert close(named, {net: every[net] for net in named})


def test_paths_give_worst_slack_and_nets_in_the_order_asked(start):
    worker, _ = start()
    ends = worker.request("endpoints")
    assert abs(ends["u3/D"][0] - ends["u3/D"][1]) > 0.01
    asked = [["u3/D", "hold"], ["out", "setup"], ["u3/D", "setup"], ["out", "hold"]]
    found = worker.request("paths", endpoints=asked)
    assert isinstance(found, list), found
    assert [[item["endpoint"], item["check"]] for item in found] == asked
    assert all(set(item) == {"endpoint", "check", "slack", "nets"} for item in found), found

    hold, out_setup, setup, out_hold = found
    assert hold["slack"] == pytest.approx(ends["u3/D"][1], abs=FS)
    assert set(hold["nets"]) == {"din", "clk"}
    assert out_setup["slack"] == pytest.approx(ends["out"][0], abs=FS)
    assert set(out_setup["nets"]) == {"in", "mid", "out"}
    assert setup["slack"] == pytest.approx(ends["u3/D"][0], abs=FS)
    assert set(setup["nets"]) == {"din", "clk"}
    assert out_hold["slack"] is None


def test_clock_nets_name_the_nets_of_the_clock_path(start):
    worker, _ = start()
    found = worker.request("clock_nets")
    assert isinstance(found, list) and all(isinstance(net, str) for net in found), found
    # clk is the only net between a clock source and the flop's clock pin
    assert set(found) == {"clk"}, found


def test_net_marked_as_clock_off_the_clock_path_is_no_clock_net(start, tmp_path_factory):
    folder = tmp_path_factory.mktemp("marked")
    tiny_block.write(folder, "flop+clock")
    (folder / "tiny.sdc").write_text(SDC)
    prepare(folder)
    assert "USE CLOCK" in (folder / "tiny.def").read_text().split("- mid ")[1].split(";")[0]

    worker, _ = start(odb=str(folder / "tiny.odb"), spef=str(folder / "tiny.spef"),
                      root=str(folder))
    found = worker.request("clock_nets")
    assert "mid" not in found, found
    assert set(found) == {"clk"}, found


def slacks_in(value):
    if isinstance(value, dict):
        return [item for key, part in value.items()
                for item in ([part] if key == "slack" else slacks_in(part))]
    if isinstance(value, list):
        return [item for part in value for item in slacks_in(part)]
    return []


def test_paths_answer_setup_and_hold_of_one_endpoint(start):
    worker, _ = start()
    setup, hold = worker.request("endpoints")["u3/D"]
    found = worker.request("paths", endpoints=[["u3/D", "setup"], ["u3/D", "hold"]])
    given = [value for value in slacks_in(found) if value is not None]
    assert any(value == pytest.approx(setup, abs=FS) for value in given), found
    assert any(value == pytest.approx(hold, abs=FS) for value in given), found


# parasitics

def test_partial_read_changes_only_the_named_net(start, block):
    worker, _ = start()
    before = worker.request("endpoints")
    nets_before = worker.request("net_slack")
    answer = worker.request("read_spef", spef=str(block / "mid_heavy.spef"))
    assert isinstance(answer["ms"], (int, float)) and answer["ms"] >= 0
    after = worker.request("endpoints")
    nets_after = worker.request("net_slack")
    assert after["out"][0] < before["out"][0] - 0.01
    assert close({"u3/D": after["u3/D"]}, {"u3/D": before["u3/D"]})
    for net in ("din", "clk"):
        assert close({net: nets_after[net]}, {net: nets_before[net]})

    full, _ = start(spef=str(block / "full_heavy.spef"))
    assert close(after, full.request("endpoints"))


def test_partial_read_replaces_the_net(start, block):
    worker, _ = start()
    before = worker.request("endpoints")
    worker.request("read_spef", spef=str(block / "mid_heavy.spef"))
    once = worker.request("endpoints")
    worker.request("read_spef", spef=str(block / "mid_heavy.spef"))
    assert close(worker.request("endpoints"), once)
    worker.request("read_spef", spef=str(block / "mid_original.spef"))
    assert close(worker.request("endpoints"), before)


# netlist edits

def test_edits_follow_the_netlist(start, block):
    worker, _ = start()
    before = worker.request("endpoints")
    worker.request("make_instance", instance="probe", master="sg13g2_buf_4")
    worker.request("connect", instance="probe", pin="A", net="mid")
    loaded = worker.request("endpoints")
    assert loaded["out"][0] < before["out"][0] - 0.001
    assert close({"u3/D": loaded["u3/D"]}, {"u3/D": before["u3/D"]})

    # undone as a hidden record is: edits reversed and the net's earlier section read back
    worker.request("disconnect", instance="probe", pin="A")
    worker.request("delete_instance", instance="probe")
    worker.request("read_spef", spef=str(block / "mid_original.spef"))
    assert close(worker.request("endpoints"), before)
    with pytest.raises(CheckFailed):
        worker.request("delete_instance", instance="probe")


NAMES_NOTHING = {
    "make_instance of an unknown master": ("make_instance",
                                           {"instance": "probe", "master": "sg13g2_nosuch_1"}),
    "delete_instance of an unknown instance": ("delete_instance", {"instance": "nosuch"}),
    "connect to an unknown net": ("connect", {"instance": "u3", "pin": "RESET_B", "net": "nosuch"}),
    "connect an unknown instance": ("connect", {"instance": "nosuch", "pin": "A", "net": "mid"}),
    "connect an unknown pin": ("connect", {"instance": "u3", "pin": "NOSUCH", "net": "mid"}),
    "disconnect an unknown instance": ("disconnect", {"instance": "nosuch", "pin": "A"}),
    "disconnect a pin on no net": ("disconnect", {"instance": "u3", "pin": "RESET_B"}),
}


@pytest.mark.parametrize("case", sorted(NAMES_NOTHING))
def test_edit_that_names_nothing_is_an_error(start, case):
    op, arguments = NAMES_NOTHING[case]
    worker, _ = start()
    before = worker.request("endpoints")
    with pytest.raises(CheckFailed):
        worker.request(op, **arguments)
    assert worker.process.poll() is None, f"the worker died on {case}"
    assert close(worker.request("endpoints"), before)


# the session

def test_unknown_op_is_an_error_and_the_worker_stays(start):
    worker, _ = start()
    with pytest.raises(CheckFailed, match="nosuch"):
        worker.request("nosuch")
    assert worker.process.poll() is None
    assert set(worker.request("endpoints")) == {"out", "u3/D"}


def test_quit_ends_the_worker(start):
    worker, _ = start()
    worker.send("quit")
    worker.process.wait(timeout=30)
    with pytest.raises(CheckFailed):
        worker.request("endpoints")


# a worker that breaks the protocol

FAKE = '''#!{python}
import json
import os
import sys

mode = os.environ["FAKE_MODE"]
answers = open(os.environ["TREFOIL_ANSWERS"], "w")


def say(text):
    answers.write(text + "\\n")
    answers.flush()


say(json.dumps({{"id": 0, "ok": True, "result": "ready"}}))
for line in sys.stdin:
    request = json.loads(line)
    print(f"fake timer message before answer {{request['id']}}", flush=True)
    if mode == "exit":
        sys.exit(3)
    elif mode == "out of order":
        say(json.dumps({{"id": request["id"] + 1, "ok": True, "result": {{}}}}))
    elif mode == "error":
        say(json.dumps({{"id": request["id"], "ok": False, "error": "no such net n9"}}))
    else:
        say("Error: something went wrong")
'''


@pytest.mark.parametrize("mode", ["exit", "out of order", "error", "not json"])
def test_broken_answer_stops_with_the_end_of_the_log(tmp_path, monkeypatch, mode):
    folder = tmp_path / "bin"
    folder.mkdir()
    script = folder / "openroad"
    script.write_text(FAKE.format(python=sys.executable))
    script.chmod(0o755)
    monkeypatch.setenv("PATH", f"{folder}:{os.environ['PATH']}")
    monkeypatch.setenv("FAKE_MODE", mode)
    work = tmp_path / "work"
    work.mkdir()
    worker = pool.Worker("func/slow", work)
    try:
        with pytest.raises(CheckFailed) as caught:
            worker.request("endpoints", timeout=30)
        assert "fake timer message before answer 1" in str(caught.value), str(caught.value)
    finally:
        worker.close(force=True)
