import json
from collections import Counter
from dataclasses import asdict
from pathlib import Path

FORMAT = "trefoil-report/1"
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
        "timing": figures.get("timing"),
        "antenna": figures.get("antenna"),
        "vias": figures.get("vias"),
        "density": figures.get("density"),
        "diodes": figures.get("diodes"),
        "parasitics": figures.get("parasitics"),
        "drc": figures.get("drc"),
        "leftovers": [asdict(item) for item in context.leftovers],
        "replay": figures.get("replay"),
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


def table(rows, headers):
    widths = [max(len(str(x)) for x in column) for column in zip(headers, *rows)]
    line = lambda values: "  ".join(str(v).ljust(w) for v, w in zip(values, widths)).rstrip()
    return "\n".join([line(headers), line(["-" * w for w in widths])] + [line(r) for r in rows])


def text(report):
    parts = [f"trefoil report: {report['block']} ({report['command']})", ""]
    if report.get("stages"):
        rows = [[s["name"], s["seconds"], s["reroute_seconds"], s["applied"], s["undone"],
                 s["rejected"]] for s in report["stages"]]
        parts += ["Stages", table(rows, ["stage", "seconds", "reroute s", "applied", "undone",
                                          "rejected"]), ""]
    timing = report.get("timing") or {}
    if timing.get("scenes"):
        rows = []
        for scene, points in timing["scenes"].items():
            for point, values in points.items():
                rows.append([scene, point, values.get("setup_wns"), values.get("setup_tns"),
                             values.get("setup_failing"), values.get("hold_wns"),
                             values.get("hold_tns"), values.get("hold_failing")])
        parts += ["Timing (ns)", table(rows, ["scene", "point", "setup WNS", "setup TNS",
                                              "failing", "hold WNS", "hold TNS", "failing"]), ""]
        if timing.get("new_failures"):
            parts += [f"Endpoints newly failing: {len(timing['new_failures'])}"]
            parts += [f"  {item}" for item in timing["new_failures"][:50]] + [""]
    if report.get("drc"):
        rows = [[number, item.get("tiles"), item.get("runs"), item.get("start"), item.get("now"),
                 item.get("new"), item.get("seconds")] for number, item in enumerate(report["drc"], 1)]
        parts += ["Closing DRC", table(rows, ["pass", "tiles", "runs", "start markers", "markers",
                                              "new", "seconds"]), ""]
    for key in ("antenna", "vias", "density", "diodes", "parasitics"):
        if report.get(key) is not None:
            parts += [key.capitalize(), json.dumps(report[key], indent=2, sort_keys=True), ""]
    leftovers = report.get("leftovers") or []
    parts.append(f"Left behind: {len(leftovers)}")
    if leftovers:
        rows = [[item["kind"], item["blocker"], json.dumps(item["objects"], sort_keys=True),
                 item["detail"]] for item in leftovers]
        parts.append(table(rows, ["kind", "blocker", "objects", "detail"]))
    return "\n".join(parts) + "\n"


def write(report, folder, stem="report"):
    folder = Path(folder)
    (folder / f"{stem}.json").write_text(json.dumps(report, indent=1, sort_keys=True) + "\n")
    (folder / f"{stem}.txt").write_text(text(report))
