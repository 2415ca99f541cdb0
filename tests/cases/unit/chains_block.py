"""Four copies of the tiny block's buffer chain side by side, timed at a slow and a fast corner.

Chain k is in_k -> u1_k -> mid_k -> u2_k -> out_k, drawn as the tiny block draws its one chain
and moved PITCH to the right of chain k - 1, so that about 20 um lie between the wires of two
chains, several times the coupling reach of the extraction rules. The variant detour takes every
mid_k the long way round on Metal3 near the top of the die, and the variant detour2 takes it
round at y = DETOUR2_Y instead. The outputs of the chains named tight have little setup slack.
"""
from pathlib import Path

import settings
import tiny_block

CHAINS = ("a", "b", "c", "d")
PITCH = 40000
DIE = (PITCH * len(CHAINS), 30000)
DETOUR_Y = 25000
DETOUR2_Y = 20000

# an output of a tight chain keeps about 30 ps of setup slack, so that a detour of its mid
# net (about 20 ps at the slow corner) takes it below the judge's 20 ps margin
TIGHT_OUTPUT_DELAY = 1.586


def sdc(tight=()):
    """One virtual clock, with every output a setup and a hold endpoint."""
    lines = ["create_clock -name virtual -period 2.0"]
    for k in CHAINS:
        lines.append(f"set_input_delay 0.2 -clock virtual [get_ports in_{k}]")
        if k in tight:
            lines.append(f"set_output_delay -max {TIGHT_OUTPUT_DELAY} -clock virtual [get_ports out_{k}]")
            lines.append(f"set_output_delay -min 0.2 -clock virtual [get_ports out_{k}]")
        else:
            lines.append(f"set_output_delay 0.2 -clock virtual [get_ports out_{k}]")
    return "\n".join(lines) + "\n"


def mid_route(dx, top=None):
    if top is None:
        return ("+ ROUTED Metal1 ( {a} 10000 ) Via1_YX\n"
                "    NEW Metal2 ( {a} 10000 ) ( * 13000 ) Via2_YX\n"
                "    NEW Metal3 ( {a} 13000 ) ( {b} * ) Via2_YX\n"
                "    NEW Metal2 ( {b} 13000 ) ( * 9660 ) Via1_YX").format(a=6250 + dx, b=24480 + dx)
    return ("+ ROUTED Metal1 ( {a} 10000 ) Via1_YX\n"
            "    NEW Metal2 ( {a} 10000 ) ( * {y} ) Via2_YX\n"
            "    NEW Metal3 ( {a} {y} ) ( {b} * ) Via2_YX\n"
            "    NEW Metal2 ( {b} {y} ) ( * 9660 ) Via1_YX").format(a=6250 + dx, b=24480 + dx, y=top)


def parts(variant):
    top = {"routed": None, "detour": DETOUR_Y, "detour2": DETOUR2_Y}[variant]
    components, pins, nets = {}, {}, {}
    for index, k in enumerate(CHAINS):
        dx = index * PITCH
        components[f"u1_{k}"] = f"sg13g2_buf_1 + PLACED ( {4800 + dx} 7560 ) N"
        components[f"u2_{k}"] = f"sg13g2_buf_1 + PLACED ( {24000 + dx} 7560 ) N"
        pins[f"in_{k}"] = (f"+ NET in_{k} + DIRECTION INPUT + USE SIGNAL\n"
                           f"  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( {5280 + dx} 100 ) N")
        pins[f"out_{k}"] = (f"+ NET out_{k} + DIRECTION OUTPUT + USE SIGNAL\n"
                            f"  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( {25450 + dx} 29900 ) N")
        nets[f"in_{k}"] = (f"( PIN in_{k} ) ( u1_{k} A )\n"
                           f"  + ROUTED Metal2 ( {5280 + dx} 100 ) ( * 9660 ) Via1_YX")
        nets[f"mid_{k}"] = f"( u1_{k} X ) ( u2_{k} A )\n  " + mid_route(dx, top)
        nets[f"out_{k}"] = (f"( u2_{k} X ) ( PIN out_{k} )\n"
                            f"  + ROUTED Metal1 ( {25450 + dx} 10000 ) Via1_YX\n"
                            f"    NEW Metal2 ( {25450 + dx} 10000 ) ( * 29900 )")
    return components, pins, nets


def def_text(variant="routed"):
    components, pins, nets = parts(variant)
    width, height = DIE
    sites = (width - 4800) // 480
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN chains ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for row in range(6):
        orient = "N" if row % 2 == 1 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite 2400 {3780 + row * 3780} {orient} DO {sites} BY 1 "
                     "STEP 480 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"  - {name} {text} ;" for name, text in components.items()]
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    lines += [f"  - {name} {text} ;" for name, text in pins.items()]
    lines.append("END PINS")
    lines.append("SPECIALNETS 2 ;")
    for name, use, first in (("VDD", "POWER", 0), ("VSS", "GROUND", 1)):
        rails = [f"( 2400 {3780 * (k + 1)} ) ( {width - 2400} {3780 * (k + 1)} )"
                 for k in range(first, 7, 2)]
        route = "\n    NEW ".join(f"Metal1 440 + SHAPE FOLLOWPIN {rail}" for rail in rails)
        lines.append(f"  - {name} ( * {name} ) + USE {use}\n    + ROUTED {route} ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    lines += [f"  - {name} {text} ;" for name, text in nets.items()]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def settings_data(output="out"):
    data = tiny_block.settings_data(output)
    data["block"]["name"] = "chains"
    data["block"]["def"] = "chains.def"
    data["mode"] = [{"name": "func", "sdc": ["chains.sdc"]}]
    data["corner"].append({"name": "fast", "liberty": [str(tiny_block.FAST_LIB)], "rc": "min",
                           "role": "hold"})
    data["run"] = {"workers": 2, "threads": 2}
    return data


def write_settings(folder, variant="routed", tight=()):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "chains.def").write_text(def_text(variant))
    (folder / "chains.sdc").write_text(sdc(tight))
    return settings.write(folder, settings_data())
