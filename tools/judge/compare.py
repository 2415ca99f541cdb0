#!/usr/bin/env python3
"""Compares two endpoint slack tables (A before, B after): newly failing endpoints, WNS and TNS per scene, B's TNS cost.

The TNS cost is TNS(A) - TNS(B), positive where B is worse. Slack lost sums every endpoint's decrease, failing or not."""

import argparse
import json
import math
import sys
from pathlib import Path

FIELDS = ["endpoint", "mode", "corner", "setup_slack", "hold_slack"]
CHECKS = {"setup": "setup_slack", "hold": "hold_slack"}


class Unreadable(Exception):
    pass


def read_table(path):
    """{(mode, corner): {endpoint: {setup: slack or None, hold: slack or None}}}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from None
    if not lines or lines[0].split("\t") != FIELDS:
        raise Unreadable(f"{path}: the header is not {' '.join(FIELDS)}")
    scenes = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(FIELDS)}")
        values = {}
        for check, column in CHECKS.items():
            text = fields[FIELDS.index(column)]
            try:
                values[check] = float(text) if text else None
            except ValueError:
                raise Unreadable(f"{path}:{number}: {column} {text!r} is no number") from None
            if values[check] is not None and math.isnan(values[check]):
                raise Unreadable(f"{path}:{number}: {column} is not a number")
        if values["setup"] is None and values["hold"] is None:
            raise Unreadable(f"{path}:{number}: the endpoint has neither a setup nor a hold slack")
        endpoints = scenes.setdefault((fields[1], fields[2]), {})
        if fields[0] in endpoints:
            raise Unreadable(f"{path}:{number}: {fields[0]} is listed twice in {fields[1]}/{fields[2]}")
        endpoints[fields[0]] = values
    if not scenes:
        raise Unreadable(f"{path}: no endpoint")
    return scenes


def totals(endpoints, check):
    slacks = [values[check] for values in endpoints.values() if values[check] is not None]
    failing = [slack for slack in slacks if slack < 0]
    return {"wns": min(slacks) if slacks else None, "tns": sum(failing), "failing": len(failing), "timed": len(slacks)}


def compare(before, after):
    if before.keys() != after.keys():
        raise Unreadable(f"the tables time different scenes: {sorted(before)} and {sorted(after)}")
    result = {"scenes": [], "newly_failing": [], "lost": []}
    for scene in sorted(before):
        mode, corner = scene
        row = {"mode": mode, "corner": corner}
        for check in CHECKS:
            a, b = totals(before[scene], check), totals(after[scene], check)
            losses = [values[check] - after[scene][endpoint][check] for endpoint, values in before[scene].items()
                      if values[check] is not None and endpoint in after[scene] and after[scene][endpoint][check] is not None]
            row[check] = {"before": a, "after": b, "tns_cost": a["tns"] - b["tns"],
                          "slack_lost": sum(loss for loss in losses if loss > 0), "worst_loss": max(losses, default=0.0)}
        result["scenes"].append(row)
        for endpoint, values in sorted(before[scene].items()):
            other = after[scene].get(endpoint)
            for check in CHECKS:
                if values[check] is None:
                    continue
                if other is None or other[check] is None:
                    result["lost"].append({"mode": mode, "corner": corner, "endpoint": endpoint, "check": check})
                elif values[check] >= 0 > other[check]:
                    result["newly_failing"].append({"mode": mode, "corner": corner, "endpoint": endpoint, "check": check,
                                                    "before": values[check], "after": other[check]})
    return result


def number(value):
    return "n/a" if value is None else f"{value:.4f}"


def report(result, names):
    lines = [f"| mode | corner | check | WNS {names[0]} | WNS {names[1]} | TNS {names[0]} | TNS {names[1]} | "
             f"TNS cost of {names[1]} | failing {names[0]} | failing {names[1]} | slack lost | worst loss |",
             "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    for row in result["scenes"]:
        for check in CHECKS:
            a, b = row[check]["before"], row[check]["after"]
            lines.append(f"| {row['mode']} | {row['corner']} | {check} | {number(a['wns'])} | {number(b['wns'])} | "
                         f"{number(a['tns'])} | {number(b['tns'])} | {number(row[check]['tns_cost'])} | {a['failing']} | {b['failing']} | "
                         f"{number(row[check]['slack_lost'])} | {number(row[check]['worst_loss'])} |")
    lines += ["", f"Endpoints that pass in {names[0]} and fail in {names[1]}: {len(result['newly_failing'])}"]
    for entry in result["newly_failing"][:50]:
        lines.append(f"- {entry['mode']}/{entry['corner']} {entry['check']} {entry['endpoint']}: "
                     f"{entry['before']:.4f} to {entry['after']:.4f} ns")
    if len(result["newly_failing"]) > 50:
        lines.append(f"- and {len(result['newly_failing']) - 50} more")
    if result["lost"]:
        lines += ["", f"Endpoints timed in {names[0]} and not in {names[1]}: {len(result['lost'])}"]
        lines += [f"- {entry['mode']}/{entry['corner']} {entry['check']} {entry['endpoint']}" for entry in result["lost"][:20]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="table A")
    parser.add_argument("after", help="table B")
    parser.add_argument("--names", default="A,B", help="labels of A and B, with a comma between")
    parser.add_argument("--json", type=Path, help="also write the comparison as JSON")
    options = parser.parse_args()
    names = options.names.split(",")
    if len(names) != 2:
        sys.exit("compare: --names takes two labels")
    try:
        result = compare(read_table(options.before), read_table(options.after))
    except Unreadable as error:
        sys.exit(f"compare: {error}")
    if options.json:
        options.json.write_text(json.dumps(result, indent=1) + "\n")
    print(report(result, names), end="")
    # an endpoint that B no longer times is an error, never a pass
    if result["lost"]:
        sys.exit(f"compare: {len(result['lost'])} endpoints of {names[0]} are not timed in {names[1]}")


if __name__ == "__main__":
    main()
