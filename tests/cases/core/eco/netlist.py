"""Flat gate-level netlists from Yosys JSON."""

import json
import re

DRIVE = re.compile(r"_\d+$")
# cells whose output is their input, as far as the logic goes
TRANSPARENT = {"sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3"}


def function(cell_type):
    """The cell's logic function: its type without the drive strength."""
    return DRIVE.sub("", cell_type)


def is_state(cell_type):
    return cell_type.startswith("RM_") or bool(re.match(r"sg13g2_(s?df|dl[lh])", cell_type))


def public(name):
    return not name.startswith(("_", "$"))


class Netlist:
    def __init__(self, path, top="cpu_core_full"):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in sorted(module["netnames"].items()):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    self.names.setdefault(bit, []).append(label)
        self.index()
        self.port_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bits[label] = (port["direction"], bit)
        self.keys = {name: self.key(name) for name in self.cells}

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def net_name(self, bit):
        names = self.names.get(bit, [])
        publics = [name for name in names if public(name)]
        return (publics or names or [str(bit)])[0]

    def key(self, name):
        """A name that survives resynthesis: the instance name, or for an unnamed register its output net."""
        cell = self.cells[name]
        if public(name) or not is_state(cell["type"]):
            return name.split("$")[0]
        for pin in ("Q", "Q_N"):
            bits = cell["connections"].get(pin, [])
            publics = sorted(n for n in self.names.get(bits[0], []) if public(n)) if bits else []
            if publics:
                return publics[0] + ("" if pin == "Q" else "~")
        return name


def align(old, new):
    """Gives a register of new the key of the old register that drives a net of the same name, where
    synthesis kept another of two merged registers."""
    outputs = {}
    for name, cell in old.cells.items():
        if is_state(cell["type"]):
            for bit in cell["connections"].get("Q", []):
                for label in old.names.get(bit, []):
                    outputs[label] = old.keys[name]
    known = set(old.keys.values())
    for name, cell in new.cells.items():
        if is_state(cell["type"]) and new.keys[name] not in known:
            for bit in cell["connections"].get("Q", []):
                for label in new.names.get(bit, []):
                    if label in outputs:
                        new.keys[name] = outputs[label]
