#!/usr/bin/env python3
"""The specification's acceptance bars for one finished block, from the judge's summaries.

Reads the judged start, baseline and finished folders (summary.json, endpoints.tsv), the
tool's report, and the known-issues list. Prints one row per bar and exits 1 when a bar
is missed that the known-issues list does not name, or when a figure cannot be read.
"""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "judge"))
from compare import Unreadable, compare, read_table  # noqa: E402

METAL_DENSITY = re.compile(r"^(M\d\.[jk]|M\dFil\.\w+|TM\d\.[cd])$")
DIODE_SHARE_PCT = 2.0
DOUBLE_CUT_PCT = 95.0
RUN_MINUTES = 40.0


def load(folder):
    path = Path(folder) / "summary.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}") from None


def deck_antennas(summary):
    return sum(summary["antenna_deck"].values())


def metal_density(summary):
    return sum(count for rule, count in summary["density_markers"].items()
               if METAL_DENSITY.match(rule))


def electrical(summary, kind):
    return max(summary["electrical"][kind].values())


def drc(summary):
    return summary["router_markers"] + sum(summary["drc_markers"].values())


def tns_costs(start, other):
    result = compare(start, other)
    costs = {f"{row['mode']}/{row['corner']}": row["setup"]["tns_cost"] for row in result["scenes"]}
    return costs, result


def tns_met(ours, theirs):
    """A cost is signed: where the stock finishing gained slack, the tool must gain more."""
    return ours <= 0 if theirs == 0 else ours < theirs


def bars(start, baseline, finished, tables, report, replay):
    rows = []

    def bar(key, text, figure, met):
        rows.append({"key": key, "bar": text, "figure": figure, "met": bool(met)})

    bar("antenna_openroad", "antenna violations, OpenROAD checker: 0",
        finished["antenna_nets_openroad"], finished["antenna_nets_openroad"] == 0)
    bar("antenna_deck", "antenna violations, kit deck: 0", deck_antennas(finished),
        deck_antennas(finished) == 0)
    bar("density_metal", "density markers on metal layers: 0", metal_density(finished),
        metal_density(finished) == 0)
    bar("double_cut", f"double-cut share of signal vias: at least {DOUBLE_CUT_PCT:g}%",
        f"{finished['double_cut_pct']:.2f}%", finished["double_cut_pct"] >= DOUBLE_CUT_PCT)

    start_table, baseline_table, finished_table = tables
    finished_cost, finished_compare = tns_costs(start_table, finished_table)
    newly = len(finished_compare["newly_failing"])
    lost = len(finished_compare["lost"])
    bar("new_failures", "endpoints passing at the start and failing after: 0 (untimed after counts)",
        f"{newly} failing, {lost} untimed", newly == 0 and lost == 0)
    if baseline_table is not None:
        baseline_cost, _ = tns_costs(start_table, baseline_table)
        for scene in sorted(finished_cost):
            ours, theirs = finished_cost[scene], baseline_cost.get(scene)
            if theirs is None:
                raise Unreadable(f"the baseline has no scene {scene}")
            bar(f"tns_cost:{scene}", f"setup TNS cost {scene}: below the baseline's "
                f"({theirs:.4f} ns), none where that is 0", f"{ours:.4f} ns", tns_met(ours, theirs))
    else:
        bar("tns_cost", "setup TNS cost against the baseline", "no baseline judged", False)

    for kind in ("slew", "capacitance", "fanout"):
        bar(f"electrical_{kind}", f"{kind} violations: no more than the start's "
            f"({electrical(start, kind)})", electrical(finished, kind),
            electrical(finished, kind) <= electrical(start, kind))
    bar("drc", f"router and KLayout DRC markers (density aside): no more than the start's "
        f"({drc(start)})", drc(finished), drc(finished) <= drc(start))
    limit = DIODE_SHARE_PCT / 100 * start["std_cell_area_um2"]
    added = finished["diode_area_um2"] - start["diode_area_um2"]
    bar("diode_area", f"added diode area: at most {DIODE_SHARE_PCT:g}% of the start's "
        f"standard-cell area ({limit:.1f} um2)", f"{added:.1f} um2", added <= limit)
    bar("placement", "placement legal", finished["placement_status"],
        finished["placement_status"] == "pass")
    bar("equivalence", "netlist equal to the start's, diodes aside", finished["equiv_status"],
        finished["equiv_status"] == "pass")

    if report is not None:
        seconds = sum(stage["seconds"] for stage in report["stages"])
        bar("run_time", f"one pass within {RUN_MINUTES:g} minutes, reroutes excluded",
            f"{seconds / 60:.1f} min", seconds <= RUN_MINUTES * 60)
    if replay is not None:
        same = replay.get("rejected") == 0 and replay.get("digest") == report.get("digest")
        bar("replay", "replay on the same block: every record applies, identical result",
            f"{replay.get('applied')} applied, {replay.get('rejected')} rejected", same)
    return rows


def known_keys(path, block):
    """Keys listed as `block:key` in the known-issues list; `block:*` lists every bar."""
    text = Path(path).read_text()
    return set(re.findall(rf"`{re.escape(block)}:([\w:/*.-]+)`", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--baseline")
    parser.add_argument("--finished", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--replay")
    parser.add_argument("--known", required=True, help="file with the known-issues list")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        start, finished = load(arguments.start), load(arguments.finished)
        baseline = load(arguments.baseline) if arguments.baseline else None
        tables = (read_table(Path(arguments.start) / "endpoints.tsv"),
                  read_table(Path(arguments.baseline) / "endpoints.tsv") if baseline else None,
                  read_table(Path(arguments.finished) / "endpoints.tsv"))
        report = json.loads(Path(arguments.report).read_text())
        replay = json.loads(Path(arguments.replay).read_text()) if arguments.replay else None
        rows = bars(start, baseline, finished, tables, report, replay)
    except (Unreadable, KeyError, OSError, ValueError) as error:
        print(f"bars: cannot read a figure: {error}", file=sys.stderr)
        return 1
    known = known_keys(arguments.known, arguments.block)
    lines = ["| bar | figure | met |", "| --- | --- | --- |"]
    unlisted = []
    for row in rows:
        listed = row["key"] in known or "*" in known
        state = "yes" if row["met"] else ("no, listed" if listed else "no, NOT LISTED")
        if not row["met"] and not listed:
            unlisted.append(row["key"])
        lines.append(f"| {row['bar']} | {row['figure']} | {state} |")
    Path(arguments.out).write_text(json.dumps(rows, indent=1) + "\n")
    print("\n".join(lines))
    if unlisted:
        print(f"bars: missed and not in the known issues: {', '.join(unlisted)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
