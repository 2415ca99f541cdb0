import csv
import shutil
import subprocess
import sys

import pytest

from conftest import ROOT

LIMIT = '''def over_limit(value):
    limit = 3
    return value > limit


def unused(value):
    return value * 7


def total():
    value = (1 +
             2)
    return value
'''

CHECK = '''import sys
sys.path.insert(0, ".")
from limit import over_limit
assert over_limit(4) and not over_limit(3)
'''

CLOCKS = "create_clock -name core -period 10 [get_ports clk]\n"

CHECK_CLOCKS = '''import sys
assert "-period 10 " in open("clocks.sdc").read()
'''


@pytest.fixture
def project(tmp_path):
    """A copy of the fault tools in a small project of their own, with a target and a check."""
    root = tmp_path / "project"
    (root / "tools").mkdir(parents=True)
    shutil.copytree(ROOT / "tools" / "faults", root / "tools" / "faults",
                    ignore=shutil.ignore_patterns("__pycache__"))
    (root / "limit.py").write_text(LIMIT)
    (root / "check_limit.py").write_text(CHECK)
    (root / "clocks.sdc").write_text(CLOCKS)
    (root / "check_clocks.py").write_text(CHECK_CLOCKS)
    return root


def draw(project, table, *draws, seed=1):
    command = [sys.executable, str(project / "tools" / "faults" / "draw.py"),
               "--table", str(table), "--seed", str(seed)]
    for target, count, check in draws:
        command += ["--draw", target, str(count), check]
    return subprocess.run(command, capture_output=True, text=True, cwd=project, timeout=60)


def plant(project, table):
    return subprocess.run([sys.executable, str(project / "tools" / "faults" / "plant.py"),
                           "--table", str(table)],
                          capture_output=True, text=True, cwd=project, timeout=300)


def rows(table):
    with open(table) as stream:
        return list(csv.DictReader(stream))


def write_rows(table, items, target="limit.py", check="check_limit.py"):
    fields = ["id", "file", "line", "text", "operator", "check", "status", "note"]
    with open(table, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        for number, (text, operator) in enumerate(items, start=1):
            writer.writerow({"id": f"F{number:03d}", "file": target, "line": "",
                             "text": text, "operator": operator,
                             "check": f"{sys.executable} {check}",
                             "status": "active", "note": ""})


def test_draw_picks_lines_of_the_target(project):
    table = project / "faults.csv"
    result = draw(project, table, ("limit.py", 2, "python3 check_limit.py"))
    assert result.returncode == 0, result.stderr
    drawn = rows(table)
    assert len(drawn) == 2
    source = LIMIT.splitlines()
    for row in drawn:
        assert row["file"] == "limit.py"
        assert row["text"] in (line.strip() for line in source)
        assert source[int(row["line"]) - 1].strip() == row["text"]
        assert row["status"] == "active"
    assert len({row["id"] for row in drawn}) == 2


def test_draw_takes_each_line_once(project):
    table = project / "faults.csv"
    draw(project, table, ("limit.py", 10, "python3 check_limit.py"))
    texts = [row["text"] for row in rows(table)]
    assert texts and len(texts) == len(set(texts))


def test_later_draws_only_add_rows(project):
    table = project / "faults.csv"
    draw(project, table, ("limit.py", 1, "python3 check_limit.py"), seed=3)
    first = rows(table)
    draw(project, table, ("limit.py", 1, "python3 check_limit.py"), seed=4)
    second = rows(table)
    assert second[:len(first)] == first
    assert len(second) == len(first) + 1
    assert second[-1]["text"] != first[0]["text"]


def test_draw_within_a_function_takes_only_its_lines(project):
    table = project / "faults.csv"
    draw(project, table, ("limit.py::over_limit", 10, "python3 check_limit.py"))
    drawn = rows(table)
    assert drawn
    assert {row["text"] for row in drawn} <= {"limit = 3", "return value > limit"}
    assert all(row["file"] == "limit.py" and "over_limit" in row["note"] for row in drawn)


def test_draw_within_an_unknown_function_fails(project):
    table = project / "faults.csv"
    result = draw(project, table, ("limit.py::missing", 1, "python3 check_limit.py"))
    assert result.returncode != 0
    assert not table.exists()


def test_plant_reports_a_caught_and_a_missed_fault(project):
    table = project / "faults.csv"
    write_rows(table, [("return value > limit", "compare_flip"),
                       ("return value * 7", "const_shift")])
    result = plant(project, table)
    lines = result.stdout.splitlines()
    assert any(line.startswith("F001") and ": caught:" in line for line in lines), result.stdout
    assert any(line.startswith("F002") and ": missed:" in line for line in lines), result.stdout
    assert result.returncode == 1


def test_plant_passes_when_every_fault_is_caught(project):
    table = project / "faults.csv"
    write_rows(table, [("return value > limit", "compare_flip"), ("limit = 3", "const_shift"),
                       ("limit = 3", "drop_statement")])
    result = plant(project, table)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 passed, 0 failed" in result.stdout


def test_plant_catches_a_fault_in_constraints(project):
    table = project / "faults.csv"
    write_rows(table, [(CLOCKS.strip(), "number_scale")], "clocks.sdc", "check_clocks.py")
    result = plant(project, table)
    assert result.returncode == 0, result.stdout + result.stderr
    assert ": caught:" in result.stdout
    assert (project / "clocks.sdc").read_text() == CLOCKS


def test_plant_follows_a_moved_line(project):
    table = project / "faults.csv"
    write_rows(table, [("return value > limit", "compare_flip")])
    (project / "limit.py").write_text("import math\n\n\n" + LIMIT)
    result = plant(project, table)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "line 6" in result.stdout


def test_plant_leaves_the_project_untouched(project):
    table = project / "faults.csv"
    write_rows(table, [("return value > limit", "compare_flip")])
    plant(project, table)
    assert (project / "limit.py").read_text() == LIMIT


@pytest.mark.parametrize("case", ["empty", "header only", "line gone", "unknown operator",
                                  "missing column", "not compiling"])
def test_plant_fails_on_a_bad_table(project, case):
    table = project / "faults.csv"
    if case == "empty":
        table.write_text("")
    elif case == "header only":
        write_rows(table, [])
    elif case == "line gone":
        write_rows(table, [("raise SystemExit(42)", "compare_flip")])
    elif case == "unknown operator":
        write_rows(table, [("return value > limit", "swap_everything")])
    elif case == "missing column":
        table.write_text("id,file,text\nF001,limit.py,return value > limit\n")
    elif case == "not compiling":
        write_rows(table, [("value = (1 +", "drop_statement")])
    result = plant(project, table)
    assert result.returncode != 0, result.stdout
    assert ": caught:" not in result.stdout
    if case == "not compiling":
        assert ": no_build:" in result.stdout
