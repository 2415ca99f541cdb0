"""A routed two-buffer block on the kit's LEF, written at run time for the unit tests.

in -> u1 (sg13g2_buf_1) -> mid -> u2 (sg13g2_buf_1) -> out, on Metal1 to Metal3, in a
40 um by 30 um die with supply rails. Variants add or break one thing each, as the tests
need them.
"""
import os
from pathlib import Path

import settings

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
CELL_LEF = PLATFORM / "lef" / "sg13g2_stdcell.lef"
CELL_GDS = PLATFORM / "gds" / "sg13g2_stdcell.gds"
SLOW_LIB = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
FAST_LIB = PLATFORM / "lib" / "sg13g2_stdcell_fast_1p32V_m40C.lib"
RCX_RULES = PLATFORM / "IHP_rcx_patterns.rules"
FILLERS = ["sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"]

# the single-cut Via2 of net mid on its Metal3 run, clear of every other shape
MID_VIA2 = (24480, 13000)

NETS = {
    "in": "( PIN in ) ( u1 A )\n  + ROUTED Metal2 ( 5280 100 ) ( * 9660 ) Via1_YX",
    "mid": "( u1 X ) ( u2 A )\n"
           "  + ROUTED Metal1 ( 6250 10000 ) Via1_YX\n"
           "    NEW Metal2 ( 6250 10000 ) ( * 13000 ) Via2_YX\n"
           "    NEW Metal3 ( 6250 13000 ) ( 24480 * ) Via2_YX\n"
           "    NEW Metal2 ( 24480 13000 ) ( * 9660 ) Via1_YX",
    "out": "( u2 X ) ( PIN out )\n"
           "  + ROUTED Metal1 ( 25450 10000 ) Via1_YX\n"
           "    NEW Metal2 ( 25450 10000 ) ( * 29900 )",
}

COMPONENTS = {
    "u1": "sg13g2_buf_1 + PLACED ( 4800 7560 ) N",
    "u2": "sg13g2_buf_1 + PLACED ( 24000 7560 ) N",
}

PINS = {
    "in": "+ NET in + DIRECTION INPUT + USE SIGNAL\n"
          "  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 5280 100 ) N",
    "out": "+ NET out + DIRECTION OUTPUT + USE SIGNAL\n"
           "  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 25450 29900 ) N",
}


# a Metal3 run of another net 0.3 um above mid's run, beside the Via2 at MID_VIA2
SIDE = "+ ROUTED Metal3 ( 20000 13500 ) ( 28000 * )"


# fillers beside u2, two of which a diode on net mid replaces
FILLER_CELLS = {
    "fill_a": "sg13g2_fill_2 + PLACED ( 26400 7560 ) N",
    "fill_b": "sg13g2_fill_2 + PLACED ( 27360 7560 ) N",
    "fill_c": "sg13g2_fill_1 + PLACED ( 28320 7560 ) N",
}
DIODE = "trefoil_diode_A000001"
DIODE_REPLACES = ("fill_a", "fill_b")
DIODE_CELLS = {
    DIODE: "sg13g2_antennanp + PLACED ( 26400 7560 ) N",
    "trefoil_fill_A000001_1": "sg13g2_fill_1 + PLACED ( 27840 7560 ) N",
}

# fillers left of the flop u3, two of which a diode on its clock net replaces
FLOP_FILLERS = {
    "fill_p": "sg13g2_fill_1 + PLACED ( 9600 15120 ) N",
    "fill_q": "sg13g2_fill_2 + PLACED ( 10080 15120 ) N",
    "fill_r": "sg13g2_fill_2 + PLACED ( 11040 15120 ) N",
}
FLOP_DIODE_REPLACES = ("fill_q", "fill_r")
FLOP_DIODE_CELLS = {
    DIODE: "sg13g2_antennanp + PLACED ( 10080 15120 ) N",
    "trefoil_fill_A000001_1": "sg13g2_fill_1 + PLACED ( 11520 15120 ) N",
}

# the flop's data input is timed against the clock at its clock pin, which a buffer drives
SDC_FLOP = """create_clock -name core -period 2.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_1 [get_ports {clk din}]
set_input_delay -max 0.3 -clock core [get_ports din]
set_input_delay -min HOLD_DELAY -clock core [get_ports din]
"""

