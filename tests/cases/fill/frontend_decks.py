"""Streams a finished DEF with its front-end fill overlay as the flow does, and runs the kit's
density deck, the Activ and GatPoly filler tables of the main deck and the filler rules of the
extra deck on the result.

usage: frontend_decks.py DEF TOP LYT OUT_FOLDER GDS... [--plant]

GDS are the cell and macro layouts followed by the overlay. --plant adds an oversize Activ
filler, a thin GatPoly filler and an Activ filler over the cells to the streamed layout, and
then passes only when the decks report all three. Exit status: 0 clean (or, with --plant,
every planted fault found), 1 markers, 2 a run that did not finish.
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as kdb

FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout"
DECKS = KIT / "tech" / "drc"
EXTRA_LAYERS = [(1, 22), (5, 22), (26, 0), (46, 21)]
PLANTED = {"AFil.a", "GFil.b"}
OVER_CELLS = {"AFil.c", "AFil.c1", "AFil.d"}


def run(command, log, environment=None):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    return status


def allowed_empty():
    """The platform's GDS_ALLOW_EMPTY: the SRAM views' bit cells have no layout of their own."""
    text = (FLOW / "platforms" / "ihp-sg13g2" / "config.mk").read_text()
    found = re.search(r"^export GDS_ALLOW_EMPTY\s*=\s*(\S+)", text, re.M)
    return found.group(1) if found else ""


def finished(log, pattern):
    return re.search(pattern, Path(log).read_text(errors="replace")) is not None


def markers(path):
    root = ElementTree.parse(path).getroot()
    return Counter((item.findtext("category") or "").strip("'\"") for item in root.iterfind("items/item"))


def plant(layout, cell):
    """An oversize Activ filler and a thin GatPoly filler in the corners, and an Activ
    filler on the middle of the block, where the cells are."""
    box = cell.bbox()
    middle = box.center()
    activ, poly = layout.layer(1, 22), layout.layer(5, 22)
    cell.shapes(activ).insert(kdb.Box(box.left, box.bottom, box.left + 6000, box.bottom + 6000))
    cell.shapes(poly).insert(kdb.Box(box.left, box.top - 5000, box.left + 500, box.top))
    cell.shapes(activ).insert(kdb.Box(middle.x, middle.y, middle.x + 3000, middle.y + 3000))


def main(arguments):
    planted = "--plant" in arguments
    arguments = [item for item in arguments if item != "--plant"]
    def_file, top, lyt, folder, *gds = arguments
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    streamed = folder / "streamed.gds"
    status = run(["klayout", "-zz", "-rd", f"design_name={top}", "-rd", f"in_def={Path(def_file).resolve()}",
                  "-rd", f"in_files={' '.join(str(Path(item).resolve()) for item in gds)}", "-rd", "seal_file=",
                  "-rd", f"out_file={streamed}", "-rd", f"tech_file={Path(lyt).resolve()}",
                  "-rd", f"layer_map={FLOW / 'platforms' / 'ihp-sg13g2' / 'sg13g2.map'}",
                  "-r", str(FLOW / "util" / "def2stream.py")], folder / "stream.log",
                 dict(os.environ, GDS_ALLOW_EMPTY=os.environ.get("GDS_ALLOW_EMPTY", allowed_empty())))
    if status != 0 or not streamed.exists():
        print(f"the stream step failed; see {folder / 'stream.log'}")
        return 2

    # sign-off divides by a prBoundary that it adds where the layout has none
    layout = kdb.Layout()
    layout.read(str(streamed))
    cell = layout.cell(top)
    if cell is None:
        print(f"the streamed layout has no cell {top}")
        return 2
    if planted:
        plant(layout, cell)
    boundary = layout.layer(189, 0)
    if cell.shapes(boundary).is_empty():
        cell.shapes(boundary).insert(cell.bbox())
    # without the stream's context information, which makes the deck rebuild some cells
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    checked = folder / "checked.gds"
    layout.write(str(checked), options)

    filler_only = kdb.Layout()
    filler_only.dbu = layout.dbu
    target = filler_only.create_cell(top)
    for pair in EXTRA_LAYERS:
        index = layout.find_layer(*pair)
        if index is not None:
            target.shapes(filler_only.layer(*pair)).insert(kdb.Region(cell.begin_shapes_rec(index)))
    reduced = folder / "fillers.gds"
    filler_only.write(str(reduced), options)

    common = ["-rd", f"topcell={top}", "-rd", f"top_cell={top}", "-rd", "thr=2", "-rd", "threads=2",
              "-rd", f"log={os.devnull}"]
    runs = {
        "density": (["klayout", "-b", "-r", str(DECKS / "rule_decks" / "density.drc"), "-rd", f"input={checked}",
                     "-rd", f"report={folder / 'density.lyrdb'}", "-rd", "run_mode=deep",
                     "-rd", f"drc_json={KIT / 'python' / 'sg13g2_pycell_lib' / 'sg13g2_tech_mod.json'}",
                     "-rd", f"drc_json_default={DECKS / 'rule_decks' / 'sg13g2_tech_default.json'}"] + common,
                    r"DRC run for density table completed"),
        "main": (["klayout", "-b", "-r", str(DECKS / "ihp-sg13g2.drc"), "-rd", f"input={checked}",
                  "-rd", f"report={folder / 'main.lyrdb'}", "-rd", "run_mode=deep", "-rd", "no_feol=true",
                  "-rd", "no_beol=true", "-rd", "tables=activfiller gatpolyfiller", "-rd", "no_offgrid=true",
                  "-rd", "no_angle=true", "-rd", "no_pin=true", "-rd", "no_forbidden=true"] + common,
                 r"DRC run for tables 'activfiller gatpolyfiller' completed"),
        "extra": (["klayout", "-b", "-r", str(DECKS / "rule_decks" / "sg13g2_maximal.drc"), "-rd", f"input={reduced}",
                   "-rd", f"report={folder / 'extra.lyrdb'}", "-rd", "run_mode=flat"] + common,
                  r"DRC run for maximum ruleSet completed"),
    }
    found = {}
    for name, (command, closing_line) in runs.items():
        log = folder / f"{name}.log"
        if run(command, log) != 0 or not finished(log, closing_line):
            print(f"the {name} deck did not finish; see {log}")
            return 2
        found[name] = markers(folder / f"{name}.lyrdb")
        print(name, dict(found[name]) or "no markers")
    for line in (folder / "density.log").read_text(errors="replace").splitlines():
        if re.search(r"(Activ|GatPoly)\s+Density %", line):
            print(line.split(" : ")[-1].strip())

    front_end = {rule: count for counts in found.values() for rule, count in counts.items()
                 if rule.startswith(("AFil", "GFil"))}
    if planted:
        missing = sorted(PLANTED - set(front_end)) + ([] if OVER_CELLS & set(front_end) else ["filler over cells"])
        print("planted faults not reported:", ", ".join(missing) if missing else "none")
        return 1 if missing else 0
    return 1 if front_end else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
