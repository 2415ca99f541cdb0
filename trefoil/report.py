import json
import os
import time
from collections import Counter
from dataclasses import asdict
from pathlib import Path

FORMAT = "trefoil-report/1"
LONG = 16
REQUIRED = ("stages", "timing", "antenna", "vias", "density", "diodes", "parasitics", "leftovers")


def build(context, command):
    changes = context.changes.records
    stages = []
    for clock in context.clocks:
        counts = Counter(r.status for r in changes if r.stage == clock.name)
        stages.append({
            "name": clock.name,
            "seconds": round(clock.seconds - clock.reroute_seconds, 1),
            "reroute_seconds": round(clock.reroute_seconds, 1),
            "applied": counts.get("applied", 0),
            "undone": counts.get("undone", 0),
            "rejected": counts.get("rejected", 0),
        })
    figures = context.figures
    return {
        "format": FORMAT,
        "block": context.settings.name,
        "settings": str(context.settings.path),
        "command": command,
        "stages": stages,
        "run_time": run_time(context, stages),
        "router": figures.get("router") or [],
        "timing": figures.get("timing"),
        "antenna": figures.get("antenna"),
        "vias": figures.get("vias"),
        "density": figures.get("density"),
        "diodes": figures.get("diodes"),
        "parasitics": figures.get("parasitics"),
        "drc": figures.get("drc"),
        "router_drc": figures.get("router_drc"),
        "leftovers": [asdict(item) for item in context.leftovers],
        "replay": figures.get("replay"),
    }


def run_time(context, stages):
    """The pass against its limit with the router's time beside it, and what the machine
    was doing, since a shared machine stretches elapsed time."""
    calls = context.figures.get("router") or []
    by_stage = {}
    for stage in stages:
        mine = [call for call in calls if call["stage"] == stage["name"]]
        slowest = max(mine, key=lambda call: call["seconds"]) if mine else {}
        by_stage[stage["name"]] = {
            "seconds": stage["seconds"], "router_calls": len(mine),
            "router_seconds": stage["reroute_seconds"],
            "slowest_call": slowest.get("call", ""),
            "slowest_call_seconds": slowest.get("seconds", 0.0),
            "slowest_iteration": slowest.get("slowest_iteration", ""),
            "slowest_iteration_seconds": slowest.get("slowest_seconds", 0)}
    seconds = round(sum(stage["seconds"] for stage in stages), 1)
    limit = getattr(context.settings, "time_limit_minutes", None)
    times = os.times()
    return {
        "pass_seconds": seconds,
        "pass_minutes": round(seconds / 60.0, 1),
        "router_seconds": round(sum(stage["reroute_seconds"] for stage in stages), 1),
        "router_calls": len(calls),
        "limit_minutes": limit,
        "within_limit": None if limit is None else seconds <= 60.0 * limit,
        "threads": getattr(context.settings, "threads", None),
        "cpu_seconds": round(time.process_time(), 1),
        "children_cpu_seconds": round(times.children_user + times.children_system, 1),
        "load_average": [round(value, 2) for value in os.getloadavg()],
        "by_stage": by_stage,
    }


def missing_parts(report, stages_run):
    """Parts a finish report must carry for the stages that ran."""
    needed = {"stages", "timing", "leftovers", "parasitics"}
    if "antenna" in stages_run:
        needed |= {"antenna", "diodes"}
    if "vias" in stages_run:
        needed.add("vias")
    if "fill" in stages_run:
        needed.add("density")
    return sorted(part for part in needed if report.get(part) is None)


def mapping(value):
    return value if isinstance(value, dict) else {}


def table(rows, headers):
    widths = [max(len(str(x)) for x in column) for column in zip(headers, *rows)]
    line = lambda values: "  ".join(str(v).ljust(w) for v, w in zip(values, widths)).rstrip()
    return "\n".join([line(headers), line(["-" * w for w in widths])] + [line(r) for r in rows])


