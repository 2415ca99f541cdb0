"""Compare the tool's timing workers with the judge's own sessions, endpoint by endpoint.

Run inside openroad -python from the project's root:
    openroad -python -no_splash -exit tools/probes/timing/correlate.py SETTINGS JUDGE_TIMING OUT \
        [--corner NAME=JUDGE_CORNER ...] [--odb LAYOUT]
--odb times another database of the same block (a finished one) in place of the settings' own.
JUDGE_TIMING is signoff's timing folder (it holds MODE/CORNER/sta.tsv)."""

import argparse
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

import openroad  # noqa: E402

# open_block drops its last reference to the Tech object, which frees the database with it
kept = []
original_tech = openroad.Tech


def kept_tech(*arguments):
    tech = original_tech(*arguments)
    kept.append(tech)
    return tech


openroad.Tech = kept_tech

from trefoil import cli  # noqa: E402


def judge_table(path):
    """Worst slack of each endpoint over the judge's path groups, by side."""
    found = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        side, pin, slack = fields[1], fields[5], float(fields[4])
        index = 0 if side == "max" else 1
        pair = found.setdefault(pin, [None, None])
        pair[index] = slack if pair[index] is None else min(pair[index], slack)
    return found


def compare(ours, theirs):
    keys = set(ours) | set(theirs)
    largest = [0.0, 0.0]
    where = [None, None]
    compared = [0, 0]
    unmatched = []
    for pin in sorted(keys):
        mine = ours.get(pin, (None, None))
        judge = theirs.get(pin, (None, None))
        for index in (0, 1):
            a, b = mine[index], judge[index]
            if (a is None) != (b is None):
                unmatched.append((pin, "setup" if index == 0 else "hold", a, b))
                continue
            if a is None:
                continue
            compared[index] += 1
            if abs(a - b) > largest[index]:
                largest[index], where[index] = abs(a - b), pin
    return compared, largest, where, unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings")
    parser.add_argument("judge_timing")
    parser.add_argument("out")
    parser.add_argument("--corner", action="append", default=[], help="settings corner=judge corner")
    parser.add_argument("--odb")
    arguments = parser.parse_args()
    if arguments.odb:
        load = cli.config.load
        layout = Path(arguments.odb).resolve()
        if not layout.is_file():
            print(f"correlate: {layout} does not exist", file=sys.stderr)
            return 1

        def load_other(path):
            settings = load(path)
            settings.odb = layout
            return settings
        cli.config.load = load_other
    corners = dict(item.split("=", 1) for item in arguments.corner)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    started = time.monotonic()
    context = cli.prepare(arguments.settings)
    judge = context.timing
    judge.start()
    seconds = time.monotonic() - started
    rows = []
    failed = False
    for scene in context.settings.scenes:
        name = scene.name
        folder = Path(arguments.judge_timing) / scene.mode.name / corners.get(scene.corner.name, scene.corner.name)
        theirs = judge_table(folder / "sta.tsv")
        ours = judge.start_tables["blind"][name]
        compared, largest, where, unmatched = compare(ours, theirs)
        failed |= bool(unmatched) or not theirs or max(largest) > 1e-6
        rows.append({"scene": name, "judge": str(folder), "setup_compared": compared[0],
                     "hold_compared": compared[1], "setup_largest_ns": largest[0], "setup_at": where[0],
                     "hold_largest_ns": largest[1], "hold_at": where[1], "unmatched": unmatched[:20],
                     "unmatched_count": len(unmatched), "ours": judge.points[name]["start"]})
        print(f"{name}: {compared[0]} setup and {compared[1]} hold checks, largest difference "
              f"{largest[0] * 1000:.6f} ps setup, {largest[1] * 1000:.6f} ps hold, {len(unmatched)} unmatched")
    summary = judge.summary()
    judge.close()
    (out / "correlation.json").write_text(json.dumps({"rows": rows, "start_seconds": round(seconds, 1),
                                                      "workers": summary["workers"]}, indent=1) + "\n")
    print(f"start {seconds:.1f} s")
    print("SAME AS JUDGE" if not failed else "DIFFERS FROM JUDGE")
    return 1 if failed else 0


sys.exit(main())
