"""The kit's antenna cells: LEF size and antenna data, drawn diffusion, Liberty pin capacitance per corner."""

import json
import os
import re
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
LEF = PLATFORM / "lef" / "sg13g2_stdcell.lef"
GDS = PLATFORM / "gds" / "sg13g2_stdcell.gds"
LIBERTY = sorted((PLATFORM / "lib").glob("sg13g2_stdcell_*.lib"))


def lef_cells():
    text = LEF.read_text()
    cells = {}
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        name, body = match[1], match[2]
        if "ANTENNACELL" not in body:
            continue
        width, height = map(float, re.search(r"SIZE (\S+) BY (\S+)", body).groups())
        pins = {}
        for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1", body, re.S):
            data = dict((key, float(value)) for key, value in re.findall(r"(ANTENNA\w+AREA) (\S+)", pin[2]))
            direction = re.search(r"DIRECTION (\w+)", pin[2])
            pins[pin[1]] = {"direction": direction[1] if direction else None, **data}
        cells[name] = {"width_um": width, "height_um": height, "area_um2": round(width * height, 4), "pins": pins}
    return cells


def drawn(cell_name):
    layout = db.Layout()
    layout.read(str(GDS))
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"{GDS} has no cell {cell_name}")

    def region(layer, datatype):
        return db.Region(cell.begin_shapes_rec(layout.layer(layer, datatype)))

    activ, poly, psd, nsd_block, nwell = region(1, 0), region(5, 0), region(14, 0), region(7, 21), region(31, 0)
    recog_diode = region(99, 31)
    nactiv = activ - poly - (psd + nsd_block)
    pactiv = (activ - poly) & psd
    um2 = layout.dbu ** 2
    return {"activ_um2": round(activ.area() * um2, 4),
            "n_diffusion_um2": round(nactiv.area() * um2, 4),
            "p_diffusion_um2": round(pactiv.area() * um2, 4),
            "n_diode_recognised_um2": round(((nactiv & recog_diode) - nwell).area() * um2, 4),
            "p_diode_recognised_um2": round((pactiv & recog_diode & nwell).area() * um2, 4),
            "gate_um2": round((activ & poly).area() * um2, 4)}


def liberty(cell_name):
    corners = {}
    for path in LIBERTY:
        text = path.read_text()
        unit = re.search(r"capacitive_load_unit\s*\(\s*(\S+)\s*,\s*(\w+)\s*\)", text)
        start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell_name), text)
        if not start:
            raise SystemExit(f"{path.name} has no cell {cell_name}")
        body = text[start.end():start.end() + 20000]
        area = re.search(r"\barea\s*:\s*(\S+?);", body)
        pin = re.search(r'pin\s*\(\s*"?A"?\s*\)(.*?)\n\s*}', body, re.S)
        values = dict(re.findall(r"\b(capacitance|rise_capacitance|fall_capacitance)\s*:\s*(\S+?);", pin[1]))
        scale = float(unit[1]) * {"ff": 1.0, "pf": 1000.0}[unit[2].lower()]
        corners[path.stem.replace("sg13g2_stdcell_", "")] = {
            "area_um2": float(area[1]),
            **{key + "_ff": round(float(value) * scale, 5) for key, value in values.items()}}
    return corners


cells = lef_cells()
if not cells:
    raise SystemExit(f"{LEF} has no CLASS CORE ANTENNACELL")
for name, data in cells.items():
    data["drawn"] = drawn(name)
    data["liberty"] = liberty(name)
json.dump(cells, sys.stdout, indent=1)
print()
