#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import random
import re
import subprocess
import sys

FLOPS = {"$_DFF_P_": ("D",), "$_DFF_PN0_": ("D", "R"), "$_DFF_PN1_": ("D", "R")}
GATES = {"$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NOT_",
         "$_BUF_"}


def fail(message):
    sys.exit(f"FAIL: {message}")


def rtl_sources(rtl, files):
    sources = []
    for line in (rtl / files).read_text().splitlines():
        name = line.split("#")[0].strip().split()
        if not name:
            continue
        path = rtl / pathlib.Path(name[0]).name
        if not path.is_file():
            fail(f"{path} listed in {files} does not exist")
        sources.append(path)
    if not sources:
        fail(f"{rtl / files} lists no file")
    return sources


def kit_libraries(sources):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = pathlib.Path(pdk) / "ihp-sg13g2" / "libs.ref"
    libraries = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    macros = sorted({name for path in sources for name in re.findall(r"RM_IHPSG13_\w+", path.read_text())})
    libraries += [kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in macros]
    for library in libraries:
        if not library.is_file():
            fail(f"missing kit file {library}")
    return libraries, macros


def synthesize(top, sources, libraries, defines, out):
    script = out / f"{top}.ys"
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines.append(f"read_slang {' '.join(f'-D{define}' for define in defines)} "
                 f"{' '.join(str(path) for path in sources)} --top {top}")
    # flip-flops are kept from merging, since two flops that sample one net see it at two delays
    lines += [f"hierarchy -check -top {top}", "chformal -remove", "proc", "flatten", "opt_expr", "opt_clean",
              "memory", "opt_dff", "setattr -set keep 1 t:$*dff*", "opt -keepdc", "techmap",
              "setattr -set keep 1 t:$_*DFF*", "opt -fast -keepdc",
              "dfflegalize -cell $_DFF_P_ 01 -cell $_DFF_PN0_ 01 -cell $_DFF_PN1_ 01", "opt_expr", "opt_clean",
              f"tee -q -o {out / (top + '.stat')} stat", f"write_json {out / (top + '.json')}"]
    script.write_text("\n".join(lines) + "\n")
    log = out / f"{top}.yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys failed on {top}, see {log}")
    return json.loads((out / f"{top}.json").read_text())


def bit_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    return names