def shown(value):
    if value is None:
        return "-"
    if isinstance(value, list):
        if len(value) <= 4 and not any(isinstance(item, (dict, list)) for item in value):
            return " ".join(str(item) for item in value) or "none"
        return f"{len(value)} items"
    return value


def flat(node, prefix=""):
    """Scalar figures of a nested part as (dotted name, value); lists of records are
    counted, not spelt out."""
    rows = []
    for key, value in node.items():
        name = f"{prefix}{key}"
        if isinstance(value, dict) and len(value) > LONG:
            rows.append([name, f"{len(value)} entries, in the JSON"])
        elif isinstance(value, dict):
            rows += flat(value, name + ".")
        else:
            rows.append([name, shown(value)])
    return rows


def section(title, *blocks):
    """A titled part with its tables; empty tables are left out."""
    parts = [title]
    for block in blocks:
        if block:
            parts += [block, ""]
    return parts if len(parts) > 1 else []


def others(part, used):
    rest = {key: value for key, value in part.items() if key not in used}
    rows = flat(rest)
    return table(rows, ["figure", "value"]) if rows else ""


def records_table(items, first):
    """A list of flat records as one table, nested figures spread into columns."""
    items = [item for item in items or [] if isinstance(item, dict)]
    if not items:
        return ""
    rows = [dict(flat(item)) for item in items]
    columns = [first] if any(first in row for row in rows) else []
    for row in rows:
        columns += [key for key in row if key not in columns]
    return table([[row.get(key, "-") for key in columns] for row in rows],
                 [key.replace("_", " ") for key in columns])


def checker_table(part, points):
    rows = []
    for checker in ("openroad", "macro", "deck"):
        found = [mapping(part.get(point)).get(checker) for point in points]
        if any(isinstance(item, dict) for item in found):
            row = [checker]
            for item in found:
                item = mapping(item)
                row += [item.get("violations", "-"), item.get("nets", "-")]
            rows.append(row)
    headers = ["checker"]
    for point in points:
        label = f"{point} " if len(points) > 1 else ""
        headers += [f"{label}violations", f"{label}nets"]
    return table(rows, headers) if rows else ""


def count_table(counts, key, heading):
    rows = [[name, value] for name, value in sorted(mapping(counts).items())]
    return table(rows, [key, heading]) if rows else ""


def layer_rules(points):
    """Windows out of limits as layer, rule and one count for each point."""
    keys = sorted({(layer, rule) for found in points.values() for layer, rules in
                   mapping(found).items() for rule in rules})
    rows = [[layer, rule, *[mapping(points[point]).get(layer, {}).get(rule, 0)
                            for point in points]] for layer, rule in keys]
    return table(rows, ["layer", "rule", *points]) if rows else ""


def antenna_part(part):
    if "start" in part or "end" in part:
        checkers = checker_table(part, ["start", "end"])
        used = {"start", "end", "changes"}
    else:
        checkers = checker_table({"start": part}, ["start"])
        used = {"openroad", "macro", "deck", "violations", "deck_unnamed"}
    nets = {}
    for violation in part.get("violations") or []:
        key = (str(violation.get("checker")), str(violation.get("layer")))
        nets.setdefault(key, []).append(violation.get("net"))
    rows = [[checker, layer, len(found), len(set(found))]
            for (checker, layer), found in sorted(nets.items())]
    layers = table(rows, ["checker", "layer", "violations", "nets"]) if rows else ""
    repairs = count_table(part.get("changes"), "repair", "applied")
    rest = {key: value for key, value in part.items() if key not in used}
    for checker in ("openroad", "macro", "deck"):
        for point in ("start", "end", None):
            item = mapping(part.get(point)).get(checker) if point else part.get(checker)
            if not isinstance(item, dict):
                continue
            extra = {k: v for k, v in item.items() if k not in ("violations", "nets", "runs")}
            if extra:
                rest[f"{checker} {point}" if point else checker] = extra
    return section("Antenna", checkers, layers, repairs, others(rest, {"diodes"}))


