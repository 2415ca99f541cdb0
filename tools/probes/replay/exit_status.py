#!/usr/bin/env python3
"""Exit status and output folders of trefoil on the tiny block: output folders that finish
and replay must refuse, a check that fails inside a stage, and the version string.

tools/probes/replay/exit_status.py WORK

Prints one line per case and exits 1 when a case differs from the reference manual."""
import filecmp
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "tests" / "cases" / "unit"))

import settings  # noqa: E402
import tiny_block  # noqa: E402

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / \
    "tech" / "drc"
RESULTS = ("changes.jsonl", "report.json", "report.txt", "replay.json", "tiny.odb", "tiny.def",
           "tiny.v")

work = Path(sys.argv[1]).resolve()
shutil.rmtree(work, ignore_errors=True)
tiny_block.write(work)
(work / "empty.drc").write_text("")


def settings_file(output, deck=DECKS / "ihp-sg13g2.drc"):
    data = tiny_block.settings_data(output)
    data["kit"]["drc_deck"] = str(deck)
    data["kit"]["antenna_deck"] = str(DECKS / "rule_decks" / "antenna.drc")
    return settings.write(work, data, f"{output}.toml")


def trefoil(*arguments):
    result = subprocess.run([str(ROOT / "bin" / "trefoil"), *map(str, arguments)], cwd=work,
                            capture_output=True, text=True, timeout=900)
    lines = [line for line in result.stderr.splitlines() if line.strip()]
    return result.returncode, lines[-1] if lines else "", result.stdout.strip().splitlines()


def snapshot(folder):
    return {path.name: path.read_bytes() for path in Path(folder).iterdir() if path.is_file()}


misses = []


def case(name, got, wanted, detail=""):
    print(f"{'ok  ' if got == wanted else 'MISS'} {name}: {got}{' ' + detail if detail else ''}")
    if got != wanted:
        misses.append(name)


status, last, _ = trefoil("finish", settings_file("finish"))
case("finish on the tiny block", status, 0, last)
finished = snapshot(work / "finish")

# a copy of the list elsewhere, replayed without --output into the finished run's folder
(work / "copied").mkdir()
shutil.copy(work / "finish" / "changes.jsonl", work / "copied" / "changes.jsonl")
status, last, _ = trefoil("replay", settings_file("finish"), "copied/changes.jsonl")
case("replay into a finished run's folder", status, 2, last)
case("  that folder unchanged", snapshot(work / "finish") == finished, True)

status, last, _ = trefoil("replay", settings_file("finish"), "finish/changes.jsonl")
case("replay into the list's own folder", status, 2, last)

(work / "foreign").mkdir()
shutil.copy(work / "finish" / "changes.jsonl", work / "foreign" / "changes.jsonl")
status, last, _ = trefoil("replay", settings_file("foreign"), "copied/changes.jsonl")
case("replay into a folder holding a list that no replay wrote", status, 2, last)

status, last, _ = trefoil("finish", settings_file("finish"), "--replay", "finish/changes.jsonl")
case("finish --replay with the list in its own output folder", status, 2, last)
case("  that folder unchanged", snapshot(work / "finish") == finished, True)

for attempt in ("replay into a new folder", "replay again into that replay's folder"):
    status, last, out = trefoil("replay", settings_file("replayed"), "copied/changes.jsonl")
    case(attempt, status, 0, out[-1] if out else last)

# a DRC deck that stops at once fails closing's check: status 3, no result left
shutil.copytree(work / "finish", work / "failing")
status, last, _ = trefoil("finish", settings_file("failing", work / "empty.drc"))
case("finish whose closing DRC check fails", status, 3, last)
case("  its message", last.startswith("trefoil: error: check failed:"), True)
left = sorted(name for name in RESULTS if (work / "failing" / name).exists())
case("  results left in its folder (an earlier finish's included)", left, [])
case("  its log kept", (work / "failing" / "trefoil.log").is_file(), True)

status, last, out = trefoil("--version")
case("version", out[-1] if out else last, "trefoil 2.1.0")

print(f"{len(misses)} missed" if misses else "every case as specified")
sys.exit(1 if misses else 0)
