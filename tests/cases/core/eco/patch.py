#!/usr/bin/env python3
"""Functional ECO patch: brings a resynthesized netlist into the routed database of the old one.

Nets of the new netlist are matched to nets of the old one by random simulation from shared registers, macros
and ports, and every candidate pair is proved equal by ABC on a miter. What is left unmatched behind a changed
register, macro pin or port is copied from the new netlist. The patch is written as plain odb commands.
"""

import argparse
import copy
import fnmatch
import json
import math
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import TRANSPARENT, Netlist, align, function, is_state, public  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
FANOUT_LIMIT = 8


def liberty_functions(path):
    """Output functions of the library's combinational cells, as Python expressions over masked ints."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            text = {"0": "0", "1": "MASK"}.get(text.strip(), text)
            functions[cell][pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


class Side:
    """One netlist with its simulated values and the names shared with the other side."""

    def __init__(self, netlist, functions, prefix, zero=()):
        self.netlist = netlist
        self.functions = functions
        self.prefix = prefix
        self.zero = set(zero)
        self.values = {}

    def source(self, bit):
        """Shared name of a net that a port, a register, a macro or a named cell drives, else None."""
        netlist = self.netlist
        if bit in ("0", "1", "x"):
            return "const" + {"x": "0"}.get(bit, bit)
        for label, (direction, port_bit) in netlist.port_bits.items():
            if direction == "input" and port_bit == bit:
                return "port:" + label
        if bit not in netlist.driver:
            return "undriven:" + netlist.net_name(bit)
        name, pin = netlist.driver[bit]
        cell = netlist.cells[name]
        if is_state(cell["type"]) or public(name):
            return f"cell:{netlist.keys[name]}/{pin}/{cell['connections'][pin].index(bit)}"
        return None

    def value(self, bit):
        stack = [bit]
        steps = 0
        while stack:
            steps += 1
            if steps > 4 * len(self.netlist.driver) + 100:
                raise RuntimeError(f"patch: combinational loop behind {self.netlist.net_name(bit)}")
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            shared = self.source(top)
            if shared is not None:
                if shared == "const1":
                    self.values[top] = MASK
                elif shared.startswith(("const", "undriven")) or shared in self.zero:
                    self.values[top] = 0
                else:
                    self.values[top] = random.Random(shared).getrandbits(WIDTH)
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            cell = self.netlist.cells[name]
            inputs = {p: bits[0] for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input"}
            missing = [b for b in inputs.values() if b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[b] for p, b in inputs.items()}
            scope["MASK"] = MASK
            self.values[top] = eval(self.functions[cell["type"]][pin], scope) & MASK
            stack.pop()
        return self.values[bit]

    def comb_bits(self):
        return [bit for bit, (name, _) in self.netlist.driver.items()
                if not is_state(self.netlist.cells[name]["type"]) and not public(name)]


def prove(old, new, pairs, work, zero=()):
    """Indices of pairs (new bit, old bit) that ABC proves equal over every input, or with the sources in zero
    held at 0."""
    work.mkdir(parents=True, exist_ok=True)
    lines, wires, inputs = [], set(), {}

    def net(side, bit):
        shared = side.source(bit)
        if shared is None:
            wires.add(f"{side.prefix}{bit}")
            return f"{side.prefix}{bit}"
        if shared.startswith("const") or shared in zero:
            return "1'b1" if shared == "const1" else "1'b0"
        inputs.setdefault(shared, f"s{len(inputs)}")
        return inputs[shared]

    for side in (old, new):
        for name, cell in side.netlist.cells.items():
            if is_state(cell["type"]) or public(name):
                continue
            pins = ", ".join(f".{pin}({net(side, bits[0])})" for pin, bits in cell["connections"].items())
            lines.append(f"  {cell['type']} {side.prefix}c{len(lines)} ({pins});")
    outputs = [f"  assign m{index} = {net(new, new_bit)} ^ {net(old, old_bit)};" for index, (new_bit, old_bit) in enumerate(pairs)]
    with open(work / "miter.v", "w") as stream:
        ports = list(inputs.values()) + [f"m{index}" for index in range(len(pairs))]
        stream.write(f"module miter({', '.join(ports)});\n")
        stream.writelines(f"  input {name};\n" for name in inputs.values())
        stream.writelines(f"  output m{index};\n" for index in range(len(pairs)))
        stream.writelines(f"  wire {name};\n" for name in sorted(wires))
        stream.write("\n".join(lines + outputs) + "\nendmodule\n")

    library = work.parent / "cells.lib"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_liberty -ignore_miss_func {library}; read_verilog {work / 'miter.v'}; hierarchy -top miter; "
                    f"flatten; simplemap; techmap; aigmap; opt_clean; write_aiger -map {work / 'miter.map'} {work / 'miter.aig'}"],
                   check=True, cwd=work)
    subprocess.run(["yosys-abc", "-q", f"read_aiger {work / 'miter.aig'}; strash; fraig -C 10000; write_aiger {work / 'proved.aig'}"],
                   check=True, cwd=work)

    order = {}
    for line in open(work / "miter.map"):
        words = line.split()
        if words[0] == "output":
            order[int(words[1])] = int(words[3][1:]) if words[3].startswith("m") else None
    with open(work / "proved.aig", "rb") as stream:
        header = stream.readline().split()
        if header[0] != b"aig":
            sys.exit(f"patch: unexpected AIGER header {header}")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            stream.readline()
        literals = [int(stream.readline()) for _ in range(outputs)]
    if outputs != len(order):
        sys.exit(f"patch: ABC returned {outputs} outputs for {len(order)}")
    return {order[position] for position, literal in enumerate(literals) if literal == 0 and order.get(position) is not None}


def pin_name(pin, index, width):
    """A pin as the database names it, with its bit where it is part of a bus."""
    return pin if width == 1 else f"{pin}[{index}]"


class Database:
    """The routed block as dump_db.py writes it."""

    def __init__(self, path):
        data = json.load(open(path))
        self.units = data["units"]
        self.instances = data["instances"]
        self.ports = data["ports"]
        self.nets = data["nets"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, inst in self.instances.items():
            for pin, (direction, net) in inst["pins"].items():
                if net is None:
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, (direction, net) in self.ports.items():
            if net is not None and direction == "INPUT":
                self.driver[net] = ("PIN", name)
            elif net is not None:
                self.loads[net].append(("PIN", name))

    @staticmethod
    def escaped(name):
        """The database spells brackets in instance and net names with a backslash."""
        return name.replace("[", "\\[").replace("]", "\\]")

    def transparent(self, name):
        return name != "PIN" and function(self.instances[name]["master"]) in TRANSPARENT

    def equivalents(self, net):
        """The net and every net behind buffers on it, as the clock tree, the reset tree and repair left them.
        Hold delay cells are not passed: a load behind one waits for it (0.7 ns at the slow corner)."""
        found, stack = [], [net]
        while stack:
            current = stack.pop()
            found.append(current)
            for name, pin in self.loads.get(current, []):
                if self.transparent(name) and function(self.instances[name]["master"]) == "sg13g2_buf":
                    out = [n for p, (d, n) in self.instances[name]["pins"].items() if d == "OUTPUT" and n]
                    stack.extend(out)
        return found

    def position(self, name):
        inst = self.instances[name]
        return inst["x"] / self.units, inst["y"] / self.units




def order(netlist, bits):
    """Combinational bits of netlist, each after the bits that drive its gate."""
    placed, result = set(), []
    for start in bits:
        stack = [(start, False)]
        while stack:
            bit, ready = stack.pop()
            if bit in placed:
                continue
            if ready:
                placed.add(bit)
                result.append(bit)
                continue
            stack.append((bit, True))
            name, _ = netlist.driver[bit]
            cell = netlist.cells[name]
            for pin, inputs in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack += [(b, False) for b in inputs if b in bits and b not in placed]
    return result


def frontier(new, proved, candidates):
    """Rectification points where the change first enters the old logic: nets of new with a partner in the old
    logic that they equal while the change is held inactive (candidates), but not otherwise (proved holds the
    nets proved equal to the old logic as it stands). Only the first such net on each path is taken; nets behind
    a point wait for the next round, when the old logic carries the point's new logic."""
    netlist = new.netlist
    state, found = {}, []
    for bit in order(netlist, set(new.comb_bits())):
        name, _ = netlist.driver[bit]
        cell = netlist.cells[name]
        inputs = [b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"]
        if bit in proved:
            state[bit] = "matched"
        elif any(state.get(b) in ("point", "behind") for b in inputs):
            state[bit] = "behind"
        elif bit in candidates:
            state[bit] = "point"
            found.append((bit, candidates[bit]))
        else:
            state[bit] = "new"
    return found


def rectify(old_side, new, match, points, settled=None):
    """A copy of old in which each point's old net is driven by a copy of the new logic of its partner.
    The old driver then drives a fresh net, which the copied logic may read. A matched net behind a point
    is read from the point's fresh net where it equals the point, else its new logic is copied too. Nets of
    settled were proved equal to old nets of the rectified copy and are read from those."""
    settled = settled or {}
    old = old_side.netlist
    by_value = defaultdict(list)
    for bit in old_side.comb_bits():
        if function(old.cells[old.driver[bit][0]]["type"]) not in TRANSPARENT:
            by_value[old_side.value(bit)].append(bit)

    def fan_in(bit):
        """Nets in the old logic behind bit, down to registers, macros and ports."""
        found, stack = set(), [bit]
        while stack:
            current = stack.pop()
            if current not in old.driver:
                continue
            name, _ = old.driver[current]
            cell = old.cells[name]
            if is_state(cell["type"]) or public(name):
                continue
            for p, bits in cell["connections"].items():
                if cell["port_directions"][p] == "input":
                    stack += [b for b in bits if b not in found]
                    found.update(bits)
        return found

    # Where the old logic holds a point's complement in front of it, that net is rectified instead, through an
    # inverter, so that every reader of either polarity follows.
    effective, flipped = [], set()
    for new_bit, old_bit in points:
        upstream = fan_in(old_bit)
        fronts = [b for b in by_value[~old_side.value(old_bit) & MASK] if b in upstream]
        fronts = [b for b in fronts if not any(other in fan_in(b) for other in fronts if other != b)]
        effective.append((new_bit, fronts[0] if fronts else old_bit))
        flipped.update(fronts[:1])
    points = effective
    taken = {old_bit for _, old_bit in points}

    # a duplicate in front of its point would read the point's new value through its own old driver
    duplicates, inverted = {}, set()
    for _, old_bit in points:
        value = old_side.value(old_bit)
        upstream = fan_in(old_bit)
        duplicates[old_bit] = [b for b in by_value[value] if b not in taken and b not in upstream]
        taken.update(duplicates[old_bit])
        complements = [b for b in by_value[~value & MASK] if b not in taken and b not in upstream]
        duplicates[old_bit] += complements
        inverted.update(complements)
        taken.update(complements)
    behind, stack = set(), [b for _, old_bit in points for b in [old_bit] + duplicates[old_bit]]
    while stack:
        bit = stack.pop()
        for name, _ in old.loads.get(bit, []):
            cell = old.cells[name]
            if is_state(cell["type"]) or public(name):
                continue
            for p, bits in cell["connections"].items():
                if cell["port_directions"][p] == "output":
                    stack += [b for b in bits if b not in behind]
                    behind.update(bits)
    point_by_value = {old_side.value(old_bit): old_bit for _, old_bit in points}
    patched = copy.copy(old)
    patched.cells = {name: dict(cell, connections={pin: list(bits) for pin, bits in cell["connections"].items()})
                     for name, cell in old.cells.items()}
    patched.keys = dict(old.keys)
    fresh = max(bit for bit in list(old.driver) + list(old.loads) if isinstance(bit, int)) + 1
    kept, copies, order = {}, {}, []
    for new_bit, old_bit in points:
        for bit in [old_bit] + duplicates[old_bit]:
            name, pin = old.driver[bit]
            bits = patched.cells[name]["connections"][pin]
            bits[bits.index(bit)] = fresh
            kept[bit] = fresh
            fresh += 1
    target = {new_bit: old_bit for new_bit, old_bit in points if old_bit not in flipped}
    old_by_key = {key: name for name, key in old.keys.items()}

    def bit_for(bit):
        nonlocal fresh
        if bit in ("0", "1", "x") or bit in copies:
            return copies.get(bit, bit)
        if bit in settled and bit not in target:
            return settled[bit]
        if bit in match and bit not in target:
            if match[bit] not in behind:
                return kept.get(match[bit], match[bit])
            same = point_by_value.get(old_side.value(match[bit]))
            if same is not None:
                return kept[same]
        shared = new.source(bit)
        if shared is not None and shared.startswith("port:"):
            copies[bit] = old.port_bits[shared[5:]][1]
            return copies[bit]
        name, pin = new.netlist.driver[bit]
        cell = new.netlist.cells[name]
        if shared is not None:
            key = new.netlist.keys[name]
            if key in old_by_key:
                old_cell = old.cells[old_by_key[key]]
                copies[bit] = old_cell["connections"][pin][cell["connections"][pin].index(bit)]
                return copies[bit]
            # a new register: a source of the same key, whose inputs do not matter here
            patched.cells[name] = {"type": cell["type"], "port_directions": cell["port_directions"],
                                   "connections": {p: ["x"] * len(b) for p, b in cell["connections"].items()}}
            patched.keys[name] = key
            for p, bits in cell["connections"].items():
                if cell["port_directions"][p] == "output":
                    patched.cells[name]["connections"][p] = [fresh + i for i in range(len(bits))]
                    for i, b in enumerate(bits):
                        copies[b] = fresh + i
                    fresh += len(bits)
            return copies[bit]
        copy_name = f"_eco_{len(order)}_"
        order.append((copy_name, name))
        out = target.get(bit)
        if out is None:
            out = fresh
            fresh += 1
        copies[bit] = out
        connections = {}
        for p, bits in cell["connections"].items():
            if cell["port_directions"][p] == "output":
                connections[p] = [out if b == bit else "x" for b in bits]
            else:
                connections[p] = [bit_for(b) for b in bits]
        patched.cells[copy_name] = {"type": cell["type"], "port_directions": cell["port_directions"],
                                    "connections": connections}
        patched.keys[copy_name] = copy_name
        return out

    # each duplicate of a point gets its own copy of the point's last gate
    for new_bit, old_bit in points:
        out = bit_for(new_bit)
        if old_bit in flipped:
            order.append((f"_eco_{len(order)}_", None))
            patched.cells[order[-1][0]] = {"type": "sg13g2_inv_1", "port_directions": {"A": "input", "Y": "output"},
                                           "connections": {"A": [out], "Y": [old_bit]}}
            patched.keys[order[-1][0]] = order[-1][0]
        copy_name = next(c for c, _ in reversed(order) if old_bit in sum(
            (b for p, b in patched.cells[c]["connections"].items() if patched.cells[c]["port_directions"][p] == "output"), []))
        for bit in duplicates[old_bit]:
            cell = patched.cells[copy_name]
            twin = f"_eco_{len(order)}_"
            order.append((twin, dict(order)[copy_name]))
            if bit in inverted:
                patched.cells[twin] = {"type": "sg13g2_inv_1", "port_directions": {"A": "input", "Y": "output"},
                                       "connections": {"A": [old_bit], "Y": [bit]}}
            else:
                patched.cells[twin] = dict(cell, connections={p: ([bit if b == old_bit else b for b in bits])
                                                              for p, bits in cell["connections"].items()})
            patched.keys[twin] = twin
    patched.index()
    return patched, kept, duplicates, order, copies, points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="old synthesized netlist, Yosys JSON")
    parser.add_argument("new", help="new synthesized netlist, Yosys JSON")
    parser.add_argument("database", help="the routed block, from dump_db.py")
    parser.add_argument("liberty")
    parser.add_argument("work", type=Path)
    parser.add_argument("--point", action="append", default=[],
                        help="net of the new netlist (* allowed) where the change enters the old logic")
    parser.add_argument("--hold", action="append", default=[],
                        help="register of both netlists held at zero with the new ones, where the change is inactive")
    parser.add_argument("--frontier", type=int, default=0,
                        help="rounds of points found where the change first enters the old logic, after the named ones")
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)
    sys.setrecursionlimit(100000)

    functions = liberty_functions(options.liberty)
    (options.work / "cells.lib").write_text(open(options.liberty).read())
    old_netlist, new_netlist = Netlist(options.old), Netlist(options.new)
    align(old_netlist, new_netlist)
    db = Database(options.database)
    old = Side(old_netlist, functions, "o")
    new = Side(new_netlist, functions, "n")
    known = set(old_netlist.keys.values())
    new_registers = sorted(name for name, cell in new_netlist.cells.items()
                           if is_state(cell["type"]) and new_netlist.keys[name] not in known)
    removed = sorted(set(old_netlist.keys[n] for n, c in old_netlist.cells.items() if is_state(c["type"]))
                     - set(new_netlist.keys[n] for n, c in new_netlist.cells.items() if is_state(c["type"])))
    if removed:
        sys.exit(f"patch: registers removed ({removed[:3]}), which this patch does not handle")
    zero = {new.source(bit) for name in new_registers for pin, bits in new_netlist.cells[name]["connections"].items()
            if new_netlist.cells[name]["port_directions"][pin] == "output" for bit in bits}

    def database_net(bit, side):
        """The database net that carries an old bit, or None where the flow has removed its driver."""
        netlist = side.netlist
        shared = side.source(bit)
        if shared and shared.startswith("port:"):
            return db.ports.get(shared[5:], [None, None])[1]
        if bit not in netlist.driver:
            return None
        name, pin = netlist.driver[bit]
        bits = netlist.cells[name]["connections"][pin]
        inst = db.instances.get(db.escaped(name))
        pin = pin_name(pin, bits.index(bit), len(bits))
        if inst and pin in inst["pins"]:
            return inst["pins"][pin][1]
        if function(netlist.cells[name]["type"]) in TRANSPARENT and name in old_netlist.cells:
            return database_net(netlist.cells[name]["connections"]["A"][0], side)
        return None

    def candidates(old_side, new_side, skip=()):
        """Pairs (new bit, old bit) of equal simulated values, the old bit being in the database."""
        by_value = defaultdict(list)
        for bit in old_side.comb_bits() + [b for name, cell in old_side.netlist.cells.items()
                                           if is_state(cell["type"]) or public(name)
                                           for pin, bits in cell["connections"].items()
                                           if cell["port_directions"][pin] == "output" for b in bits]:
            by_value[old_side.value(bit)].append(bit)
        for bits in by_value.values():
            bits.sort(key=lambda b: b in old_side.netlist.driver and function(
                old_side.netlist.cells[old_side.netlist.driver[b][0]]["type"]) in TRANSPARENT)
        pairs = []
        for bit in new_side.comb_bits():
            if bit in skip:
                continue
            for candidate in by_value.get(new_side.value(bit), []):
                if database_net(candidate, old_side) or candidate in old_side.netlist.driver:
                    pairs.append((bit, candidate))
                    break
        return pairs

    def sinks(side):
        found = {}
        netlist = side.netlist
        for name, cell in netlist.cells.items():
            if is_state(cell["type"]) or (public(name) and not name.startswith("_eco")):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        for index, bit in enumerate(bits):
                            found[(netlist.keys[name], pin_name(pin, index, len(bits)))] = (name, bit)
        for label, (direction, bit) in netlist.port_bits.items():
            if direction == "output":
                found[("port", label)] = ("PIN", bit)
        return found

    # full match, and the match with the new registers at zero
    started = time.time()

    def progress(text):
        print(f"patch: {time.time() - started:6.1f} s {text}", file=sys.stderr, flush=True)

    pairs = candidates(old, new)
    progress(f"{len(pairs)} candidates")
    proved = prove(old, new, pairs, options.work / "full")
    match = {pairs[i][0]: pairs[i][1] for i in proved}
    progress(f"{len(match)} proved")
    held = Side(new_netlist, functions, "n", zero)
    zero_pairs = candidates(old, held, skip=match)
    progress(f"{len(zero_pairs)} candidates with the new registers at zero")
    zero_proved = prove(old, new, zero_pairs, options.work / "zero", zero)
    zero_match = {zero_pairs[i][0]: zero_pairs[i][1] for i in zero_proved}

    # Rectification points are the nets named on the command line, where the change joins the old logic. Each
    # one's old net is driven by the new logic, so that everything downstream follows without a copy.
    points, used = [], set()
    for bit, old_bit in zero_match.items():
        named = any(fnmatch.fnmatchcase(new_netlist.net_name(bit), pattern) for pattern in options.point)
        if not named or old_bit in used or old_bit not in old_netlist.driver:
            continue
        used.add(old_bit)
        points.append((bit, old_bit))
    named = len(points)

    # Further points where the change first enters the old logic, a round at a time. A net that equals an old net
    # on every simulated pattern but is not proved equal to it differs on rare inputs, such as a new decode, and is
    # a point where it is proved equal with the --hold registers at zero as well. One that equals an old net only
    # with the new registers at zero is a point where that is proved.
    settled = {}
    if options.frontier:
        holds = {new.source(bit) for name, cell in new_netlist.cells.items()
                 if is_state(cell["type"]) and new_netlist.keys[name] in options.hold
                 for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output" for bit in bits}
        if len(holds) < len(options.hold):
            sys.exit(f"patch: --hold named {len(options.hold)} registers, {len(holds)} were found")
        for round_number in range(options.frontier):
            patched_netlist, _, duplicates, _, _, effective = rectify(old, new, match, points)
            taken = {b for _, old_bit in effective for b in [old_bit] + duplicates[old_bit]}
            taken_values = {old.value(b) for b in taken} | {~old.value(b) & MASK for b in taken}
            reference = Side(patched_netlist, functions, "o")
            reference_held = Side(patched_netlist, functions, "o", zero)

            # each net is proved against a net of the old netlist where one has its values, not against a copy
            by_value, by_value_held = {}, {}
            for bit in reference.comb_bits():
                for table, side in ((by_value, reference), (by_value_held, reference_held)):
                    if bit in old_netlist.driver or side.value(bit) not in table:
                        table[side.value(bit)] = bit
            for name, cell in reference.netlist.cells.items():
                if is_state(cell["type"]) or public(name):
                    for pin, bits in cell["connections"].items():
                        if cell["port_directions"][pin] == "output":
                            for bit in bits:
                                by_value[reference.value(bit)] = bit
            work = f"frontier{round_number}"
            round_pairs = [(bit, by_value[new.value(bit)]) for bit in new.comb_bits() if new.value(bit) in by_value]
            round_proved = {round_pairs[i][0] for i in prove(reference, new, round_pairs, options.work / f"{work}_full")}

            def allowed(bit):
                return (bit in old_netlist.driver and bit not in taken and database_net(bit, old) is not None
                        and old.value(bit) not in taken_values)

            rare = [(n, o) for n, o in round_pairs if n not in round_proved and allowed(o)]
            rare = [rare[i] for i in prove(reference, new, rare, options.work / f"{work}_held", zero | holds)]
            paired = {n for n, _ in round_pairs}
            fresh = [(bit, by_value_held[held.value(bit)]) for bit in new.comb_bits()
                     if bit not in paired and held.value(bit) not in (0, MASK) and held.value(bit) in by_value_held
                     and allowed(by_value_held[held.value(bit)])]
            fresh = [fresh[i] for i in prove(reference, new, fresh, options.work / f"{work}_zero", zero)]
            found, values = [], set()
            for new_bit, old_bit in frontier(new, round_proved, dict(rare + fresh)):
                value = old.value(old_bit)
                if value not in values:
                    found.append((new_bit, old_bit))
                    values.update({value, ~value & MASK})
            progress(f"{len(found)} more rectification points ({len(rare)} rare, {len(fresh)} at zero)")
            for new_bit, old_bit in found:
                print(f"patch: point {new_netlist.net_name(new_bit)} on {old_netlist.net_name(old_bit)}", file=sys.stderr)
            if not found:
                settled = {n: o for n, o in round_pairs if n in round_proved and n not in match
                           and o in old_netlist.driver and o not in taken}
                break
            points += found
            used.update(old_bit for _, old_bit in found)
    # The points' logic is copied down to the nets that the last round proved equal to the rectified old
    # logic, unless that closes a loop; otherwise down to the first match.
    patched_netlist, kept, duplicates, rectified, copies, points = rectify(old, new, match, points, settled)
    patched = Side(patched_netlist, functions, "o")
    try:
        for bit in patched.comb_bits():
            patched.value(bit)
    except RuntimeError as error:
        progress(f"{error}; the points' logic is copied down to the first match")
        patched_netlist, kept, duplicates, rectified, copies, points = rectify(old, new, match, points)
        patched = Side(patched_netlist, functions, "o")
    progress(f"{len(zero_match)} proved, {len(points)} rectification points ({named} named), {len(rectified)} gates")

    # match against the rectified netlist
    pairs = candidates(patched, new)
    old_sinks, new_sinks = sinks(patched), sinks(new)
    sink_pairs = [(key, bit, old_sinks[key][1]) for key, (_, bit) in new_sinks.items() if key in old_sinks]
    proved = prove(patched, new, pairs + [(n, o) for _, n, o in sink_pairs], options.work / "patched")
    final = {pairs[i][0]: pairs[i][1] for i in range(len(pairs)) if i in proved}
    changed = [key for index, (key, _, _) in enumerate(sink_pairs) if len(pairs) + index not in proved]
    added = [key for key in new_sinks if key not in old_sinks]

    # new cones behind changed and added sinks, down to matched nets
    copied, order = {}, []
    stack = [new_sinks[key][1] for key in changed + added]
    while stack:
        bit = stack.pop()
        if bit in final or new.source(bit) is not None or bit in copied:
            continue
        name, _ = new_netlist.driver[bit]
        copied[bit] = name
        order.append(name)
        cell = new_netlist.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                stack.extend(bits)
    gates = list(dict.fromkeys(order))

    # database nets of the rectified netlist: old nets, the fresh nets of moved drivers, and new nets
    register_bit = {patched_bit: new_bit for new_bit, patched_bit in copies.items()
                    if patched_netlist.driver.get(patched_bit, ("", ""))[0] in new_registers}
    kept_of = {fresh: old_bit for old_bit, fresh in kept.items()}
    point_nets = {}
    for _, old_bit in points:
        for bit in [old_bit] + duplicates[old_bit]:
            point_nets[bit] = database_net(bit, old)
            if point_nets[bit] is None:
                sys.exit(f"patch: rectification point {old_netlist.net_name(bit)} has no database net")
    eco_nets = {}

    def eco_net(key):
        if key not in eco_nets:
            eco_nets[key] = f"eco_net_{len(eco_nets)}"
        return ("eco", eco_nets[key])

    def patched_net(bit):
        if bit in ("0", "1", "x"):
            return ("const", 1 if bit == "1" else 0)
        if bit in point_nets:
            return ("old", point_nets[bit])
        if bit in kept_of:
            return eco_net(("kept", bit))
        if bit in register_bit:
            return eco_net(("new", register_bit[bit]))
        name, _ = patched_netlist.driver.get(bit, (None, None))
        if name is not None and name.startswith("_eco_"):
            return eco_net(("patched", bit))
        found = database_net(bit, old)
        if found is None:
            sys.exit(f"patch: {old_netlist.net_name(bit)} has no database net")
        return ("old", found)

    old_by_key = {key: name for name, key in old_netlist.keys.items()}

    def new_net(bit):
        if bit in ("0", "1", "x"):
            return ("const", 1 if bit == "1" else 0)
        if bit in final:
            return patched_net(final[bit])
        shared = new.source(bit)
        if shared is None:
            return eco_net(("new", bit))
        if shared.startswith("port:"):
            return ("old", db.ports[shared[5:]][1])
        name, pin = new_netlist.driver[bit]
        if name in new_registers:
            return eco_net(("new", bit))
        bits = new_netlist.cells[name]["connections"][pin]
        old_name = old_by_key.get(new_netlist.keys[name])
        inst = db.instances.get(db.escaped(old_name)) if old_name else None
        if inst is None:
            sys.exit(f"patch: {new_netlist.keys[name]} has no instance in the database")
        return ("old", inst["pins"][pin_name(pin, bits.index(bit), len(bits))][1])

    # cells to create
    def outputs(cell):
        return {p for p, direction in cell["port_directions"].items() if direction == "output"}

    instances = []
    for index, (name, _) in enumerate(rectified):
        cell = patched_netlist.cells[name]
        pins = {p: patched_net(bits[0]) if cell["port_directions"][p] == "input" or bits[0] != "x" else None
                for p, bits in cell["connections"].items()}
        instances.append({"name": f"eco_r{index}", "master": cell["type"], "pins": pins, "outputs": outputs(cell)})
    for index, name in enumerate(gates):
        cell = new_netlist.cells[name]
        pins = {p: new_net(bits[0]) if cell["port_directions"][p] == "input" or bits[0] in copied else None
                for p, bits in cell["connections"].items()}
        instances.append({"name": f"eco_c{index}", "master": cell["type"], "pins": pins, "outputs": outputs(cell)})
    for name in new_registers:
        cell = new_netlist.cells[name]
        pins = {p: new_net(bits[0]) for p, bits in cell["connections"].items()}
        instances.append({"name": db.escaped(name), "master": cell["type"], "pins": pins, "outputs": outputs(cell)})

    # drivers that move to a fresh net, and sinks that move to new logic
    moves = []
    for _, old_bit in points:
        for bit in [old_bit] + duplicates[old_bit]:
            inst, pin = db.driver[point_nets[bit]]
            if inst == "PIN":
                sys.exit(f"patch: rectification point {point_nets[bit]} is driven by a port")
            moves.append((inst, pin, patched_net(kept[bit])[1]))
    rewires = []
    for key in changed:
        name, _ = old_sinks[key]
        target = new_net(new_sinks[key][1])
        if target[0] == "const":
            sys.exit(f"patch: {key} becomes a constant, which this patch does not handle")
        if name == "PIN":
            driver, _ = db.driver[db.ports[key[1]][1]]
            if not db.transparent(driver):
                sys.exit(f"patch: output {key[1]} has no port buffer to rewire")
            rewires.append((driver, "A", target))
        elif name in new_registers:
            continue
        else:
            if db.escaped(name) not in db.instances:
                sys.exit(f"patch: sink {name} is not in the database")
            rewires.append((db.escaped(name), key[1], target))

    # cells left driving nothing once the sinks move
    loads = {net: list(pins) for net, pins in db.loads.items()}
    driver = dict(db.driver)
    for inst, pin, net in moves:
        old_net = db.instances[inst]["pins"][pin][1]
        driver.pop(old_net, None)
        driver[net] = (inst, pin)
    for inst, pin, target in rewires:
        loads[db.instances[inst]["pins"][pin][1]].remove((inst, pin))
        loads.setdefault(target[1], []).append((inst, pin))
    for item in instances:
        for pin, target in item["pins"].items():
            if target and target[0] in ("old", "eco") and pin not in item["outputs"]:
                loads.setdefault(target[1], []).append((item["name"], pin))
    moved_to = {(inst, pin): net for inst, pin, net in moves}
    # A new gate whose outputs nobody reads goes too: a point's net can lose its last load to the sweep.
    by_name = {item["name"]: item for item in instances}
    new_driver = {item["pins"][pin][1]: item["name"] for item in instances for pin in item["outputs"]
                  if item["pins"].get(pin) and item["pins"][pin][0] in ("old", "eco")}
    swept, dropped = [], set()
    stack = [db.instances[inst]["pins"][pin][1] for inst, pin, _ in rewires] + [net for _, _, net in moves] \
        + list(new_driver)
    while stack:
        net = stack.pop()
        if loads.get(net):
            continue
        if net in new_driver:
            item = by_name[new_driver[net]]
            outputs = [item["pins"][p][1] for p in item["outputs"] if item["pins"].get(p)]
            if item["name"] in dropped or is_state(item["master"]) or any(loads.get(n) for n in outputs):
                continue
            dropped.add(item["name"])
            for pin, target in item["pins"].items():
                if pin not in item["outputs"] and target and target[0] in ("old", "eco"):
                    loads[target[1]].remove((item["name"], pin))
                    stack.append(target[1])
            continue
        if net not in driver:
            continue
        name, _ = driver[net]
        inst = db.instances.get(name)
        if name == "PIN" or name in swept or inst is None or is_state(inst["master"]):
            continue
        outputs = [moved_to.get((name, p), n) for p, (d, n) in inst["pins"].items() if d == "OUTPUT" and n]
        if any(loads.get(n) for n in outputs) or any(db.nets.get(n, {}).get("dont_touch") for n in outputs):
            continue
        swept.append(name)
        for pin, (direction, input_net) in inst["pins"].items():
            if direction != "OUTPUT" and input_net:
                loads[input_net].remove((name, pin))
                stack.append(input_net)
    instances = [item for item in instances if item["name"] not in dropped]
    moved_to = {(inst, pin): net for inst, pin, net in moves}
    dead = {moved_to.get((name, p), n) for name in swept for p, (d, n) in db.instances[name]["pins"].items()
            if d == "OUTPUT" and n}
    moved_drivers = {inst for inst, _, _ in moves if inst not in swept}

    # seed places: the mean of the database pins on each new cell's nets, then of its new neighbours
    places = defaultdict(list)
    for inst, _, target in rewires:
        places[target[1]].append(db.position(inst))
    for inst, _, net in moves:
        if inst in moved_drivers:
            places[net].append(db.position(inst))
    points_of = {}
    for item in instances:
        found = []
        for pin, target in item["pins"].items():
            # clock, reset and other wide nets say nothing about where a cell belongs
            if target and target[0] == "old" and pin not in ("CLK", "RESET_B", "SET_B") \
                    and len(db.loads.get(target[1], [])) <= 2 * FANOUT_LIMIT:
                ends = db.loads.get(target[1], []) + ([db.driver[target[1]]] if target[1] in db.driver else [])
                found += [db.position(n) for n, _ in ends if n != "PIN" and n in db.instances]
            elif target and target[0] == "eco":
                found += places.get(target[1], [])
        points_of[item["name"]] = found
    users = defaultdict(list)
    for item in instances:
        for target in item["pins"].values():
            if target and target[0] == "eco":
                users[target[1]].append(item["name"])
    every = [p for found in points_of.values() for p in found] or [(1245.0, 340.0)]
    centre = (sum(x for x, _ in every) / len(every), sum(y for _, y in every) / len(every))
    location = {name: (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found)) if found else centre
                for name, found in points_of.items()}
    for _ in range(30):
        for item in instances:
            if points_of[item["name"]]:
                continue
            near = [location[other] for target in item["pins"].values() if target and target[0] == "eco"
                    for other in users[target[1]] if other != item["name"]]
            if near:
                location[item["name"]] = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))

    # the new flip-flops in groups of eight behind new leaf buffers, each on the nearest free branch of the tree
    fanout = {net: len(pins) for net, pins in loads.items()}
    clocked = sorted((item for item in instances if (item["pins"].get("CLK") or ("",))[0] == "old"),
                     key=lambda item: location[item["name"]])
    for group in range(0, len(clocked), FANOUT_LIMIT):
        members = clocked[group:group + FANOUT_LIMIT]
        x = sum(location[item["name"]][0] for item in members) / len(members)
        y = sum(location[item["name"]][1] for item in members) / len(members)
        leaves = [net for net in db.equivalents(members[0]["pins"]["CLK"][1])
                  if any(pin == "CLK" for _, pin in db.loads.get(net, [])) and db.driver.get(net, ("PIN",))[0] != "PIN"]
        branches = sorted({db.instances[db.driver[net][0]]["pins"]["A"][1] for net in leaves})
        if not branches:
            sys.exit("patch: no clock tree branch to hang the new flip-flops on")

        def branch_cost(net):
            ends = [db.position(n) for n, _ in db.loads.get(net, []) if n in db.instances]
            return min(math.hypot(px - x, py - y) for px, py in ends) + (200 if fanout.get(net, 0) >= FANOUT_LIMIT else 0)

        branch = min(branches, key=branch_cost)
        fanout[branch] = fanout.get(branch, 0) + 1
        leaf_master = db.instances[db.driver[leaves[0]][0]]["master"]
        name = f"eco_clkbuf_{group // FANOUT_LIMIT}"
        net = eco_net(("clock", name))
        instances.append({"name": name, "master": leaf_master, "pins": {"A": ("old", branch), "X": net},
                          "outputs": {"X"}})
        location[name] = (x, y)
        for item in members:
            item["pins"]["CLK"] = net

    # each other old connection goes to the nearest net behind the same driver, with a cost for every load
    # above the limit, so that no tree gets a far load and the new loads spread
    for item in instances:
        x, y = location[item["name"]]
        for pin, target in item["pins"].items():
            if not target or target[0] != "old" or pin in item["outputs"]:
                continue
            nets = [n for n in db.equivalents(target[1]) if n not in dead]

            def cost(net):
                ends = [db.position(n) for n, _ in db.loads.get(net, []) + ([db.driver[net]] if net in db.driver else [])
                        if n != "PIN" and n in db.instances and n not in swept]
                distance = min((math.hypot(px - x, py - y) for px, py in ends), default=1e9)
                return distance + 50 * max(0, fanout.get(net, 0) + 1 - FANOUT_LIMIT)

            best = min(nets, key=cost)
            if best != target[1]:
                fanout[target[1]] = fanout.get(target[1], 1) - 1
                fanout[best] = fanout.get(best, 0) + 1
            item["pins"][pin] = ("old", best)

    # the patch as odb commands
    ties = 0
    # A driver that is swept anyway keeps its net, and a new net that nothing would connect is not made: the
    # incremental global route crashes on a net without pins (SIGSEGV in updateDirtyRoutes).
    moves = [move for move in moves if move[0] not in swept]
    used = {t[1] for item in instances for t in item["pins"].values() if t and t[0] == "eco"} \
        | {net for _, _, net in moves} | {t[1] for _, _, t in rewires if t[0] == "eco"}
    for key in [key for key, net in eco_nets.items() if net not in used]:
        del eco_nets[key]
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "", "# new nets"]
    for net in eco_nets.values():
        lines.append(f"odb::dbNet_create $block {net}")
    lines += ["", "# drivers of rectified nets keep the old logic on a fresh net"]
    for inst, pin, net in moves:
        lines.append(f"set iterm [[$block findInst {{{inst}}}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {net}]")
    lines += ["", "# changed registers, macro pins and ports"]
    for inst, pin, target in rewires:
        lines.append(f"set iterm [[$block findInst {{{inst}}}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {{{target[1]}}}]")
    lines += ["", "# cells left without loads"]
    for name in swept:
        lines.append(f"odb::dbInst_destroy [$block findInst {{{name}}}]")
    lines += ["", "# new cells"]
    for item in instances:
        x, y = location[item["name"]]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {item['master']}] {{{item['name']}}}]")
        lines.append(f"$inst setLocation {round(x * db.units)} {round(y * db.units)}")
        lines.append("$inst setPlacementStatus PLACED")
        for pin, target in item["pins"].items():
            if target is None:
                continue
            if target[0] == "const":
                ties += 1
                tie = f"eco_tie_{ties}"
                cell, out = ("sg13g2_tiehi", "L_HI") if target[1] else ("sg13g2_tielo", "L_LO")
                lines.append(f"set tie [odb::dbInst_create $block [$db findMaster {cell}] {tie}]")
                lines.append(f"$tie setLocation {round(x * db.units)} {round(y * db.units)}")
                lines.append("$tie setPlacementStatus PLACED")
                lines.append(f"odb::dbNet_create $block {tie}_net")
                lines.append(f"[$tie findITerm {out}] connect [$block findNet {tie}_net]")
                lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tie}_net]")
            else:
                lines.append(f"[$inst findITerm {pin}] connect [$block findNet {{{target[1]}}}]")
    lines += ["", "# nets that lost every pin"]
    emptied = sorted({n for name in swept for _, (_, n) in db.instances[name]["pins"].items() if n}
                     - {t[1] for item in instances for t in item["pins"].values() if t and t[0] == "old"})
    for net in emptied:
        lines.append(f"set net [$block findNet {{{net}}}]")
        lines.append("if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} "
                     "{ odb::dbNet_destroy $net }")
    touched = sorted({t[1] for item in instances for t in item["pins"].values() if t and t[0] == "old"}
                     | {db.instances[i]["pins"][p][1] for i, p, _ in rewires + moves}
                     | {n for name in swept for _, (_, n) in db.instances[name]["pins"].items() if n})
    created = [item["name"] for item in instances] + [f"eco_tie_{i + 1}" for i in range(ties)]
    routed = sorted(set(touched) - set(emptied)) + sorted(eco_nets.values()) + [f"eco_tie_{i + 1}_net" for i in range(ties)]
    lines += ["", "# for the placement and routing that follow",
              "set ::eco_cells [list " + " ".join("{" + name + "}" for name in created) + "]",
              "set ::eco_nets [list " + " ".join("{" + name + "}" for name in routed) + "]"]
    (options.work / "patch.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "new_netlist_gates": len(new.comb_bits()), "matched": len(match),
        "matched_with_new_registers_at_zero": len(zero_match), "rectification_points": len(points),
        "rectification_duplicates": sum(len(d) for d in duplicates.values()),
        "rectification_gates": len(rectified), "matched_after_rectification": len(final),
        "sinks_changed": len([r for r in rewires]), "registers_added": len(new_registers),
        "gates_copied": len(gates), "tie_cells": ties, "cells_added": len(instances) + ties,
        "cells_swept": len(swept), "new_cells_dropped": len(dropped), "drivers_moved": len(moves),
        "old_nets_touched": len(touched),
        "changed_sinks": sorted("/".join(key) for key in changed),
        "points": sorted(new_netlist.net_name(bit) for bit, _ in points),
        "swept": swept,
        "new_cells": created,
        "nets": routed,
    }
    (options.work / "patch.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(json.dumps({k: v for k, v in summary.items() if not isinstance(v, list)}))


if __name__ == "__main__":
    main()
