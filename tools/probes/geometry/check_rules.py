"""Every entry of the kit rule file against the kit file that its source names."""

import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent / "vias"))
from via_screen import describe, parse_lef  # noqa: E402

RULES = Path(os.environ.get("RULES_FILE", Path(__file__).resolve().parents[3] / "trefoil" / "kit" / "sg13g2.rules.toml"))
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
KLAYOUT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
DECKS = KLAYOUT / "tech" / "drc" / "rule_decks"
UNITS = {"um", "um2", "pct", "ratio", "ohm", "ohm_per_square", "fF", "count", "name", "gds", "rules",
         "pwl_um2_ratio", "per_um"}

tech_lef = (PLATFORM / "lef" / "sg13g2_tech.lef").read_text()
cell_lef = (PLATFORM / "lef" / "sg13g2_stdcell.lef").read_text()
fill_config = json.loads((PLATFORM / "fill.json").read_text())["layers"]
deck_values = json.loads((KLAYOUT / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json").read_text())["drc_rules"]
deck_values = {**json.loads((DECKS / "sg13g2_tech_default.json").read_text())["drc_rules"], **deck_values}
extra_deck = (DECKS / "sg13g2_maximal.drc").read_text()
layer_text = (DECKS / "layers_def.drc").read_text() + (DECKS / "density.drc").read_text()
antenna_deck = (DECKS / "antenna.drc").read_text()
LAYER_ORDER = re.findall(r"^LAYER\s+(\w+)\s*\n\s*TYPE\s+(\w+)", tech_lef, re.M)


def lef_block(kind, name, text=tech_lef):
    found = re.search(rf"^\s*{kind}\s+{re.escape(name)}\b(.*?)^\s*END\s+{re.escape(name)}\b", text, re.M | re.S)
    if not found:
        raise LookupError(f"no {kind} {name}")
    return found[1]


def pwl(text):
    return [[float(a), float(b)] for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]


def from_tech_lef(section, rule, key):
    if section == "MANUFACTURINGGRID":
        return float(re.search(r"MANUFACTURINGGRID\s+(\S+)", tech_lef)[1])
    if section == "UNITS":
        return int(re.search(r"DATABASE MICRONS\s+(\d+)", tech_lef)[1])
    if section == "layer order":
        raise LookupError("layer order is checked with the via entries")
    kind, name = section.split(maxsplit=1)
    block = lef_block(kind, name)
    if kind == "VIA":
        if rule == "RESISTANCE":
            return float(re.search(r"RESISTANCE\s+(\S+)", block)[1])
        raise LookupError(f"VIA {name}: {rule} is checked by the via screen")
    lines = [line.split("#")[0].strip() for line in block.splitlines()]
    text = " ".join(lines)
    if rule in ("ANTENNACUMDIFFAREARATIO", "ANTENNADIFFAREARATIO"):
        found = re.search(rf"\b{rule}\s+(PWL\s*\((.*?)\)\s*;|(\S+)\s*;)", text)
        return pwl(found[2]) if found[2] else float(found[3])
    if rule == "RESISTANCE RPERSQ":
        return float(re.search(r"RESISTANCE\s+RPERSQ\s+(\S+)", text)[1])
    if rule == "MINIMUMCUT 2 WIDTH":
        return float(re.search(r"MINIMUMCUT\s+2\s+WIDTH\s+(\S+)", text)[1])
    if rule == "SPACING ADJACENTCUTS":
        found = re.search(r"SPACING\s+(\S+)\s+ADJACENTCUTS\s+(\d+)\s+WITHIN\s+(\S+)\s*;", text)
        if not found:
            raise LookupError(f"{section} has no {rule}")
        return {"adjacent_space": float(found[1]), "adjacent_cuts": int(found[2]),
                "adjacent_within": float(found[3])}[key]
    if rule == "DENSITYCHECKWINDOW":
        return float(re.search(r"DENSITYCHECKWINDOW\s+(\S+)", text)[1])
    if rule == "DIRECTION":
        return re.search(r"\bDIRECTION\s+(\w+)", text)[1].lower()
    found = re.search(rf"(?<![\w])(?<!PREFER){rule}\s+([^\s;]+)\s*;", text)
    if not found:
        raise LookupError(f"{section} has no {rule}")
    word = found[1]
    return float(word) if re.match(r"^-?[\d.]+$", word) else word


def json_key(rule, key):
    """The rule-value key of a deck rule, for one entry of the rule file."""
    base = re.match(r"^(TM\d|TV\d|M\d|V\d|Ant)(Fil)?\.(\w+?)(?:_\w+)?$", rule)
    if not base:
        raise LookupError(f"no rule value for {rule}")
    layer, filler, letter = base.groups()
    if filler:
        prefix = layer + "Fil" if layer.startswith("TM") else "MFil"
    elif layer in ("M2", "M3", "M4", "M5"):
        prefix = "Mn"
    elif layer in ("V2", "V3", "V4"):
        prefix = "Vn"
    else:
        prefix = layer
    name = f"{prefix}_{letter}"
    if key.endswith("_width") and not key.startswith(("min", "max")):
        name += "_w"
    elif key.endswith("_run"):
        name += "_cr"
    elif filler and key in ("window", "step"):
        name = "MFil_h_w"
    return name


def from_deck(rule, key, unit):
    # rules that only the extra deck holds carry their value in their description
    if not key.endswith(("_width", "_run")) or key.startswith(("min", "max")):
        found = re.search(rf'output\("{re.escape(rule)}",\s*"[^"]*=\s*([\d.]+)\s*"\)', extra_deck)
        if found:
            return float(found[1])
    name = json_key(rule, key)
    if name not in deck_values:
        raise LookupError(f"{rule}: no rule value {name}")
    value = float(deck_values[name])
    if key == "step":
        value /= 2
    if unit == "pct":
        value *= 100
    return value


def from_layers(rule):
    variable = rule.lower().replace(".drawing", "_drw").replace(".", "_")
    found = re.search(rf"^{variable}\s*=\s*get_polygons\((\d+),\s*(\d+)\)", layer_text, re.M)
    if not found:
        found = re.search(rf'^{rule}\s*=\s*source\.polygons\("(\d+)/(\d+)"\)', extra_deck, re.M)
    if not found and rule == "prBoundary":
        found = re.search(r"^prboundary_drw\s*=\s*get_polygons\((\d+),\s*(\d+)\)", layer_text, re.M)
    if not found and rule == "TRANS":
        found = re.search(r"^trans_drw\s*=\s*get_polygons\((\d+),\s*(\d+)\)", layer_text, re.M)
    if not found:
        raise LookupError(f"no layer {rule} in the deck's layer definitions")
    return [int(found[1]), int(found[2])]


def from_fill(section, rule):
    layer = fill_config[section]["non-opc"]
    value = layer[rule]
    return float(value[0] if isinstance(value, list) else value)


def from_cells(section, rule, key):
    name = section.split()[-1]
    block = lef_block("MACRO", name, cell_lef)
    if rule == "CLASS CORE ANTENNACELL":
        if "CLASS CORE ANTENNACELL" not in block:
            raise LookupError(f"{name} is no antenna cell")
        return name
    if rule == "SIZE":
        width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", block).groups())
        return width if key == "width" else height
    if rule == "PIN":
        return re.search(r"PIN\s+(\w+)\s*\n\s*DIRECTION INPUT", block)[1]
    if rule == "ANTENNADIFFAREA":
        return float(re.search(r"ANTENNADIFFAREA\s+(\S+)", block)[1])
    raise LookupError(f"{rule} is not read from the cell LEF")


def from_liberty(section, rule):
    parts = [part.strip() for part in section.split(",")]
    if parts[0].startswith("cell"):
        corner, cell = "typ_1p20V_25C", parts[0].split()[-1]
    else:
        corner, cell = parts[0], "sg13g2_antennanp"
    text = (PLATFORM / "lib" / f"sg13g2_stdcell_{corner}.lib").read_text()
    start = re.search(rf'cell\s*\(\s*"?{cell}"?\s*\)', text)
    body = text[start.end():start.end() + 20000]
    if rule == "area":
        return float(re.search(r"\barea\s*:\s*(\S+?);", body)[1])
    unit = re.search(r"capacitive_load_unit\s*\(\s*(\S+)\s*,\s*(\w+)\s*\)", text)
    scale = float(unit[1]) * {"ff": 1.0, "pf": 1000.0}[unit[2].lower()]
    pin = re.search(r'pin\s*\(\s*"?A"?\s*\)(.*?)\n\s*}', body, re.S)
    return float(re.search(rf"\b{rule}\s*:\s*(\S+?);", pin[1])[1]) * scale


def expected(group, name, key, entry):
    source, rule, unit = entry["source"], entry["rule"], entry["unit"]
    title, _, section = source.partition(", ")
    if title == "technology LEF":
        return from_tech_lef(section, rule, key)
    if title == "SG13G2 KLayout DRC deck" and section.startswith(("layer definitions", "extra rules, layer definitions")):
        return from_layers(rule)
    if title == "SG13G2 KLayout density deck" and rule == "prBoundary":
        return from_layers(rule)
    if title == "SG13G2 KLayout antenna deck" and rule == "has_diode":
        return float(re.search(r"area\(d\) > ([\d.]+) \? 1 : 0", antenna_deck)[1])
    if title.startswith("SG13G2 KLayout"):
        if rule == "kit":
            return "ihp-sg13g2"
        return from_deck(rule, key, unit)
    if title == "flow fill configuration":
        return from_fill(section, rule)
    if title == "standard-cell LEF":
        return from_cells(section, rule, key)
    if title == "standard-cell Liberty":
        return from_liberty(section, rule)
    raise LookupError(f"unknown source '{source}'")


def same(a, b):
    if isinstance(a, (int, float)) and isinstance(b, (int, float)):
        return math.isclose(a, b, rel_tol=1e-6, abs_tol=1e-9)
    if isinstance(a, list) and isinstance(b, list):
        return len(a) == len(b) and all(same(x, y) for x, y in zip(a, b))
    return a == b


def entries(tree, path=()):
    for key, item in tree.items():
        if isinstance(item, dict) and "value" in item:
            yield path, key, item
        elif isinstance(item, dict):
            yield from entries(item, path + (key,))
        else:
            yield path, key, {"bad": item}


def main():
    rules = tomllib.loads(RULES.read_text())
    problems, checked = [], 0
    for path, key, entry in entries(rules):
        where = ".".join(path + (key,))
        if set(entry) != {"value", "unit", "rule", "source"}:
            problems.append(f"{where}: needs exactly value, unit, rule and source")
            continue
        if entry["unit"] not in UNITS:
            problems.append(f"{where}: unknown unit {entry['unit']}")
        group = path[0]
        if group == "double" or entry["source"].startswith("via screen"):
            continue
        if entry["rule"] == "LAYER" and entry["source"] == "technology LEF, layer order":
            names = [name for name, _ in LAYER_ORDER]
            at = names.index(path[1])
            want = names[at - 1] if key == "below" else names[at + 1]
            if entry["value"] != want:
                problems.append(f"{where}: {entry['value']}, the LEF's layer order gives {want}")
            checked += 1
            continue
        try:
            want = expected(group, path[-1], key, entry)
        except (LookupError, KeyError, TypeError, AttributeError) as error:
            problems.append(f"{where}: cannot be checked ({error})")
            continue
        checked += 1
        if not same(entry["value"], want):
            problems.append(f"{where} = {entry['value']}, {entry['source']} gives {want}")

    vias = parse_lef(PLATFORM / "lef" / "sg13g2_tech.lef")[0]
    for name, entry in rules.get("double", {}).items():
        if name not in vias:
            problems.append(f"double.{name}: no such via in the technology LEF")
            continue
        row = describe(name, vias[name], rules)
        for key, want in (("cut_layer", row["cut_layer"]), ("cuts", row["cuts"]), ("resistance", row["resistance"]),
                          ("breaks", row["breaks"])):
            checked += 1
            if not same(sorted(entry[key]["value"]) if key == "breaks" else entry[key]["value"], want):
                problems.append(f"double.{name}.{key} = {entry[key]['value']}, the LEF and the screen give {want}")
    missing = {name for name, via in vias.items() if describe(name, via, rules)["cuts"] > 1} - set(rules.get("double", {}))
    problems += [f"double-cut via {name} has no entry" for name in sorted(missing)]

    for problem in problems:
        print(problem)
    print(f"{checked} values checked, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