def via_layers(part, points):
    layers = []
    for point in points:
        for layer in mapping(part.get(point)).get("by_layer", {}):
            if layer not in layers:
                layers.append(layer)
    rows = []
    for layer in sorted(layers) + ["all"]:
        row = [layer]
        for point in points:
            found = mapping(part.get(point))
            item = mapping(found.get("by_layer")).get(layer, {})
            if layer == "all":
                item = {key: found.get(key, sum(value.get(key, 0) for value in
                                                mapping(found.get("by_layer")).values()))
                        for key in ("vias", "single", "multi", "doublable")}
            row += [item.get("vias", "-"), item.get("single", "-"), item.get("multi", "-")]
            if len(points) == 1:
                row.append(item.get("doublable", "-"))
        rows.append(row)
    headers = ["layer"]
    for point in points:
        label = f"{point} " if len(points) > 1 else ""
        headers += [f"{label}vias", f"{label}single", f"{label}double-cut"]
    if len(points) == 1:
        headers.append("doublable")
    return table(rows, headers)


def vias_part(part):
    if "start" in part or "end" in part:
        layers = via_layers(part, ["start", "end"])
        shares = [["double-cut share %", mapping(part.get("start")).get("multi_pct", "-"),
                   mapping(part.get("end")).get("multi_pct", "-"), part.get("target_pct", "-")]]
        share = table(shares, ["figure", "start", "end", "target"])
        blockers = count_table(part.get("leftovers"), "blocker", "single vias left")
        used = {"start", "end", "leftovers", "target_pct"}
        return section("Vias", layers, share, blockers, others(part, used))
    layers = via_layers({"start": part}, ["start"])
    rows = [[name, item.get("layer", "-"), item.get("vias", "-"), item.get("single", "-"),
             item.get("doublable", "-")] for name, item in mapping(part.get("by_master")).items()]
    masters = table(rows, ["via master", "layer", "vias", "single", "doublable"]) if rows else ""
    cells = {}
    for pin, item in mapping(part.get("single_at_pins")).items():
        found = cells.setdefault(pin.split("/")[0], [0, 0])
        found[0] += item.get("single", 0)
        found[1] += item.get("doublable", 0)
    rows = [[cell, single, doublable] for cell, (single, doublable) in sorted(cells.items())]
    at_pins = table(rows, ["cell master", "single at pins", "doublable"]) if rows else ""
    blockers = count_table(part.get("blocked_by"), "blocker", "single vias")
    used = {"by_layer", "by_master", "blocked_by", "vias", "single", "multi", "single_at_pins"}
    return section("Vias", layers, masters, at_pins, blockers, others(part, used))


def density_part(part):
    layers = dict(mapping(part.get("layers")))
    layers.update(mapping(mapping(part.get("frontend")).get("layers")))
    rows = [[layer, item.get("before", "-"), item.get("after", "-"),
             item.get("fill_area_um2", "-"), item.get("fill_shapes", "-")]
            for layer, item in layers.items()]
    densities = table(rows, ["layer", "density start", "density end", "fill um2",
                             "fill shapes"]) if rows else ""
    points = {}
    for point in ("start", "end"):
        found = {}
        for source in (part, mapping(part.get("frontend"))):
            found.update(mapping(mapping(source.get("out_of_limits")).get(point)))
        points[point] = found
    windows = layer_rules(points)
    frontend = {key: value for key, value in mapping(part.get("frontend")).items()
                if key not in ("layers", "out_of_limits")}
    rest = {key: value for key, value in part.items()
            if key not in ("layers", "out_of_limits", "frontend", "closing")}
    if frontend:
        rest["frontend"] = frontend
    closing = records_table(part.get("closing"), "pass")
    return section("Density", densities, windows, closing, others(rest, set()))


