"""Net by net: check_antennas' verbose report against the kit antenna deck and its stricter copy.

Deck markers are gate polygons, named by tracing them through the GDS to a routed wire that
gets a text label with the net's name from the DEF.
"""

import argparse
import collections
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

ROUTING = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
CUTS = {"Cont": 6, "Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
STACK = ["GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
GDS = {"GatPoly": 5, **ROUTING, **CUTS}
LABEL_DATATYPE = 250
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]


def plain(name):
    return name.replace("\\", "")


def def_labels(path):
    """The first point of each routed net, {net: (layer, x_dbu, y_dbu)}, and the DEF's units."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no NETS section")
    labels = {}
    for statement in section[1].split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        routed = re.search(r"\+\s+ROUTED\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)", statement)
        if name and routed and routed[1] in ROUTING:
            labels[plain(name[1])] = (routed[1], int(routed[2]), int(routed[3]))
    return labels, units


def trace(gds, top, labels, units):
    """A LayoutToNetlist of the GDS with a text label on each labelled net, and its GatPoly layer."""
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"{gds}: no cell {top}")
    scale = 1.0 / units / layout.dbu
    for net, (layer, x, y) in labels.items():
        index = layout.layer(ROUTING[layer], LABEL_DATATYPE)
        cell.shapes(index).insert(db.Text(net, db.Trans(round(x * scale), round(y * scale))))
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    layers = {name: l2n.make_layer(layout.layer(number, 0), name) for name, number in GDS.items()}
    for name in STACK:
        l2n.connect(layers[name])
    for lower, upper in zip(STACK, STACK[1:]):
        l2n.connect(layers[lower], layers[upper])
    for name, number in ROUTING.items():
        texts = l2n.make_text_layer(layout.layer(number, LABEL_DATATYPE), name + "_label")
        l2n.connect(layers[name], texts)
    l2n.extract_netlist()
    return l2n, layers["GatPoly"]


def inner_point(polygon):
    box = polygon.bbox()
    centre = box.center()
    if polygon.inside(centre):
        return centre
    for part in db.Region(polygon.to_itype(0.001)).decompose_trapezoids_to_region():
        return part.bbox().center().to_dtype(0.001)
    return centre


def read_markers(path):
    """[(category, polygon, {property: value})] from a KLayout report database."""
    root = ElementTree.parse(path).getroot()
    markers = []
    for item in root.iterfind("items/item"):
        category = item.findtext("category", "").strip("'\"")
        polygon, values = None, {}
        for value in item.iterfind("values/value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = db.DPolygon.from_s(text.split(":", 1)[1].strip())
            elif match := re.match(r"\[#(\w+)\] float: (\S+)", text):
                values[match[1]] = float(match[2])
        if polygon is not None:
            markers.append((category, polygon, values))
    return markers


def deck_nets(markers, l2n, gatpoly):
    """{net: {"rules": set, "gates": [values]}} for one deck's markers."""
    nets = collections.defaultdict(lambda: {"rules": set(), "gates": []})
    named = {}
    for category, polygon, values in markers:
        point = inner_point(polygon)
        key = (round(point.x, 3), round(point.y, 3))
        if key not in named:
            net = l2n.probe_net(gatpoly, point)
            named[key] = (net.name or "(no label)") if net else "(not traced)"
        entry = nets[named[key]]
        if category == "probe.gates":
            entry["gates"].append(values)
        else:
            entry["rules"].add(category)
    return nets


def openroad_nets(path):
    """{net: {"violated": bool, "car": max metal CAR, "via_par": max via PAR, "worst": (ratio / required, layer, text)}}"""
    nets = {}
    net = layer = None
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"Net:\s+(\S+)", line):
            net = plain(match[1])
            nets[net] = {"violated": False, "car": 0.0, "via_par": 0.0, "worst": (0.0, "", "")}
        elif match := re.match(r"\s+Layer:\s+(\S+)", line):
            layer = match[1]
        elif net and (match := re.match(r"\s+(Partial|Cumulative) area ratio:\s+(\S+)", line)):
            kind, ratio = match[1], float(match[2])
        elif net and (match := re.match(r"\s+Required ratio:\s+(\S+) \((.*?)\)\s*(\(VIOLATED\))?", line)):
            required, basis, violated = float(match[1]), match[2], bool(match[3])
            entry = nets[net]
            if basis == "Cumulative area" and layer in ROUTING:
                entry["car"] = max(entry["car"], ratio)
            if basis == "Gate area" and layer in CUTS:
                entry["via_par"] = max(entry["via_par"], ratio)
            if required > 0 and ratio / required > entry["worst"][0]:
                entry["worst"] = (ratio / required, layer, f"{kind} {ratio:.1f} of {required:.0f} ({basis})")
            entry["violated"] |= violated
    return nets


