#!/usr/bin/env python3
"""One table of a judged block's figures, from signoff's report, the kit's antenna deck, the endpoint table and the database."""

import argparse
import collections
import json
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

CHECKS = ("slack", "electrical", "antenna", "routing", "placement", "equiv", "drc")
DENSITY = re.compile(r"^(AFil\.g\d?|GFil\.g|M\d\.[jk]|M\dFil\.[hk]|TM\d\.[cd]|LBE\.i|Slt\.i)$")
LAYERS = {"AFil": "Activ", "GFil": "GatPoly", "TM1": "TopMetal1", "TM2": "TopMetal2", "LBE": "LBE", "Slt": "Slit"}
ORFS_STEPS = ("5_1_grt", "5_2_route", "5_3_fillcell", "6_1_fill", "6_report")


class Unreadable(Exception):
    pass


def load_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}") from None


def check(report, name):
    result = report.get("checks", {}).get(name)
    if result is None:
        raise Unreadable(f"signoff's report has no check '{name}'")
    if result["status"] == "error" or any(item["status"] == "error" for item in result["items"]):
        texts = [item["text"] for item in result["items"] if item["status"] == "error"]
        raise Unreadable(f"signoff's check '{name}' could not run: {'; '.join(texts)[:300]}")
    return result


def item_count(item, pattern):
    """The count that an item's text begins with, for items that signoff words as 'N ...'."""
    if item["status"] == "pass" and not re.match(r"\d", item["text"]):
        return 0
    match = re.match(pattern, item["text"])
    if not match:
        raise Unreadable(f"cannot read a count from signoff's item {item['name']}: {item['text'][:120]!r}")
    return int(match[1])


def signoff_figures(report):
    figures = {}
    antenna = [item for item in check(report, "antenna")["items"] if item["name"] == "nets"]
    if len(antenna) != 1:
        raise Unreadable("signoff's antenna check has no item 'nets'")
    figures["antenna_nets_openroad"] = item_count(antenna[0], r"(\d+) nets break")

    drc = check(report, "drc")
    density, other = collections.Counter(), collections.Counter()
    for item in drc["items"]:
        if not item["name"].startswith("rule/"):
            continue
        rule = item["name"][5:]
        count = item_count(item, r"(\d+) of ")
        (density if DENSITY.match(rule) else other)[rule] += count
    if "drc_violations" not in drc["figures"]:
        raise Unreadable("signoff's drc check gives no drc_violations")
    figures["density_markers"] = dict(sorted(density.items()))
    figures["drc_markers"] = dict(sorted(other.items()))

    routing = check(report, "routing")
    if "router_violations" not in routing["figures"]:
        raise Unreadable("signoff's routing check gives no router_violations")
    figures["router_markers"] = routing["figures"]["router_violations"]["value"]
    figures["routing_items_failed"] = sorted(item["name"] for item in routing["items"] if item["status"] != "pass")

    electrical = collections.defaultdict(dict)
    for item in check(report, "electrical")["items"]:
        kind, _, scene = item["name"].partition("/")
        if kind in ("slew", "capacitance", "fanout"):
            electrical[kind][scene] = item_count(item, r"(\d+) pins over")
    for kind in ("slew", "capacitance", "fanout"):
        if not electrical[kind]:
            raise Unreadable(f"signoff's electrical check has no {kind} item")
    figures["electrical"] = {kind: dict(sorted(scenes.items())) for kind, scenes in electrical.items()}

    placement = check(report, "placement")["figures"]
    for name in ("cell_area_um2", "placed_cells", "utilisation_pct", "core_area_um2", "macro_area_um2"):
        if name not in placement:
            raise Unreadable(f"signoff's placement check gives no {name}")
        figures[name] = placement[name]["value"]
    figures["placement_status"] = check(report, "placement")["status"]
    figures["equiv_status"] = check(report, "equiv")["status"]
    check(report, "slack")
    return figures


def density_by_layer(rules):
    table = collections.defaultdict(dict)
    for rule, count in rules.items():
        stem = rule.split(".")[0]
        layer = LAYERS.get(stem) or re.sub(r"^M(\d)(Fil)?$", r"Metal\1", stem)
        table[layer][rule] = count
    return dict(sorted(table.items()))