def fill_census(part):
    densities = dict(mapping(part.get("density")))
    densities.update(mapping(mapping(part.get("frontend")).get("density")))
    rows = [[layer, value] for layer, value in densities.items()]
    layers = table(rows, ["layer", "density"]) if rows else ""
    found = dict(mapping(part.get("out_of_limits")))
    found.update(mapping(mapping(part.get("frontend")).get("out_of_limits")))
    windows = layer_rules({"windows out of limits": found})
    rest = {key: value for key, value in part.items()
            if key not in ("density", "out_of_limits", "frontend")}
    rest.update({f"frontend {key}": value for key, value in mapping(part.get("frontend")).items()
                 if key not in ("density", "out_of_limits")})
    return section("Density", layers, windows, others(rest, set()))


def parasitics_part(part):
    stage_ends = records_table(part.get("stage_ends"), "stage")
    return section("Parasitics", others(part, {"stage_ends"}), stage_ends)


def ledger_tables(ledger):
    """One row for each scene: start TNS, budget, the spend of each stage, cost and within;
    the grounded variant in a table of its own where there is fill."""
    parts = []
    for variant, title in (("blind", "TNS ledger (ns)"), ("grounded", "TNS ledger, fill grounded (ns)")):
        entries = {scene: (item if variant == "blind" else item.get("grounded"))
                   for scene, item in ledger.items() if isinstance(item, dict)}
        entries = {scene: item for scene, item in entries.items() if isinstance(item, dict)}
        if not entries:
            continue
        stages = []
        for item in entries.values():
            stages += [stage for stage in mapping(item.get("spent")) if stage not in stages]
        rows = []
        for scene, item in entries.items():
            within = item.get("within")
            rows.append([scene, shown(item.get("start_tns")), shown(item.get("budget")),
                         *(shown(mapping(item.get("spent")).get(stage)) for stage in stages),
                         shown(item.get("cost")),
                         "-" if within is None else ("yes" if within else "no")])
        parts += [title, table(rows, ["scene", "start TNS", "budget",
                                      *(f"spent {stage}" for stage in stages), "cost", "within"]), ""]
    return parts


def timing_part(timing):
    parts = []
    if timing.get("scenes"):
        rows = []
        for scene, points in timing["scenes"].items():
            for point, values in points.items():
                rows.append([scene, point, values.get("setup_wns"), values.get("setup_tns"),
                             values.get("setup_failing"), values.get("hold_wns"),
                             values.get("hold_tns"), values.get("hold_failing")])
        parts += ["Timing (ns)", table(rows, ["scene", "point", "setup WNS", "setup TNS",
                                              "failing", "hold WNS", "hold TNS", "failing"]), ""]
    ledger = mapping(timing.get("ledger"))
    if ledger:
        parts += ledger_tables(ledger)
    rows = [[load, scene, item.get("derate", "-"), item.get("load_ms", "-"),
             item.get("update_ms", "-")]
            for load, scenes in mapping(timing.get("workers")).items()
            for scene, item in scenes.items() if isinstance(item, dict)]
    if rows:
        parts += ["Timing workers", table(rows, ["load", "scene", "derate", "load ms",
                                                 "update ms"]), ""]
    rest = {key: value for key, value in timing.items() if key in ("judge", "margins")}
    if rest:
        parts += ["Timing judge", others(rest, set()), ""]
    for key, title in (("new_failures", "Endpoints newly failing"),
                       ("outside_ledger", "Scenes outside their ledger")):
        if timing.get(key):
            parts += [f"{title}: {len(timing[key])}"]
            parts += [f"  {item}" for item in timing[key][:50]] + [""]
    return parts


