import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "unit"
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(CASES))


def need_tool(name):
    if shutil.which(name) is None:
        pytest.fail(f"{name} is not on the PATH")


@pytest.fixture
def inputs(tmp_path):
    import settings

    return settings.make_inputs(tmp_path / "inputs")


SCRIPTS = ROOT / "tests" / "unit" / "openroad"


def openroad_result(script, *arguments, cwd=None, timeout=300):
    """The RESULT line of a script run inside openroad -python; its failure fails the test."""
    need_tool("openroad")
    environment = dict(os.environ, PYTHONPATH=f"{ROOT}:{CASES}:{SCRIPTS}",
                       PYTHONDONTWRITEBYTECODE="1")
    command = ["openroad", "-python", "-no_splash", "-threads", "2", "-exit",
               str(SCRIPTS / script), *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=cwd, timeout=timeout,
                            env=environment, errors="replace")
    found = [line for line in result.stdout.splitlines() if line.startswith("RESULT ")]
    if result.returncode != 0 or len(found) != 1:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-30:])
        pytest.fail(f"{script} exited {result.returncode} without one RESULT line:\n{tail}")
    return json.loads(found[0][len("RESULT "):])


def run_trefoil(*arguments, cwd, timeout=600, tools=("openroad",)):
    """bin/trefoil in a process of its own; its result is the caller's to judge."""
    for tool in tools:
        need_tool(tool)
    return subprocess.run([str(ROOT / "bin" / "trefoil"), *map(str, arguments)],
                          capture_output=True, text=True, cwd=cwd, timeout=timeout,
                          env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"), errors="replace")


def known_failures():
    listed = {}
    path = ROOT / "tests" / "known_failures.txt"
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            test, _, reason = line.partition("  ")
            listed[test.strip()] = reason.strip()
    return listed


def pytest_collection_modifyitems(config, items):
    listed = known_failures()
    seen = set()
    for item in items:
        reason = listed.get(item.nodeid)
        if reason is not None:
            seen.add(item.nodeid)
            item.add_marker(pytest.mark.xfail(strict=True, reason=f"known issue: {reason}"))
    stale = sorted(set(listed) - seen)
    if stale and not config.getoption("-k") and not config.args[1:]:
        raise pytest.UsageError(f"known_failures.txt lists tests that do not exist: {stale[0]}")
