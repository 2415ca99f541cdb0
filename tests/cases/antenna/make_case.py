#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
from pathlib import Path

FLOP = "sg13g2_dfrbpq_1"
TIE = "sg13g2_tiehi"
DIE_UM = 440.0
CORE_MARGIN_UM = 20.0
ROW_UM = 3.78
SITE_UM = 0.48


def snap(value, step):
    return round(round(value / step) * step, 3)


def row_y(y):
    return snap(y - CORE_MARGIN_UM, ROW_UM) + CORE_MARGIN_UM


def site_x(x):
    return snap(x - CORE_MARGIN_UM, SITE_UM) + CORE_MARGIN_UM


def build(inputs, driven, length):
    ports = ["input clk"]
    cells = []
    places = []
    pins = [("clk", "Metal2", DIE_UM / 2, 0.0)]
    blockages = []

    def flop(name, d, q):
        cells.append(f"  {TIE} {name}_tie (.L_HI({name}_rb));")
        cells.append(f"  {FLOP} {name} (.CLK(clk), .D({d}), .Q({q}), .RESET_B({name}_rb));")
        return name

    # block inputs: a long Metal3 run from the left edge into a flop data pin
    for k in range(inputs):
        y = row_y(60.0 + 70.0 * k)
        ports += [f"input in_{k}", f"output out_in_{k}"]
        name = flop(f"r_in_{k}", f"in_{k}", f"out_in_{k}")
        x = site_x(min(DIE_UM - 60.0, length))
        places.append((name, x, y))
        places.append((f"{name}_tie", site_x(x - 4.0), y))
        pins.append((f"in_{k}", "Metal3", 0.0, y + 1.0))
        pins.append((f"out_in_{k}", "Metal3", DIE_UM, y + 1.0))

    # driven nets: the load sits one run length above its driver and a little aside
    for j in range(driven):
        x = site_x(40.0 + 50.0 * j)
        y = row_y(30.0)
        ports.append(f"output out_{j}")
        cells.append(f"  wire long_{j};")
        source = flop(f"r_src_{j}", f"out_{j}", f"long_{j}")
        target = flop(f"r_dst_{j}", f"long_{j}", f"out_{j}")
        places.append((source, x, y))
        places.append((f"{source}_tie", site_x(x - 4.0), y))
        top = row_y(min(DIE_UM - 40.0, 30.0 + length))
        places.append((target, site_x(x + 18.0), top))
        places.append((f"{target}_tie", site_x(x + 14.0), top))
        pins.append((f"out_{j}", "Metal2", x + 25.0, DIE_UM))

        # on every other net a Metal2 blockage above the driver makes the route leave
        # it on Metal3 first, so the Metal2 run belongs to the gate alone
        if j % 2 == 0:
            blockages.append(("Metal2", x - 3.0, y + 2 * ROW_UM, x + 14.0, y + 40.0))

    wires = sorted({c.split("(")[-1].rstrip(");") for c in cells if "_rb" in c})
    lines = ["module antenna_case (", ",\n".join(f"  {p}" for p in ports), ");"]
    lines += [f"  wire {w};" for w in wires]
    lines += cells
    lines.append("endmodule")
    return "\n".join(lines) + "\n", places, pins, blockages


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--inputs", type=int, default=4)
    parser.add_argument("--driven", type=int, default=6)
    parser.add_argument("--length", type=float, default=300.0)
    parser.add_argument("--run", action="store_true", help="also place and route the block")
    arguments = parser.parse_args(argv)

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist, places, pins, blockages = build(arguments.inputs, arguments.driven, arguments.length)
    (out / "antenna_case.v").write_text(netlist)

    commands = [f"place_inst -name {name} -location {{{x} {y}}} -status PLACED"
                for name, x, y in places]
    for name, layer, x, y in pins:
        commands.append(f"place_pin -pin_name {name} -layer {layer} -location {{{x} {y}}} "
                        f"-pin_size {{0.4 0.4}}")
    if blockages:
        commands.append("set block [ord::get_db_block]")
        commands.append("set dbu [$block getDbUnitsPerMicron]")
    for layer, x1, y1, x2, y2 in blockages:
        box = " ".join(f"[expr {{int({v} * $dbu)}}]" for v in (x1, y1, x2, y2))
        commands.append(f"odb::dbObstruction_create $block [[ord::get_db_tech] findLayer {layer}] {box}")
    (out / "placement.tcl").write_text("\n".join(commands) + "\n")

    (out / "antenna_case.sdc").write_text(
        "create_clock -name core_clock -period 2.0 [get_ports clk]\n"
        "set_input_delay 0.4 -clock core_clock [get_ports in_*]\n"
        "set_output_delay 0.4 -clock core_clock [get_ports out_*]\n")

    if arguments.run:
        flow = Path(__file__).resolve().parent / "flow.tcl"
        with open(out / "flow.log", "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-exit", str(flow)], cwd=out,
                                    stdout=log, stderr=subprocess.STDOUT,
                                    env={**os.environ, "CASE_DIR": str(out)})
        if result.returncode != 0:
            print(f"flow failed, see {out / 'flow.log'}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
