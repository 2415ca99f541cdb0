"""Blocks for the antenna stage's timing policy.

The antenna case is the antenna test case's block of one input, whose run lies on Metal5
and which only a diode repairs, with the input driven by a buffer so that a diode costs
setup on the input's path. The input delay sets that path's start slack.

The ledger case is the routable tiny block with a long detour of net out, which a record
of a later stage takes, after a diode on net mid.
"""
import os
import subprocess
import sys
from pathlib import Path

import routable_block
import settings
import tiny_block

ROOT = Path(__file__).resolve().parents[3]
MAKE_CASE = ROOT / "tests" / "cases" / "antenna" / "make_case.py"
DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / \
    "tech" / "drc" / "rule_decks" / "antenna.drc"

# one input on Metal2 to Metal5, run on Metal5, with diode spots about 40 um from its flop
ONE_INPUT = ["--inputs", "1", "--driven", "0", "--layers", "Metal2-Metal5",
             "--avoid", "Metal3", "--clear", "60", "20", "14", "20",
             "--clear", "60", "70", "4", "20", "--wall", "Metal2", "5", "-14", "80", "-1.5"]

SDC = """create_clock -name core_clock -period 2.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_1 [get_ports in_*]
set_input_delay INPUT_DELAY -clock core_clock [get_ports in_*]
set_output_delay 0.1 -clock core_clock [get_ports out_*]
"""

# the input delay at which the tests measure the start slack and set the delay from it
DEFAULT_DELAY = 0.4


def build_antenna_case(folder):
    """Place and route the case; the error text, or '' when it built."""
    made = subprocess.run([sys.executable, str(MAKE_CASE), "--out", str(folder), *ONE_INPUT,
                           "--run"], capture_output=True, text=True, timeout=300)
    if made.returncode == 0:
        return ""
    log = Path(folder) / "flow.log"
    tail = log.read_text().splitlines()[-20:] if log.is_file() else []
    return made.stderr + "\n".join(tail)


def write_antenna_settings(folder, input_delay=DEFAULT_DELAY, budget=None, name="block.toml"):
    folder = Path(folder).resolve()
    (folder / "antenna_case.sdc").write_text(SDC.replace("INPUT_DELAY", f"{input_delay:.6f}"))
    rules = folder / "rules.toml"
    rules.write_text(settings.KIT_RULES.read_text() + "\n[router]\nsignal_layers = {value = "
                     "[\"Metal2\", \"Metal5\"], unit = \"name\", rule = \"signal layers\", "
                     "source = \"antenna test case\"}\n")
    data = {
        "block": {"name": "antenna_case", "odb": "antenna_case.odb",
                  "gds": [str(tiny_block.CELL_GDS)], "output": "out"},
        "kit": {"rules": str(rules), "extraction_rules": str(tiny_block.RCX_RULES),
                "antenna_deck": str(DECK), "diode": "sg13g2_antennanp",
                "filler_cells": ["sg13g2_fill_1", "sg13g2_fill_2"]},
        "mode": [{"name": "func", "sdc": ["antenna_case.sdc"]}],
        "corner": [{"name": "slow", "liberty": [str(tiny_block.SLOW_LIB)], "rc": "max"}],
        "antenna": {"diode_area_pct": 100.0},
        "run": {"workers": 1, "threads": 2},
    }
    if budget is not None:
        data["timing"] = {"tns_budget_ns": {"func/slow": budget}}
    return settings.write(folder, data, name)


# net out's detour: up to y = 26000, east on Metal3 to x = 38000, up and back west on Metal3
OUT_DETOUR = ("( u2 X ) ( PIN out )\n"
              "  + ROUTED Metal1 ( 25450 10000 ) Via1_YX\n"
              "    NEW Metal2 ( 25450 10000 ) ( * 26000 ) Via2_YX\n"
              "    NEW Metal3 ( 25450 26000 ) ( 38000 * ) Via2_YX\n"
              "    NEW Metal2 ( 38000 26000 ) ( * 28400 ) Via2_YX\n"
              "    NEW Metal3 ( 38000 28400 ) ( 25450 * ) Via2_YX\n"
              "    NEW Metal2 ( 25450 28400 ) ( * 29900 )")


def ledger_def_text(variant):
    """Variants of the routable tiny block, and out_detour joined to them with +."""
    parts = variant.split("+")
    text = routable_block.def_text("+".join(p for p in parts if p != "out_detour") or "routed")
    if "out_detour" in parts:
        start = text.index("  - out (", text.index("\nNETS "))
        end = text.index(";", start)
        text = text[:start] + f"  - out {OUT_DETOUR} " + text[end:]
    return text


def write_ledger_block(folder, variant, output_delay=0.2, budget=None):
    folder = Path(folder)
    routable_block.write(folder, "+".join(p for p in variant.split("+") if p != "out_detour")
                         or "routed")
    (folder / "tiny.def").write_text(ledger_def_text(variant))
    (folder / "tiny.sdc").write_text(tiny_block.SDC.replace(
        "set_output_delay 0.2", f"set_output_delay {output_delay:.6f}"))
    data = tiny_block.settings_data()
    if budget is not None:
        data["timing"] = {"tns_budget_ns": {"func/slow": budget}}
    return settings.write(folder, data)


# the ranked case: net mid takes the detour, so its Metal2 drop into u2/A (about 15 um)
# belongs to the gate alone, and the buffer's gate area is cut so that this drop violates
# while the 10 um run of net in does not
GATE_AREA = 0.012


def write_ranked_block(folder, output_delay=0.2):
    folder = Path(folder).resolve()
    routable_block.write(folder, "detour")
    (folder / "tiny.sdc").write_text(tiny_block.SDC.replace(
        "set_output_delay 0.2", f"set_output_delay {output_delay:.6f}"))
    text = tiny_block.CELL_LEF.read_text()
    start = text.index("MACRO sg13g2_buf_1\n")
    end = text.index("END sg13g2_buf_1", start)
    macro = text[start:end].replace("ANTENNAGATEAREA 0.1807 ", f"ANTENNAGATEAREA {GATE_AREA} ")
    if macro == text[start:end]:
        raise ValueError("the cell LEF has no gate area 0.1807 for sg13g2_buf_1")
    (folder / "cells.lef").write_text(text[:start] + macro + text[end:])
    rules = folder / "rules.toml"
    rules.write_text(settings.KIT_RULES.read_text() + "\n[router]\nsignal_layers = {value = "
                     "[\"Metal2\", \"Metal5\"], unit = \"name\", rule = \"signal layers\", "
                     "source = \"ranked test case\"}\n")
    data = tiny_block.settings_data()
    data["block"]["lef"] = [str(tiny_block.TECH_LEF), str(folder / "cells.lef")]
    data["kit"]["rules"] = str(rules)
    data["kit"]["antenna_deck"] = str(DECK)
    return settings.write(folder, data)
