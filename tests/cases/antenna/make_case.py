#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
from pathlib import Path

FLOP = "sg13g2_dfrbpq_1"
TIE = "sg13g2_tiehi"
# decaps fill the rows around a flop that must have no diode spot nearby
DECAPS = (("sg13g2_decap_8", 7), ("sg13g2_decap_4", 4))
FLOP_SITES = 27
TIE_SITES = 4
VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")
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


def pack(sites):
    """Decap widths that cover a span of sites exactly, or within two sites, which no
    diode of three sites fits."""
    best = None
    for eights in range(sites // 7, -1, -1):
        rest = sites - 7 * eights
        fours, left = divmod(rest, 4)
        if best is None or left < best[2]:
            best = (eights, fours, left)
        if left == 0:
            break
    eights, fours, left = best
    if left > 2:
        raise ValueError(f"no decaps cover {sites} sites")
    return ["sg13g2_decap_8"] * eights + ["sg13g2_decap_4"] * fours


def crowd(name, x, y, zones):
    """Decap placements that take every site of the zones around a flop, the flop and its
    tie aside. A zone is (left, right, below, above): from left um before the flop to right um
    after it, on the rows from below rows under the flop's row to above rows over it."""
    widths = dict(DECAPS)
    lowest = CORE_MARGIN_UM
    highest = DIE_UM - CORE_MARGIN_UM
    spans = {}
    for left, right, below, above in zones:
        x0 = max(lowest, site_x(x - left))
        x1 = min(highest, site_x(x + FLOP_SITES * SITE_UM + right))
        for step in range(-int(below), int(above) + 1):
            spans.setdefault(step, []).append((x0, x1))
    places = []
    for step, pieces in sorted(spans.items()):
        row = round(y + step * ROW_UM, 3)
        if row < lowest or row + ROW_UM > highest:
            continue
        taken = []
        if step == 0:
            taken = [(site_x(x - 4.0), site_x(x - 4.0) + TIE_SITES * SITE_UM),
                     (x, x + FLOP_SITES * SITE_UM)]
        merged = []
        for x0, x1 in sorted(pieces):
            if merged and x0 <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
            else:
                merged.append((x0, x1))
        free = []
        for x0, x1 in merged:
            cursor = x0
            for t0, t1 in sorted(taken):
                if t1 <= cursor or t0 >= x1:
                    continue
                free.append((cursor, t0))
                cursor = t1
            free.append((cursor, x1))
        for x0, x1 in free:
            position = x0
            for master in pack(int(round((x1 - x0) / SITE_UM))):
                places.append((master, f"{name}_clear_{len(places)}", round(position, 3), row))
                position += widths[master] * SITE_UM
    return places


def pin_layers(layers):
    """The lowest vertical and horizontal layers of the routing range, for the pins on the
    bottom and top edges and on the side edges."""
    low, high = layers.split("-")
    order = ("Metal2", "Metal3", "Metal4", "Metal5")
    inside = order[order.index(low):order.index(high) + 1]
    return (next(name for name in inside if name in VERTICAL),
            next(name for name in inside if name in HORIZONTAL))


def build(inputs, driven, length, clear=None, layers="Metal2-Metal3", avoid="", walls=()):
    vertical, horizontal = pin_layers(layers)
    ports = ["input clk"]
    cells = []
    places = []
    pins = [("clk", vertical, DIE_UM / 2, 0.0)]
    blockages = []
    detours = []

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
        if clear:
            for master, decap, dx, dy in crowd(name, x, y, clear):
                cells.append(f"  {master} {decap} ();")
                places.append((decap, dx, dy))
        pins.append((f"in_{k}", horizontal, 0.0, y + 1.0))
        pins.append((f"out_in_{k}", horizontal, DIE_UM, y + 1.0))
        # a band along the run that stops short of the flop, so that its pin stays reachable
        if avoid:
            detours.append((avoid, 5.0, y - 10.0, x - 10.0, y + 12.0))
        for layer, x0, y0, x1, y1 in walls:
            blockages.append((layer, x + float(x0), y + float(y0), x + float(x1), y + float(y1)))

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
        pins.append((f"out_{j}", vertical, x + 25.0, DIE_UM))

        # on every other net a Metal2 blockage above the driver makes the route leave
        # it on Metal3 first, so the Metal2 run belongs to the gate alone
        if j % 2 == 0:
            blockages.append(("Metal2", x - 3.0, y + 2 * ROW_UM, x + 14.0, y + 40.0))

    wires = sorted({c.split("(")[-1].rstrip(");") for c in cells if "_rb" in c})
    lines = ["module antenna_case (", ",\n".join(f"  {p}" for p in ports), ");"]
    lines += [f"  wire {w};" for w in wires]
    lines += cells
    lines.append("endmodule")
    return "\n".join(lines) + "\n", places, pins, blockages, detours


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--inputs", type=int, default=4)
    parser.add_argument("--driven", type=int, default=6)
    parser.add_argument("--length", type=float, default=300.0)
    parser.add_argument("--layers", default="Metal2-Metal3",
                        help="the routing layers of the start")
    parser.add_argument("--avoid", default="",
                        help="a layer kept off the inputs' runs at the start by blockages that "
                             "are removed after routing")
    parser.add_argument("--clear", type=float, nargs=4, action="append",
                        metavar=("LEFT", "RIGHT", "BELOW", "ABOVE"),
                        help="decaps take the sites around each input flop from LEFT um before "
                             "it to RIGHT um after it, on the rows from BELOW rows under it to "
                             "ABOVE rows over it, so that no diode spot lies there")
    parser.add_argument("--wall", nargs=5, action="append", default=[],
                        metavar=("LAYER", "X0", "Y0", "X1", "Y1"),
                        help="a blockage on LAYER beside each input flop, in um from its origin")
    parser.add_argument("--run", action="store_true", help="also place and route the block")
    arguments = parser.parse_args(argv)

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist, places, pins, blockages, detours = build(
        arguments.inputs, arguments.driven, arguments.length, arguments.clear, arguments.layers,
        arguments.avoid, arguments.wall)
    (out / "antenna_case.v").write_text(netlist)

    commands = [f"place_inst -name {name} -location {{{x} {y}}} -status PLACED"
                for name, x, y in places]
    for name, layer, x, y in pins:
        commands.append(f"place_pin -pin_name {name} -layer {layer} -location {{{x} {y}}} "
                        f"-pin_size {{0.4 0.4}}")
    commands.append("set block [ord::get_db_block]")
    commands.append("set dbu [$block getDbUnitsPerMicron]")
    commands.append("set detours {}")
    for form, rows in (("{}", blockages), ("lappend detours [{}]", detours)):
        for layer, x1, y1, x2, y2 in rows:
            box = " ".join(f"[expr {{int({v} * $dbu)}}]" for v in (x1, y1, x2, y2))
            create = (f"odb::dbObstruction_create $block "
                      f"[[ord::get_db_tech] findLayer {layer}] {box}")
            commands.append(form.format(create))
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
                                    env={**os.environ, "CASE_DIR": str(out),
                                         "CASE_LAYERS": arguments.layers})
        if result.returncode != 0:
            print(f"flow failed, see {out / 'flow.log'}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