VIA_BOXES = {
    "Via1_YX": {"Metal1": (-105, -145, 105, 145), "Metal2": (-145, -100, 145, 100)},
    "Via2_YX": {"Metal2": (-105, -145, 105, 145), "Metal3": (-145, -100, 145, 100)},
}


def drawn_shapes(variant="routed"):
    """Metal of the nets' wires, vias and pins as the DEF draws them: (layer, net, box)."""
    def segment(layer, net, x0, y0, x1, y1):
        return (layer, net, (min(x0, x1) - 100, min(y0, y1) - 100,
                             max(x0, x1) + 100, max(y0, y1) + 100))

    def via(name, net, x, y):
        return [(layer, net, (x + b[0], y + b[1], x + b[2], y + b[3]))
                for layer, b in VIA_BOXES[name].items()]

    shapes = [segment("Metal2", "in", 5280, 100, 5280, 9660),
              *via("Via1_YX", "in", 5280, 9660),
              ("Metal2", "in", (5180, 0, 5380, 200)),
              *via("Via1_YX", "mid", 6250, 10000),
              segment("Metal2", "mid", 6250, 10000, 6250, 13000),
              *via("Via2_YX", "mid", 6250, 13000),
              segment("Metal3", "mid", 6250, 13000, 24480, 13000),
              *via("Via2_YX", "mid", 24480, 13000),
              segment("Metal2", "mid", 24480, 13000, 24480, 9660),
              *via("Via1_YX", "mid", 24480, 9660),
              *via("Via1_YX", "out", 25450, 10000),
              segment("Metal2", "out", 25450, 10000, 25450, 29900),
              ("Metal2", "out", (25350, 29800, 25550, 30000))]
    if "neighbour" in variant.split("+"):
        shapes.append(segment("Metal3", "side", 20000, 13500, 28000, 13500))
    return shapes


def variant_parts(variant):
    """Variants join with +, as in neighbour+clock."""
    nets = dict(NETS)
    components = dict(COMPONENTS)
    pins = dict(PINS)
    for part in variant.split("+"):
        if part == "unrouted":
            nets["mid"] = "( u1 X ) ( u2 A )"
        elif part == "unplaced":
            components["u2"] = "sg13g2_buf_1 + UNPLACED"
        elif part == "unknown_master":
            components["u2"] = "sg13g2_nosuch_1 + PLACED ( 24000 7560 ) N"
        elif part == "unknown_layer":
            nets["out"] = "( u2 X ) ( PIN out )\n  + ROUTED Metal9 ( 25450 10000 ) ( * 29900 )"
        elif part == "neighbour":
            nets["side"] = SIDE
        elif part == "clock":
            nets["mid"] += "\n  + USE CLOCK"
        elif part == "fillers":
            components.update(FILLER_CELLS)
        elif part == "diode":
            components.update(FILLER_CELLS)
            for name in DIODE_REPLACES:
                del components[name]
            components.update(DIODE_CELLS)
            nets["mid"] = nets["mid"].replace("( u2 A )", f"( u2 A ) ( {DIODE} A )")
            nets["mid"] += ("\n    NEW Metal2 ( 24480 9660 ) ( * 9000 ) ( 27080 * ) ( * 9940 )"
                            " Via1_YX")
        elif part in ("flop", "flop_diode"):
            components["u3"] = "sg13g2_dfrbpq_1 + PLACED ( 12000 15120 ) N"
            components.update(FLOP_FILLERS)
            pins["clk"] = ("+ NET clk + DIRECTION INPUT + USE CLOCK\n"
                           "  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 18720 29900 ) N")
            pins["din"] = ("+ NET din + DIRECTION INPUT + USE SIGNAL\n"
                           "  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 12430 29900 ) N")
            nets["clk"] = ("( PIN clk ) ( u3 CLK )\n"
                           "  + ROUTED Metal1 ( 18720 16800 ) Via1_XX\n"
                           "    NEW Metal2 ( 18720 16800 ) ( * 29900 )")
            nets["din"] = ("( PIN din ) ( u3 D )\n"
                           "  + ROUTED Metal1 ( 12430 16600 ) Via1_YX\n"
                           "    NEW Metal2 ( 12430 16600 ) ( * 29900 )")
            if part == "flop_diode":
                for name in FLOP_DIODE_REPLACES:
                    del components[name]
                components.update(FLOP_DIODE_CELLS)
                nets["clk"] = nets["clk"].replace("( u3 CLK )", f"( u3 CLK ) ( {DIODE} A )")
                nets["clk"] += ("\n    NEW Metal2 ( 18720 18000 ) Via2_YX"
                                "\n    NEW Metal3 ( 18720 18000 ) ( 10760 * ) Via2_YX"
                                "\n    NEW Metal2 ( 10760 18000 ) ( * 17500 ) Via1_YX")
            nets["clk"] += "\n  + USE CLOCK"
        elif part == "jump":
            nets["mid"] = ("( u1 X ) ( u2 A )\n"
                           "  + ROUTED Metal1 ( 6250 10000 ) Via1_YX\n"
                           "    NEW Metal2 ( 6250 10000 ) ( * 14000 ) Via2_YX\n"
                           "    NEW Metal3 ( 6250 14000 ) ( 24480 * ) Via2_YX\n"
                           "    NEW Metal2 ( 24480 14000 ) ( * 9660 ) Via1_YX")
        elif part != "routed":
            raise ValueError(f"no variant {part}")
    return nets, components, pins


