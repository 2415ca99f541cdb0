#!/usr/bin/env python3
"""Times every endpoint of a judged layout, one fresh OpenROAD process for each mode and corner."""

import argparse
import concurrent.futures
import json
import math
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FIELDS = ("endpoint", "mode", "corner", "setup_slack", "hold_slack")


class Failed(Exception):
    pass


def sessions(signoff):
    """(mode, corner, head) for each timing session that signoff ran; head holds its ::so variables."""
    found = []
    for script in sorted(signoff.glob("timing/*/*/sta.tcl")):
        lines = script.read_text().splitlines()
        head = [line for line in lines if line.startswith("set ::so::")]
        names = {re.match(r"set ::so::(\w+)", line)[1] for line in head}
        missing = {"libs", "odb", "spef", "sdc", "vars", "root", "helper"} - names
        if missing:
            raise Failed(f"{script} sets no ::so::{sorted(missing)[0]}")
        found.append((script.parent.parent.name, script.parent.name, head))
    if not found:
        raise Failed(f"{signoff} holds no timing session (timing/MODE/CORNER/sta.tcl); run signoff with the timing checks first")
    return found


def time_one(mode, corner, head, folder):
    folder.mkdir(parents=True, exist_ok=True)
    rows = folder / f"{mode}.{corner}.rows"
    script = folder / f"{mode}.{corner}.tcl"
    log = folder / f"{mode}.{corner}.log"
    rows.unlink(missing_ok=True)
    body = (HERE / "endpoint_slacks.tcl").read_text()
    script.write_text("\n".join(["namespace eval ::so {}", "namespace eval ::judge {}", *head,
                                 f"set ::judge::rows {{{rows}}}",
                                 "if {[catch {", body, "} message]} { puts \"Error: $message\"; exit 1 }",
                                 'puts "SESSION FINISHED"', ""]))
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3 * 3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"{mode}/{corner}: {error}") from None
    log.write_text(result.stdout + result.stderr)
    if result.returncode or "SESSION FINISHED" not in result.stdout:
        raise Failed(f"{mode}/{corner}: the timing session failed, see {log}")
    return read_rows(rows, f"{mode}/{corner}")


def read_rows(path, label):
    """{endpoint: {max: slack, min: slack}}, the worst of each endpoint's checks on each side."""
    if not path.exists():
        raise Failed(f"{label}: {path} was not written")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failed(f"{label}: {path} is cut off")
    slacks = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("max", "min"):
            raise Failed(f"{label}: {path}:{number} cannot be read: {line!r}")
        try:
            value = float(fields[3])
        except ValueError:
            raise Failed(f"{label}: {path}:{number} has no slack: {line!r}") from None
        if math.isnan(value):
            raise Failed(f"{label}: {path}:{number} has no slack: {line!r}")
        sides = slacks.setdefault(fields[4], {})
        sides[fields[0]] = min(value, sides.get(fields[0], value))
    return slacks


def agree(report, results):
    """The worst slack of each scene must equal signoff's own figure, or the two sessions did not time the same thing."""
    try:
        figures = json.loads(report.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failed(f"cannot read signoff's figures from {report}: {error}") from None
    for (mode, corner), slacks in sorted(results.items()):
        for side, word in (("max", "setup"), ("min", "hold")):
            name = f"{word}_slack_{mode}_{corner}_ns"
            if name not in figures:
                raise Failed(f"{report} gives no {name}")
            mine = min(sides[side] for sides in slacks.values() if side in sides)
            if abs(mine - figures[name]) > 1e-4:
                raise Failed(f"{mode}/{corner}: worst {word} slack {mine:.6f} ns, and signoff's {figures[name]:.6f} ns "
                             "(was the SDC changed after signoff ran?)")


def write_table(path, results):
    with open(path, "w") as table:
        table.write("\t".join(FIELDS) + "\n")
        for (mode, corner), slacks in sorted(results.items()):
            for endpoint in sorted(slacks):
                sides = slacks[endpoint]
                values = [f"{sides[side]:.6f}" if side in sides else "" for side in ("max", "min")]
                table.write("\t".join([endpoint, mode, corner, *values]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="signoff's --out folder of a run with the timing checks")
    parser.add_argument("table", type=Path, help="TSV to write: endpoint, mode, corner, setup_slack, hold_slack")
    parser.add_argument("-j", type=int, default=4, help="sessions at once")
    options = parser.parse_args()
    try:
        found = sessions(options.signoff)
        folder = options.table.parent / "endpoint_sessions"
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.j)) as pool:
            futures = {(mode, corner): pool.submit(time_one, mode, corner, head, folder) for mode, corner, head in found}
            results = {key: future.result() for key, future in futures.items()}
        agree(options.signoff / "report.json", results)
    except Failed as error:
        sys.exit(f"endpoint_slacks: {error}")
    write_table(options.table, results)
    for (mode, corner), slacks in sorted(results.items()):
        setup = [sides["max"] for sides in slacks.values() if "max" in sides]
        hold = [sides["min"] for sides in slacks.values() if "min" in sides]
        print(f"{mode}/{corner}: {len(slacks)} endpoints, setup WNS {min(setup):.4f} ns, hold WNS {min(hold):.4f} ns")


if __name__ == "__main__":
    main()