def antenna_deck(path):
    """{rule: markers} from the kit deck's report database; a report that lists no rule was not written to its end."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}") from None
    categories = [element.findtext("name") for element in root.iter("category")]
    if not categories:
        raise Unreadable(f"{path} lists no antenna rule, so the deck did not run to its end")
    counts = collections.Counter({name.strip("'"): 0 for name in categories if name})
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in counts:
            raise Unreadable(f"{path}: a marker of the unknown rule {name!r}")
        counts[name] += 1
    return dict(sorted(counts.items()))


def endpoint_figures(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from None
    if not lines or lines[0] != "endpoint\tmode\tcorner\tsetup_slack\thold_slack":
        raise Unreadable(f"{path}: not an endpoint table")
    scenes = collections.defaultdict(lambda: {"setup": [], "hold": []})
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Unreadable(f"{path}:{number}: cannot be read")
        for check_name, text in (("setup", fields[3]), ("hold", fields[4])):
            if text:
                try:
                    value = float(text)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: {text!r} is no slack") from None
                if math.isnan(value):
                    raise Unreadable(f"{path}:{number}: the slack is not a number")
                scenes[f"{fields[1]}/{fields[2]}"][check_name].append(value)
    if not scenes:
        raise Unreadable(f"{path}: no endpoint")
    table = {}
    for scene, checks in sorted(scenes.items()):
        for check_name, slacks in checks.items():
            if not slacks:
                raise Unreadable(f"{path}: no {check_name} slack in {scene}")
            failing = [slack for slack in slacks if slack < 0]
            table[f"{scene}/{check_name}"] = {"wns": min(slacks), "tns": sum(failing), "failing": len(failing), "endpoints": len(slacks)}
    return table


def path_figures(path):
    """{name: {scene: {bound, slack, arrival, required, endpoint}}} from endpoint_slacks.py's path table."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}") from None
    if not lines or lines[0] != "path\tmode\tcorner\tbound\tslack\tarrival\trequired\tendpoint":
        raise Unreadable(f"{path}: not a path table")
    table = collections.defaultdict(dict)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            raise Unreadable(f"{path}:{number}: cannot be read")
        try:
            values = [float(field) for field in fields[4:7]]
        except ValueError:
            raise Unreadable(f"{path}:{number}: no time") from None
        if any(math.isnan(value) for value in values):
            raise Unreadable(f"{path}:{number}: a time is not a number")
        table[fields[0]][f"{fields[1]}/{fields[2]}"] = dict(zip(("slack", "arrival", "required"), values),
                                                          bound=fields[3], endpoint=fields[7])
    if not table:
        raise Unreadable(f"{path}: no path")
    return {name: dict(sorted(scenes.items())) for name, scenes in sorted(table.items())}