def def_text(variant="routed"):
    nets, components, pins = variant_parts(variant)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tiny ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 30000 ) ;"]
    for row in range(6):
        y = 3780 + row * 3780
        orient = "N" if row % 2 == 1 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite 2400 {y} {orient} DO 73 BY 1 STEP 480 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"  - {name} {text} ;" for name, text in components.items()]
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    lines += [f"  - {name} {text} ;" for name, text in pins.items()]
    lines.append("END PINS")
    lines.append("SPECIALNETS 2 ;")
    for name, use, first in (("VDD", "POWER", 0), ("VSS", "GROUND", 1)):
        rails = [f"( 2400 {3780 * (k + 1)} ) ( 37440 {3780 * (k + 1)} )"
                 for k in range(first, 7, 2)]
        route = "\n    NEW ".join(f"Metal1 440 + SHAPE FOLLOWPIN {rail}" for rail in rails)
        lines.append(f"  - {name} ( * {name} ) + USE {use}\n    + ROUTED {route} ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    lines += [f"  - {name} {text} ;" for name, text in nets.items()]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


VERILOG = """module tiny (in, out);
  input in;
  output out;
  wire mid;
  sg13g2_buf_1 u1 (.A(in), .X(mid));
  sg13g2_buf_1 u2 (.A(mid), .X(out));
endmodule
"""

VERILOG_FLOP = """module tiny (in, out, clk, din);
  input in, clk, din;
  output out;
  wire mid;
  sg13g2_buf_1 u1 (.A(in), .X(mid));
  sg13g2_buf_1 u2 (.A(mid), .X(out));
  sg13g2_dfrbpq_1 u3 (.CLK(clk), .D(din));
endmodule
"""

SDC = """create_clock -name virtual -period 2.0
set_input_delay 0.2 -clock virtual [get_ports in]
set_output_delay 0.2 -clock virtual [get_ports out]
"""


def write(folder, variant="routed"):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "tiny.def").write_text(def_text(variant))
    flop = any(part.startswith("flop") for part in variant.split("+"))
    (folder / "tiny.v").write_text(VERILOG_FLOP if flop else VERILOG)
    (folder / "tiny.sdc").write_text(SDC)
    return folder / "tiny.def"


def settings_data(output="out"):
    return {
        "block": {"name": "tiny", "def": "tiny.def", "lef": [str(TECH_LEF), str(CELL_LEF)],
                  "gds": [str(CELL_GDS)], "output": output},
        "kit": {"rules": str(settings.KIT_RULES), "extraction_rules": str(RCX_RULES),
                "diode": "sg13g2_antennanp", "filler_cells": FILLERS},
        "mode": [{"name": "func", "sdc": ["tiny.sdc"]}],
        "corner": [{"name": "slow", "liberty": [str(SLOW_LIB)], "rc": "max"}],
        "run": {"workers": 1, "threads": 2},
    }


def write_settings(folder, variant="routed", data=None):
    write(folder, variant)
    return settings.write(folder, data or settings_data())
