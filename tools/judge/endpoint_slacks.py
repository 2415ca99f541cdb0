#!/usr/bin/env python3
"""Times every endpoint of a judged layout, and any named paths, one fresh OpenROAD process for each mode and corner."""

import argparse
import concurrent.futures
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
FIELDS = ("endpoint", "mode", "corner", "setup_slack", "hold_slack")
PATH_FIELDS = ("path", "mode", "corner", "bound", "slack", "arrival", "required", "endpoint")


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


def read_paths(path):
    """[(name, from, to)] of a paths file: [[path]] tables with a name, input ports (from) and pins (to)."""
    try:
        entries = tomllib.loads(Path(path).read_text()).get("path")
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        raise Failed(f"{path}: {error}") from None
    if not entries or not isinstance(entries, list):
        raise Failed(f"{path} names no [[path]]")
    found = []
    for entry in entries:
        values = [entry.get(key) if isinstance(entry, dict) else None for key in ("name", "from", "to")]
        if not all(isinstance(value, str) and value and re.fullmatch(r"[^\t\n{}]+", value) for value in values):
            raise Failed(f"{path}: each [[path]] needs a name, from and to, without tabs or braces")
        if values[0] in [name for name, _, _ in found]:
            raise Failed(f"{path}: the path {values[0]!r} is named twice")
        found.append(tuple(values))
    return found


def time_one(mode, corner, head, folder, paths=()):
    folder.mkdir(parents=True, exist_ok=True)
    rows = folder / f"{mode}.{corner}.rows"
    path_rows = folder / f"{mode}.{corner}.paths"
    script = folder / f"{mode}.{corner}.tcl"
    log = folder / f"{mode}.{corner}.log"
    rows.unlink(missing_ok=True)
    path_rows.unlink(missing_ok=True)
    body = (HERE / "endpoint_slacks.tcl").read_text()
    listed = " ".join("{" + " ".join("{" + value + "}" for value in path) + "}" for path in paths)
    script.write_text("\n".join(["namespace eval ::so {}", "namespace eval ::judge {}", *head,
                                 f"set ::judge::rows {{{rows}}}", f"set ::judge::path_rows {{{path_rows}}}",
                                 f"set ::judge::paths [list {listed}]",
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
    return read_rows(rows, f"{mode}/{corner}"), read_path_rows(path_rows, f"{mode}/{corner}", [name for name, _, _ in paths])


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


def read_path_rows(path, label, names):
    """{name: (bound, slack, arrival, required, endpoint)} of each named path; a path that is not timed fails."""
    if not path.exists():
        raise Failed(f"{label}: {path} was not written")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failed(f"{label}: {path} is cut off")
    found = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] == "path" and fields[2] == "none":
            raise Failed(f"{label}: no timed path for {fields[1]!r}")
        if len(fields) != 7 or fields[0] != "path" or fields[2] not in ("max_delay", "clock"):
            raise Failed(f"{label}: {path}:{number} cannot be read: {line!r}")
        try:
            values = [float(field) for field in fields[3:6]]
        except ValueError:
            raise Failed(f"{label}: {path}:{number} has no time: {line!r}") from None
        if any(math.isnan(value) for value in values):
            raise Failed(f"{label}: {path}:{number} has no time: {line!r}")
        if fields[1] in found:
            raise Failed(f"{label}: {path}:{number} gives {fields[1]!r} again")
        found[fields[1]] = (fields[2], *values, fields[6])
    if sorted(found) != sorted(names):
        raise Failed(f"{label}: {path} gives the paths {sorted(found)}, not {sorted(names)}")
    return found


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


def write_path_table(path, results):
    with open(path, "w") as table:
        table.write("\t".join(PATH_FIELDS) + "\n")
        for (mode, corner), found in sorted(results.items()):
            for name, (bound, slack, arrival, required, endpoint) in sorted(found.items()):
                table.write("\t".join([name, mode, corner, bound, f"{slack:.6f}", f"{arrival:.6f}", f"{required:.6f}",
                                       endpoint]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="signoff's --out folder of a run with the timing checks")
    parser.add_argument("table", type=Path, help="TSV to write: endpoint, mode, corner, setup_slack, hold_slack")
    parser.add_argument("-j", type=int, default=4, help="sessions at once")
    parser.add_argument("--paths", type=Path, help="TOML of [[path]] tables (name, from ports, to pins) to time too")
    parser.add_argument("--path-table", type=Path, help="TSV to write for --paths: path, mode, corner, bound, slack, "
                        "arrival, required, endpoint")
    options = parser.parse_args()
    if (options.paths is None) != (options.path_table is None):
        parser.error("--paths and --path-table go together")
    try:
        paths = read_paths(options.paths) if options.paths else []
        found = sessions(options.signoff)
        folder = options.table.parent / "endpoint_sessions"
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.j)) as pool:
            futures = {(mode, corner): pool.submit(time_one, mode, corner, head, folder, paths)
                       for mode, corner, head in found}
            timed = {key: future.result() for key, future in futures.items()}
        results = {key: slacks for key, (slacks, _) in timed.items()}
        agree(options.signoff / "report.json", results)
    except Failed as error:
        sys.exit(f"endpoint_slacks: {error}")
    write_table(options.table, results)
    if options.path_table:
        write_path_table(options.path_table, {key: found for key, (_, found) in timed.items()})
    for (mode, corner), slacks in sorted(results.items()):
        setup = [sides["max"] for sides in slacks.values() if "max" in sides]
        hold = [sides["min"] for sides in slacks.values() if "min" in sides]
        print(f"{mode}/{corner}: {len(slacks)} endpoints, setup WNS {min(setup):.4f} ns, hold WNS {min(hold):.4f} ns")


if __name__ == "__main__":
    main()
