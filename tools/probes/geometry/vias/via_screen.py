"""Every via of the technology LEF measured and screened alone against the kit rule file."""

import argparse
import json
import os
import re
import sys
import tomllib
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LEF = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef"
RULES = Path(os.environ.get("RULES_FILE", Path(__file__).resolve().parents[4] / "trefoil" / "kit" / "sg13g2.rules.toml"))
PITCH = 5.0
SIDES = ("left", "bottom", "right", "top")


def parse_lef(path):
    """{via name: {"resistance": ohm, "shapes": [(layer, x1, y1, x2, y2)]}} and the via rules."""
    text = path.read_text()
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)\s+DEFAULT\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S | re.I):
        body, layer, shapes = match[2], None, []
        for line in body.splitlines():
            if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                layer = found[1]
            elif found := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line):
                shapes.append((layer, *map(float, found.groups())))
        resistance = re.search(r"RESISTANCE\s+(\S+)", body)
        vias[match[1]] = {"resistance": float(resistance[1]) if resistance else None, "shapes": shapes}
    rules = {}
    for match in re.finditer(r"^ViaRULE\s+(\S+)\s+GENERATE\s*\n(.*?)^END\s+\1", text, re.M | re.S | re.I):
        rule, layer = {"layers": []}, None
        for line in match[2].splitlines():
            if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                layer = found[1]
                rule["layers"].append(layer)
            elif found := re.match(r"\s*ENCLOSURE\s+(\S+)\s+(\S+)", line):
                rule[f"enclosure_{layer}"] = [float(found[1]), float(found[2])]
            elif found := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line):
                rule["cut_size"] = round(float(found[3]) - float(found[1]), 4)
            elif found := re.match(r"\s*SPACING\s+(\S+)\s+BY\s+(\S+)", line):
                rule["cut_pitch"] = [float(found[1]), float(found[2])]
            elif found := re.match(r"\s*RESISTANCE\s+(\S+)", line):
                rule["resistance"] = float(found[1])
        rules[match[1]] = rule
    return vias, rules


def load_rules():
    return tomllib.loads(RULES.read_text())


def value(entry):
    return entry["value"] if isinstance(entry, dict) else None


def describe(name, via, rules):
    """Geometry of one via and the rules that it breaks when it stands alone."""
    cut_layers = [layer for layer in rules["via"] if any(shape[0] == layer for shape in via["shapes"])]
    if len(cut_layers) != 1:
        raise SystemExit(f"{name}: cannot tell its cut layer from {sorted({s[0] for s in via['shapes']})}")
    cut_layer = cut_layers[0]
    layer_rules = rules["via"][cut_layer]
    below, above = value(layer_rules["below"]), value(layer_rules["above"])
    cuts = [shape[1:] for shape in via["shapes"] if shape[0] == cut_layer]
    metals = {side: [shape[1:] for shape in via["shapes"] if shape[0] == layer]
              for side, layer in (("below", below), ("above", above))}
    for side, boxes in metals.items():
        if len(boxes) != 1:
            raise SystemExit(f"{name}: expected one {side} metal rectangle, found {len(boxes)}")
    breaks, notes = set(), []

    sizes = sorted({(round(c[2] - c[0], 4), round(c[3] - c[1], 4)) for c in cuts})
    size = value(layer_rules["cut_size"])
    if any(abs(w - size) > 1e-6 or abs(h - size) > 1e-6 for w, h in sizes):
        breaks.add(layer_rules["cut_size"]["rule"])
    spacing = None
    for i, a in enumerate(cuts):
        for b in cuts[i + 1:]:
            dx, dy = max(a[0] - b[2], b[0] - a[2]), max(a[1] - b[3], b[1] - a[3])
            gap = (max(dx, 0) ** 2 + max(dy, 0) ** 2) ** 0.5 if dx >= 0 or dy >= 0 else -1.0
            spacing = gap if spacing is None else min(spacing, gap)
    if spacing is not None and spacing < value(layer_rules["cut_space"]) - 1e-6:
        breaks.add(layer_rules["cut_space"]["rule"])

    enclosures = {}
    for side in ("below", "above"):
        x1, y1, x2, y2 = metals[side][0]
        per_cut = [[round(c[0] - x1, 4), round(c[1] - y1, 4), round(x2 - c[2], 4), round(y2 - c[3], 4)] for c in cuts]
        enclosures[side] = per_cut
        least = layer_rules.get(f"enclosure_{side}")
        endcap = layer_rules.get(f"endcap_{side}")
        for cut, sides in zip(cuts, per_cut):
            if least and min(sides) < value(least) - 1e-6:
                breaks.add(least["rule"])
                notes.append(f"{least['rule']}: {side} metal {dict(zip(SIDES, sides))} against {value(least)}")
            if endcap:
                short = [s < value(endcap) - 1e-6 for s in sides]
                # the deck's endcap rule on the lower metal repeats the plain enclosure test
                thin = side == "below" and least and min(sides) < value(least) - 1e-6
                if thin or not ((not short[0] and not short[2]) or (not short[1] and not short[3])):
                    breaks.add(endcap["rule"])
                    notes.append(f"{endcap['rule']}: {side} metal {dict(zip(SIDES, sides))}, no opposite pair at {value(endcap)}")
    areas, needs_wire = {}, []
    for side, layer in (("below", below), ("above", above)):
        x1, y1, x2, y2 = metals[side][0]
        areas[side] = round((x2 - x1) * (y2 - y1), 4)
        layer_entry = rules["layer"].get(layer, {})
        if "min_area" in layer_entry and areas[side] < value(layer_entry["min_area"]) - 1e-9:
            needs_wire.append(layer_entry["min_area"]["rule"])
        if "min_width" in layer_entry and min(x2 - x1, y2 - y1) < value(layer_entry["min_width"]) - 1e-6:
            breaks.add(layer_entry["min_width"]["rule"])
    return {"name": name, "cut_layer": cut_layer, "below": below, "above": above, "cuts": len(cuts),
            "cut_sizes": sizes, "cut_space": round(spacing, 4) if spacing is not None else None,
            "resistance": via["resistance"], "metal_below": metals["below"][0], "metal_above": metals["above"][0],
            "enclosure_below": enclosures["below"], "enclosure_above": enclosures["above"],
            "area_below": areas["below"], "area_above": areas["above"],
            "breaks": sorted(breaks), "needs_wire_for": sorted(needs_wire), "notes": notes}


