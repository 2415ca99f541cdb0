"""A routed block with a divide-by-two generated clock, on the kit's LEF.

clk -> ub (sg13g2_buf_1) -> core_clk -> u_div/CLK; u_div/Q -> bus_clk -> u_bus/CLK, and the
port din feeds u_bus/D, a bus clock endpoint. The variant detour sends core_clk, the
generated clock's source branch, about 35 um further round on Metal3.
"""
from pathlib import Path

import settings
import tiny_block

COMPONENTS = {
    "ub": "sg13g2_buf_1 + PLACED ( 4800 7560 ) N",
    "u_div": "sg13g2_dfrbpq_1 + PLACED ( 12000 15120 ) N",
    "u_bus": "sg13g2_dfrbpq_1 + PLACED ( 12000 22680 ) N",
}

PINS = {
    "clk": "+ NET clk + DIRECTION INPUT + USE CLOCK\n"
           "  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 5280 100 ) N",
    "din": "+ NET din + DIRECTION INPUT + USE SIGNAL\n"
           "  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 12430 29900 ) N",
}

NETS = {
    "clk": "( PIN clk ) ( ub A )\n"
           "  + ROUTED Metal2 ( 5280 100 ) ( * 9660 ) Via1_YX\n  + USE CLOCK",
    "core_clk": "( ub X ) ( u_div CLK )\n"
                "  + ROUTED Metal1 ( 6250 10000 ) Via1_YX\n"
                "    NEW Metal2 ( 6250 10000 ) ( * 13000 ) Via2_YX\n"
                "    NEW Metal3 ( 6250 13000 ) ( 18720 * ) Via2_YX\n"
                "    NEW Metal2 ( 18720 13000 ) ( * 16800 ) Via1_XX\n  + USE CLOCK",
    "bus_clk": "( u_div Q ) ( u_bus CLK )\n"
               "  + ROUTED Metal1 ( 24605 17720 ) Via1_YX\n"
               "    NEW Metal2 ( 24605 17720 ) ( * 20000 ) Via2_YX\n"
               "    NEW Metal3 ( 24605 20000 ) ( 18720 * ) Via2_YX\n"
               "    NEW Metal2 ( 18720 20000 ) ( * 24360 ) Via1_XX\n  + USE CLOCK",
    "din": "( PIN din ) ( u_bus D )\n"
           "  + ROUTED Metal1 ( 12430 24160 ) Via1_YX\n"
           "    NEW Metal2 ( 12430 24160 ) ( * 29900 )",
}

DETOUR = ("( ub X ) ( u_div CLK )\n"
          "  + ROUTED Metal1 ( 6250 10000 ) Via1_YX\n"
          "    NEW Metal2 ( 6250 10000 ) ( * 13000 ) Via2_YX\n"
          "    NEW Metal3 ( 6250 13000 ) ( 36000 * ) Via2_YX\n"
          "    NEW Metal2 ( 36000 13000 ) ( * 11000 ) Via2_YX\n"
          "    NEW Metal3 ( 36000 11000 ) ( 18720 * ) Via2_YX\n"
          "    NEW Metal2 ( 18720 11000 ) ( * 16800 ) Via1_XX\n  + USE CLOCK")

VERILOG = """module tiny (clk, din);
  input clk, din;
  wire core_clk, bus_clk;
  sg13g2_buf_1 ub (.A(clk), .X(core_clk));
  sg13g2_dfrbpq_1 u_div (.CLK(core_clk), .Q(bus_clk));
  sg13g2_dfrbpq_1 u_bus (.CLK(bus_clk), .D(din));
endmodule
"""

# din is timed against the core clock, so only the capture edge at u_bus carries the
# generated clock's source latency; against the bus clock that latency would sit on both
# edges and cancel
SDC = """create_clock -name core -period 2.0 [get_ports clk]
create_generated_clock -name bus -source [get_ports clk] -divide_by 2 [get_pins u_div/Q]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_1 [get_ports {clk din}]
set_input_delay -max 0.3 -clock core [get_ports din]
set_input_delay -min HOLD_DELAY -clock core [get_ports din]
"""


def def_text(variant="routed"):
    nets = dict(NETS)
    if variant == "detour":
        nets["core_clk"] = DETOUR
    elif variant != "routed":
        raise ValueError(f"no variant {variant}")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tiny ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 30000 ) ;"]
    for row in range(6):
        orient = "N" if row % 2 == 1 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite 2400 {3780 + row * 3780} {orient} DO 73 BY 1 "
                     "STEP 480 0 ;")
    lines.append(f"COMPONENTS {len(COMPONENTS)} ;")
    lines += [f"  - {name} {text} ;" for name, text in COMPONENTS.items()]
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(PINS)} ;")
    lines += [f"  - {name} {text} ;" for name, text in PINS.items()]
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


def write_settings(folder, variant="routed", hold_delay=0.1):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "tiny.def").write_text(def_text(variant))
    (folder / "tiny.v").write_text(VERILOG)
    (folder / "tiny.sdc").write_text(SDC.replace("HOLD_DELAY", f"{hold_delay:.6f}"))
    return settings.write(folder, tiny_block.settings_data())
