"""Block settings files for the unit tests, with stand-in input files."""
import json
import math
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
KIT_RULES = ROOT / "trefoil" / "kit" / "sg13g2.rules.toml"

INPUTS = ("block.odb", "block.def", "tech.lef", "cells.lef", "block.v", "cells.gds",
          "macro.gds", "func.sdc", "test.sdc", "slow.lib", "fast.lib", "macro_slow.lib",
          "rcx.rules", "drc.lydrc", "antenna.lydrc")


def make_inputs(folder):
    """Empty stand-ins for every file a settings file names; config only looks for them."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name in INPUTS:
        (folder / name).write_text("")
    return folder


def minimal():
    return {
        "block": {"name": "tiny", "odb": "block.odb", "gds": ["cells.gds"], "output": "out"},
        "kit": {"rules": str(KIT_RULES), "extraction_rules": "rcx.rules",
                "diode": "sg13g2_antennanp", "filler_cells": ["sg13g2_fill_1"]},
        "mode": [{"name": "func", "sdc": ["func.sdc"]}],
        "corner": [{"name": "slow", "liberty": ["slow.lib"], "rc": "max"}],
    }


def full():
    data = minimal()
    data["mode"].append({"name": "test", "sdc": ["test.sdc"]})
    data["corner"].append({"name": "fast", "liberty": ["fast.lib"], "rc": "min",
                           "role": "hold"})
    return data


def value(item):
    if isinstance(item, bool):
        return "true" if item else "false"
    if isinstance(item, (int, str)):
        return json.dumps(item)
    if isinstance(item, float):
        return repr(item) if math.isfinite(item) else ("nan" if item != item else "inf")
    if isinstance(item, list):
        return "[" + ", ".join(value(x) for x in item) + "]"
    if isinstance(item, dict):
        return "{" + ", ".join(f"{json.dumps(k)} = {value(v)}" for k, v in item.items()) + "}"
    raise TypeError(f"no TOML form for {item!r}")


def dump(data):
    lines = []
    for section, table in data.items():
        if isinstance(table, list):
            for entry in table:
                lines.append(f"[[{section}]]")
                lines += [f"{key} = {value(item)}" for key, item in entry.items()]
                lines.append("")
        else:
            lines.append(f"[{section}]")
            lines += [f"{json.dumps(key)} = {value(item)}" for key, item in table.items()]
            lines.append("")
    return "\n".join(lines)


def write(folder, data, name="block.toml"):
    path = Path(folder) / name
    path.write_text(dump(data))
    return path