def biggest(gates, keys):
    return max((gate.get(key, 0.0) for gate in gates for key in keys), default=0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    labels, units = def_labels(args.def_file)
    l2n, gatpoly = trace(args.gds, args.top, labels, units)
    openroad = openroad_nets(out / "openroad.rpt")
    if not openroad:
        raise SystemExit("the check_antennas report lists no net")
    decks = {name: deck_nets(read_markers(out / f"{name}.lyrdb"), l2n, gatpoly) for name in ("kit", "strict")}
    if not decks["kit"]:
        raise SystemExit("the kit deck reported no gate at all")

    rows = []
    for net in sorted(set(openroad) | set(decks["kit"]) | set(decks["strict"])):
        ours = openroad.get(net)
        row = {"net": net, "openroad": ours["violated"] if ours else None,
               "openroad_car": round(ours["car"], 2) if ours else None,
               "openroad_via_par": round(ours["via_par"], 2) if ours else None,
               "openroad_worst": ours["worst"][2] + " on " + ours["worst"][1] if ours and ours["worst"][1] else ""}
        for name, found in decks.items():
            entry = found.get(net, {"rules": set(), "gates": []})
            row[name] = sorted(entry["rules"])
            row[name + "_metal"] = round(biggest(entry["gates"], METAL_SUMS), 2)
            row[name + "_via"] = round(biggest(entry["gates"], VIA_SUMS), 3)
            row[name + "_diode"] = biggest(entry["gates"], ["has_diode"])
        rows.append(row)
    (out / "nets.json").write_text(json.dumps(rows, indent=1))

    flagged = {"openroad": {row["net"] for row in rows if row["openroad"]},
               "kit": {row["net"] for row in rows if row["kit"]},
               "strict": {row["net"] for row in rows if row["strict"]}}
    summary = {name: len(nets) for name, nets in flagged.items()}
    summary["openroad_and_kit"] = len(flagged["openroad"] & flagged["kit"])
    summary["openroad_and_strict"] = len(flagged["openroad"] & flagged["strict"])
    summary["openroad_only_vs_strict"] = sorted(flagged["openroad"] - flagged["strict"])
    summary["strict_only_vs_openroad"] = sorted(flagged["strict"] - flagged["openroad"])
    summary["kit_rules"] = sorted({rule for row in rows for rule in row["kit"]})
    summary["strict_rules"] = sorted({rule for row in rows for rule in row["strict"]})
    summary["max_kit_via_sum"] = max(row["kit_via"] for row in rows)
    summary["max_strict_via_sum"] = max(row["strict_via"] for row in rows)
    summary["nets_in_openroad_report"] = len(openroad)
    summary["nets_with_deck_gates"] = sum(1 for row in rows if row["kit_metal"] or row["kit_via"])
    (out / "summary.json").write_text(json.dumps(summary, indent=1))

    columns = ["net", "openroad", "openroad_car", "openroad_via_par", "kit", "kit_metal", "kit_via", "kit_diode",
               "strict", "strict_metal", "strict_via", "openroad_worst"]
    with open(out / "nets.tsv", "w") as table:
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(",".join(v) if isinstance(v, list) else str(v) for v in (row[c] for c in columns)) + "\n")
    print(json.dumps(summary, indent=1))


if __name__ == "__main__":
    sys.exit(main())