def write_gds(table, rules, path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vias")
    gds = {}
    for group in ("layer", "via"):
        for name, entry in rules[group].items():
            gds[name] = layout.layer(*value(entry["gds"]))
    vias = parse_lef(LEF)[0]
    places = {}
    for index, row in enumerate(table):
        x, y = (index % 12) * PITCH, (index // 12) * PITCH
        places[row["name"]] = (x, y)
        for layer, x1, y1, x2, y2 in vias[row["name"]]["shapes"]:
            top.shapes(gds[layer]).insert(db.DBox(x + x1, y + y1, x + x2, y + y2))
    layout.write(str(path))
    return places


def table_command(out):
    rules = load_rules()
    vias, via_rules = parse_lef(LEF)
    table = [describe(name, via, rules) for name, via in vias.items()]
    out.mkdir(parents=True, exist_ok=True)
    places = write_gds(table, rules, out / "vias.gds")
    for row in table:
        row["place"] = places[row["name"]]
    (out / "vias.json").write_text(json.dumps({"vias": table, "via_rules": via_rules}, indent=1))
    columns = ["name", "cut_layer", "cuts", "cut_sizes", "cut_space", "resistance", "area_below", "area_above",
               "enclosure_below", "enclosure_above", "breaks", "needs_wire_for"]
    with open(out / "vias.tsv", "w") as file:
        file.write("\t".join(columns) + "\n")
        for row in table:
            file.write("\t".join(str(row[c]) for c in columns) + "\n")
    for row in table:
        if row["cuts"] > 1 or row["breaks"]:
            print(f"{row['name']:12} cuts {row['cuts']} space {row['cut_space']} breaks {row['breaks']} "
                  f"needs wire for {row['needs_wire_for']}")
    print(f"{len(table)} vias, {sum(1 for r in table if r['cuts'] == 2)} double-cut; via rules: {', '.join(via_rules)}")


def attribute_command(out, deck_dir):
    table = json.loads((out / "vias.json").read_text())["vias"]
    found = {row["name"]: set() for row in table}
    for report in sorted(deck_dir.glob("*.lyrdb")):
        root = ElementTree.parse(report).getroot()
        for item in root.iterfind("items/item"):
            rule = item.findtext("category", "").strip("'\"")
            text = " ".join(v.text or "" for v in item.iterfind("values/value"))
            points = [tuple(map(float, p)) for p in re.findall(r"(-?\d+\.?\d*),(-?\d+\.?\d*)", text)]
            if not points:
                continue
            cx = sum(p[0] for p in points) / len(points)
            cy = sum(p[1] for p in points) / len(points)
            nearest = min(table, key=lambda row: (row["place"][0] - cx) ** 2 + (row["place"][1] - cy) ** 2)
            found[nearest["name"]].add(rule)
    disagree = 0
    for row in table:
        expected = set(row["breaks"]) | set(row["needs_wire_for"])
        deck = found[row["name"]]
        mark = "" if deck == expected else "  << differs"
        disagree += bool(mark)
        if row["cuts"] > 1 or deck or expected:
            print(f"{row['name']:12} screen {sorted(expected)} deck {sorted(deck)}{mark}")
    (out / "deck_by_via.json").write_text(json.dumps({k: sorted(v) for k, v in found.items()}, indent=1))
    print(f"{disagree} vias where the deck and the screen differ")
    return 1 if disagree else 0


def check_command(out):
    rules = load_rules()
    table = {row["name"]: row for row in json.loads((out / "vias.json").read_text())["vias"]}
    problems = []
    doubles = {name for name, row in table.items() if row["cuts"] == 2}
    listed = set(rules.get("double", {}))
    problems += [f"{name} is a double-cut via of the LEF but has no [double.{name}]" for name in sorted(doubles - listed)]
    problems += [f"[double.{name}] is no double-cut via of the LEF" for name in sorted(listed - doubles)]
    for name in sorted(listed & doubles):
        entry, row = rules["double"][name], table[name]
        if sorted(value(entry["breaks"])) != row["breaks"]:
            problems.append(f"[double.{name}] breaks {value(entry['breaks'])}, the screen finds {row['breaks']}")
        if value(entry["cuts"]) != row["cuts"] or value(entry["cut_layer"]) != row["cut_layer"]:
            problems.append(f"[double.{name}] cuts or layer differ from the LEF")
        if abs(value(entry["resistance"]) - row["resistance"]) > 1e-9:
            problems.append(f"[double.{name}] resistance {value(entry['resistance'])}, the LEF says {row['resistance']}")
    for problem in problems:
        print(problem)
    print(f"{len(listed & doubles)} double-cut entries checked, {len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["table", "attribute", "check"])
    parser.add_argument("deck_dir", nargs="?")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    if args.command == "table":
        return table_command(out)
    if args.command == "attribute":
        return attribute_command(out, Path(args.deck_dir))
    return check_command(out)


if __name__ == "__main__":
    sys.exit(main())