def insert_delays(design, top, clock_cells):
    """delay cells on flip-flop and macro inputs; returns the slots as (kind, place, net)"""
    module = design["modules"][top]
    names = bit_names(module)
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    slots = []
    added = {}

    def delay(bit, kind, place):
        nonlocal next_bit
        if not isinstance(bit, int):
            return bit
        slot = len(slots)
        slots.append((kind, place, names.get(bit, f"bit{bit}")))
        added[f"skew_delay_{slot}"] = {
            "hide_name": 0, "type": "skew_delay", "attributes": {},
            "parameters": {},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [bit], "Y": [next_bit]},
        }
        module["netnames"][f"skew_net_{slot}"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        next_bit += 1
        return next_bit - 1

    for name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind in FLOPS:
            flop = names.get(cell["connections"]["Q"][0], name)
            for pin in FLOPS[kind]:
                cell["connections"][pin] = [delay(cell["connections"][pin][0], pin, flop)]
        elif kind in GATES:
            continue
        elif kind.startswith("$"):
            fail(f"cell {name} of type {kind} is neither a gate nor a supported flip-flop")
        elif kind in clock_cells:
            continue
        else:
            directions = cell.get("port_directions")
            if not directions:
                fail(f"no port directions for {kind} {name}")
            for pin, bits in sorted(cell["connections"].items()):
                if directions[pin] != "input" or "CLK" in pin:
                    continue
                cell["connections"][pin] = [delay(bit, "macro", f"{name}.{pin}[{index}]")
                                            for index, bit in enumerate(bits)]
    module["cells"].update(added)
    return slots


def counts(design, top, slots):
    """flip-flops, those with an asynchronous reset or set, and delayed macro input bits"""
    kinds = [cell["type"] for cell in design["modules"][top]["cells"].values()]
    flops = sum(kind in FLOPS for kind in kinds)
    resets = sum(len(FLOPS.get(kind, ())) > 1 for kind in kinds)
    return flops, resets, sum(kind == "macro" for kind, _, _ in slots)


# the arrays and output registers of the kit's behavioural SRAM models
MACRO_ARRAYS = {"1P": ("i_SRAM_1P_behavioral_bm_bist", "memory", ("dr_r",)),
                "2P": ("i_SRAM_2P_behavioral", "mem_arr", ("dr_a_r", "dr_b_r"))}


def start_task(text, module, fixed, count):
    """skew_start(seed): new random values in every flip-flop but the count fixed ones, whose names are among
    fixed, and unknown macro contents"""
    lines = ["", "  task skew_start(input integer seed);", "    integer state;", "    integer index;", "    begin",
             "      state = seed;"]
    found = 0
    for match in re.finditer(r"^  reg (?:\[(\d+):(\d+)\] )?(\\\S+ |[A-Za-z_][\w$]*) = ", text, re.M):
        name = match[3]
        if name.strip().lstrip("\\") in fixed:
            found += 1
            continue
        width = abs(int(match[1]) - int(match[2])) + 1 if match[1] else 1
        words = ", ".join(["$random(state)"] * ((width + 31) // 32))
        lines.append(f"      {name} = {{{words}}};")
    if found != count:
        fail("a flip-flop with a fixed start value is not a register of the netlist")
    for name, cell in sorted(module["cells"].items()):
        shape = re.fullmatch(r"RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_\w+", cell["type"])
        if not shape:
            continue
        instance, array, outputs = MACRO_ARRAYS[shape[1]]
        path = f"\\{name} .{instance}"
        lines.append(f"      for (index = 0; index < {shape[2]}; index = index + 1) {path}.{array}[index] = {shape[3]}'bx;")
        lines += [f"      {path}.{output} = {shape[3]}'bx;" for output in outputs]
    lines += ["    end", "  endtask", ""]
    return "\n".join(lines) + "\n"


def seeded(design, top, slots, seed, low, high, starts, out):
    """one netlist with this seed's delays and flip-flop start values"""
    generator = random.Random(seed)
    module = json.loads(json.dumps(design["modules"][top]))
    delays = [generator.randint(low, high) for _ in slots]
    for slot, delay in enumerate(delays):
        module["cells"][f"skew_delay_{slot}"]["parameters"] = {"DELAY_PS": format(delay, "032b")}

    # Every flip-flop starts at a random value, as in silicon. A gate netlist cannot leave an unknown
    # start the way the RTL's if statements do.
    values = {}
    for cell in module["cells"].values():
        if cell["type"] in FLOPS:
            values[cell["connections"]["Q"][0]] = generator.getrandbits(1)
    for name, value in starts.items():
        net = module["netnames"].get(name)
        if net is None or any(bit not in values for bit in net["bits"]):
            fail(f"no flip-flop {name} for a start value")
        for index, bit in enumerate(net["bits"]):
            values[bit] = value >> index & 1
    for net in module["netnames"].values():
        if any(isinstance(bit, int) and bit in values for bit in net["bits"]):
            net["attributes"]["init"] = "".join(str(values[bit]) if bit in values else "x"
                                                for bit in reversed(net["bits"]))

    path = out / f"{top}.seed{seed}.json"
    path.write_text(json.dumps({"creator": design.get("creator", ""), "modules": {top: module}}))
    netlist = out / f"{top}.seed{seed}.v"
    log = out / f"{top}.seed{seed}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p",
                             f"read_verilog -lib {pathlib.Path(__file__).with_name('skew_cells.v')}; "
                             f"read_json {path}; write_verilog -noattr {netlist}"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys could not write {netlist}, see {log}")
    text = netlist.read_text()
    fixed = {name for start in starts for name, net in module["netnames"].items()
             if net["bits"] == module["netnames"][start]["bits"]}
    task = start_task(text, module, fixed, len(starts))
    end = text.rindex("endmodule")
    netlist.write_text(text[:end] + task + text[end:])
    table = out / f"{top}.seed{seed}.delays.tsv"
    table.write_text("slot\tpin\tplace\tnet\tdelay_ps\n" + "".join(
        f"{slot}\t{kind}\t{place}\t{net}\t{delays[slot]}\n" for slot, (kind, place, net) in enumerate(slots)))
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="RTL folder with files.txt")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seeds", default="1", help="comma-separated skew seeds")
    parser.add_argument("--min-ps", type=int, default=1)
    parser.add_argument("--max-ps", type=int, default=400)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--clock-cell", action="append", default=[], help="kit cell left without delays")
    parser.add_argument("--start", action="append", default=[], help="NAME=VALUE, a fixed start value")
    arguments = parser.parse_args()

    if not 0 < arguments.min_ps <= arguments.max_ps:
        fail("delays must satisfy 0 < min-ps <= max-ps")
    arguments.out.mkdir(parents=True, exist_ok=True)
    sources = rtl_sources(arguments.rtl, "files.txt")
    libraries, _ = kit_libraries(sources)
    design = synthesize(arguments.top, sources, libraries, arguments.define, arguments.out)
    slots = insert_delays(design, arguments.top, set(arguments.clock_cell))
    starts = {}
    for item in arguments.start:
        name, _, value = item.partition("=")
        starts[name] = int(value, 0)
    flops, resets, macro_bits = counts(design, arguments.top, slots)
    for seed in (int(word) for word in arguments.seeds.split(",")):
        path = seeded(design, arguments.top, slots, seed, arguments.min_ps, arguments.max_ps, starts, arguments.out)
        print(f"{path}: {flops} flip-flops, {resets} with an asynchronous reset, {macro_bits} macro input bits, "
              f"{len(slots)} delays")


if __name__ == "__main__":
    main()