def run_time_part(part):
    if not part:
        return []
    rows = [[name, item["seconds"], item["router_calls"], item["router_seconds"],
             item["slowest_call"] or "-", item["slowest_call_seconds"],
             item["slowest_iteration"] or "-", item["slowest_iteration_seconds"]]
            for name, item in mapping(part.get("by_stage")).items()]
    limit = part.get("limit_minutes")
    verdict = "" if limit is None else (f", within its limit of {limit:g} min" if part["within_limit"]
                                        else f", over its limit of {limit:g} min")
    load = " ".join(str(value) for value in part.get("load_average") or []) or "-"
    return ["Run time",
            table(rows, ["stage", "seconds", "router calls", "router s", "slowest call",
                         "call s", "slowest router pass", "pass s"]),
            "",
            f"pass: {part['pass_seconds']} s ({part['pass_minutes']} min) without the router"
            f"{verdict}; router: {part['router_calls']} calls, {part['router_seconds']} s",
            f"threads {part.get('threads')}, coordinator CPU {part.get('cpu_seconds')} s, "
            f"finished child processes' CPU {part.get('children_cpu_seconds')} s, "
            f"load average at the end {load}",
            ""]


def text(report):
    parts = [f"trefoil report: {report['block']} ({report['command']})", ""]
    if report.get("stages"):
        rows = [[s["name"], s["seconds"], s["reroute_seconds"], s["applied"], s["undone"],
                 s["rejected"]] for s in report["stages"]]
        parts += ["Stages", table(rows, ["stage", "seconds", "reroute s", "applied", "undone",
                                          "rejected"]), ""]
    parts += run_time_part(mapping(report.get("run_time")))
    parts += timing_part(mapping(report.get("timing")))
    if report.get("drc"):
        rows = [[number, item.get("tiles"), item.get("runs"), item.get("start"), item.get("now"),
                 item.get("new"), item.get("seconds")] for number, item in enumerate(report["drc"], 1)]
        parts += ["Closing DRC", table(rows, ["pass", "tiles", "runs", "start markers", "markers",
                                              "new", "seconds"]), ""]
    if report.get("router_drc"):
        rows = [[number, "whole block" if item.get("whole_block") else
                 " ".join(map(str, item.get("box") or [])) or "none", item.get("start"),
                 item.get("now"), item.get("new"), item.get("seconds")]
                for number, item in enumerate(report["router_drc"], 1)]
        parts += ["Closing router check", table(rows, ["pass", "box", "start markers", "markers",
                                                       "new", "seconds"]), ""]
    if isinstance(report.get("antenna"), dict):
        parts += antenna_part(report["antenna"])
    if isinstance(report.get("diodes"), dict):
        parts += section("Diodes", others(report["diodes"], set()))
    if isinstance(report.get("vias"), dict):
        parts += vias_part(report["vias"])
    if isinstance(report.get("density"), dict):
        parts += density_part(report["density"])
    if isinstance(report.get("parasitics"), dict):
        parts += parasitics_part(report["parasitics"])
    leftovers = report.get("leftovers") or []
    parts.append(f"Left behind: {len(leftovers)}")
    if leftovers:
        rows = [[item["kind"], item["blocker"], json.dumps(item["objects"], sort_keys=True),
                 item["detail"]] for item in leftovers]
        parts.append(table(rows, ["kind", "blocker", "objects", "detail"]))
    return "\n".join(parts) + "\n"


def check_text(result):
    parts = [f"trefoil check: {result['block']}", ""]
    parts += timing_part(mapping(result.get("timing")))
    if isinstance(result.get("antenna"), dict):
        parts += antenna_part(result["antenna"])
    if isinstance(result.get("vias"), dict):
        parts += vias_part(result["vias"])
    if isinstance(result.get("fill"), dict):
        parts += fill_census(result["fill"])
    return "\n".join(parts).rstrip() + "\n"


def write(report, folder, stem="report"):
    folder = Path(folder)
    (folder / f"{stem}.json").write_text(json.dumps(report, indent=1, sort_keys=True) + "\n")
    (folder / f"{stem}.txt").write_text(text(report))