def database_figures(path):
    data = load_json(path)
    try:
        cells, vias = data["cells"], data["vias"]
        figures = {"std_cell_area_um2": cells["core"]["area_um2"], "std_cells": cells["core"]["count"],
                   "diodes": cells["diode"]["count"], "diode_area_um2": cells["diode"]["area_um2"],
                   "unrouted_nets": data["unrouted_nets"],
                   "vias": {layer: {"single": counts["single"], "double": counts["multi"]} for layer, counts in vias.items()}}
    except (KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no {error}") from None
    if not figures["vias"]:
        raise Unreadable(f"{path}: no via was counted")
    single = sum(counts["single"] for counts in figures["vias"].values())
    double = sum(counts["double"] for counts in figures["vias"].values())
    figures["double_cut_pct"] = 100 * double / (single + double)
    return figures


def run_times(folder):
    """Seconds of each stock step of the result: the flow's step logs, the baseline's own step table and the stage total."""
    folder = Path(folder)
    logs = Path(str(folder).replace("/results/", "/logs/"))
    reports = Path(str(folder).replace("/results/", "/reports/"))
    steps = reports / "baseline_steps.tsv"
    times = {}
    for step in ORFS_STEPS:
        log = logs / f"{step}.log"
        # the baseline routes in its own script, whose steps are timed in its table
        if not log.exists() or step == "5_2_route" and steps.exists():
            continue
        # GNU time gives hundredths of a second only below an hour (m:ss.ss, else h:mm:ss)
        match = re.search(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec", log.read_text(errors="replace"))
        if not match:
            raise Unreadable(f"{log} gives no elapsed time")
        times[step] = 3600 * int(match[1] or 0) + 60 * int(match[2]) + float(match[3])
    if steps.exists():
        lines = steps.read_text().splitlines()
        if not lines or lines[0] != "step\titeration\tseconds" or len(lines) < 2:
            raise Unreadable(f"{steps}: not a step table")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 3:
                raise Unreadable(f"{steps}: cannot read {line!r}")
            times[f"{fields[0]} {fields[1]}"] = float(fields[2])
    elif "5_2_route" not in times:
        raise Unreadable(f"{logs} holds no routing log")
    stamp = folder / "stage.json"
    if stamp.exists():
        times["stage total"] = load_json(stamp)["seconds"]
    return times


def number(value, digits=3):
    return f"{value:.{digits}f}" if isinstance(value, float) else str(value)


def markdown(figures):
    rows = [("OpenROAD antenna checker, violating nets", figures["antenna_nets_openroad"]),
            ("kit antenna deck, markers", sum(figures["antenna_deck"].values()))]
    rows += [(f"kit antenna deck, {rule}", count) for rule, count in figures["antenna_deck"].items() if count]
    density = figures["density_by_layer"]
    rows.append(("density markers, all layers", sum(sum(rules.values()) for rules in density.values())))
    rows += [(f"density markers, {layer} {rule}", count) for layer, rules in density.items() for rule, count in rules.items()]
    for layer, counts in figures["vias"].items():
        rows.append((f"signal vias {layer}, single / double cut", f"{counts['single']} / {counts['double']}"))
    rows.append(("double-cut share of signal vias (%)", figures["double_cut_pct"]))
    for scene, values in figures["timing"].items():
        rows.append((f"{scene} WNS / TNS (ns) / failing endpoints",
                     f"{values['wns']:.4f} / {values['tns']:.4f} / {values['failing']} of {values['endpoints']}"))
    for name, scenes in figures.get("paths", {}).items():
        for scene, values in scenes.items():
            rows.append((f"path {name}, {scene}: slack / arrival / required (ns), bound",
                         f"{values['slack']:.4f} / {values['arrival']:.4f} / {values['required']:.4f}, {values['bound']}"))
    for kind, scenes in figures["electrical"].items():
        rows.append((f"{kind} violations, worst scene", max(scenes.values())))
    rows += [("router DRC markers", figures["router_markers"]),
             ("KLayout DRC markers, other than density", sum(figures["drc_markers"].values()))]
    rows += [(f"KLayout DRC markers, {rule}", count) for rule, count in figures["drc_markers"].items()]
    rows += [("standard-cell area without fill, decap, tap, diodes and macros (um2)", figures["std_cell_area_um2"]),
             ("standard cells", figures["std_cells"]),
             ("signoff cell_area_um2 (with diodes)", figures["cell_area_um2"]),
             ("signoff utilisation_pct (cells and macros over the core)", figures["utilisation_pct"]),
             ("antenna diodes / area (um2)", f"{figures['diodes']} / {figures['diode_area_um2']:.2f}"),
             ("signoff placement / equiv", f"{figures['placement_status']} / {figures['equiv_status']}")]
    rows += [(f"run time {step} (s)", seconds) for step, seconds in figures.get("run_times", {}).items()]
    lines = ["| figure | value |", "| --- | --- |"] + [f"| {name} | {number(value)} |" for name, value in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="signoff's report.json")
    parser.add_argument("--antenna", required=True, help="the kit antenna deck's .lyrdb")
    parser.add_argument("--endpoints", required=True, help="the endpoint table of endpoint_slacks.py")
    parser.add_argument("--database", required=True, help="the JSON of db_figures.py")
    parser.add_argument("--run", help="the flow's results folder of the block, for run times")
    parser.add_argument("--paths", help="the path table of endpoint_slacks.py")
    parser.add_argument("--out", required=True, type=Path, help="stem of the .md and .json to write")
    options = parser.parse_args()
    try:
        report = load_json(options.report)
        figures = signoff_figures(report)
        figures["density_by_layer"] = density_by_layer(figures["density_markers"])
        figures["antenna_deck"] = antenna_deck(options.antenna)
        figures["timing"] = endpoint_figures(options.endpoints)
        if options.paths:
            figures["paths"] = path_figures(options.paths)
        figures.update(database_figures(options.database))
        if options.run:
            figures["run_times"] = run_times(options.run)
    except Unreadable as error:
        sys.exit(f"summary: {error}")
    figures["verdict"] = report.get("verdict")
    options.out.with_suffix(".json").write_text(json.dumps(figures, indent=1) + "\n")
    options.out.with_suffix(".md").write_text(markdown(figures))
    print(markdown(figures), end="")


if __name__ == "__main__":
    main()
