import re
from dataclasses import dataclass
from pathlib import Path

INDEX = re.compile(r"\*(\d+)")
ESCAPE = re.compile(r"\\(.)")
SLASHED_NAME = re.compile(r"^\*\d+ \S*[^\\\s]/", re.M)


def plain(name):
    """A SPEF name as the database spells it."""
    return ESCAPE.sub(r"\1", name)


def corner_text(raw, scale):
    """Sign-off's corner SPEF: capacitance scaled through *C_UNIT, and '|' as divider where names hold a slash."""
    text = raw.replace("*C_UNIT 1 PF", f"*C_UNIT {scale:g} PF", 1)
    body = text.find("*D_NET")
    if SLASHED_NAME.search(text[:body if body >= 0 else len(text)]):
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    return text


@dataclass
class NetParasitics:
    total: float
    ground: float
    coupling: float
    resistance: float
    nodes: int
    resistors: int


class Extraction:
    """One SPEF as OpenRCX writes it, split into the sections of its nets."""

    def __init__(self, text, label=""):
        self.label = label
        if "*NAME_MAP" not in text or "*D_NET" not in text:
            raise ValueError(f"{label}: not an OpenRCX SPEF (no name map or no net)")
        self.header, rest = text.split("*NAME_MAP\n", 1)
        mapping, rest = rest.split("\n\n", 1)
        self.names = {}
        for line in mapping.splitlines():
            index, _, name = line.partition(" ")
            if not index.startswith("*") or not name:
                raise ValueError(f"{label}: bad name map line {line!r}")
            self.names[index[1:]] = name
        self.ports = ""
        if rest.startswith("*PORTS"):
            self.ports, rest = rest.split("\n\n", 1)
        self.sections = {}
        for section in rest.split("\n\n"):
            section = section.strip("\n")
            if not section:
                continue
            if not section.startswith("*D_NET ") or not section.endswith("*END"):
                raise ValueError(f"{label}: unreadable section starting {section[:60]!r}")
            token = section[7:section.index(" ", 7)]
            self.sections[self.net_name(token)] = section
        self._resolved = {}

    @classmethod
    def read(cls, path, label=""):
        return cls(Path(path).read_text(), label or str(path))

    def net_name(self, token):
        if token.startswith("*"):
            return plain(self.names[token[1:]])
        return plain(token)

    def resolved(self, net):
        """The section with every index written out, to compare with another extraction's."""
        if net not in self._resolved:
            self._resolved[net] = INDEX.sub(lambda m: self.names.get(m.group(1), m.group(0)),
                                            self.sections[net])
        return self._resolved[net]

    def same_names(self, other):
        return self.names == other.names

    def divider(self):
        match = re.search(r"^\*DIVIDER (\S)", self.header, re.M)
        return match.group(1) if match else "/"

    def write(self, path, scale, nets=None):
        """The corner's SPEF, whole or for the given nets alone."""
        if nets is None:
            chosen = list(self.sections.values())
            used = None
        else:
            chosen = [self.sections[net] for net in nets]
            used = set()
            for section in chosen:
                used.update(INDEX.findall(section))
        lines = [self.header, "*NAME_MAP\n"]
        for index, name in self.names.items():
            if used is None or index in used:
                lines.append(f"*{index} {name}\n")
        lines.append("\n")
        if self.ports:
            lines.append(self.ports + "\n\n")
        lines.append("\n\n".join(chosen))
        lines.append("\n")
        text = corner_text("".join(lines), scale)
        Path(path).write_text(text)
        return Path(path)

    def summary(self, net):
        return reduce_section(self.sections[net])

    def coupled(self, net):
        """Nets that the given net has coupling capacitance to."""
        if not hasattr(self, "_pin_nets"):
            self._pin_nets = {}
            for name, section in self.sections.items():
                for line in section.splitlines():
                    if line.startswith("*I ") or line.startswith("*P "):
                        self._pin_nets[line.split()[1]] = name
        found = set()
        part = None
        for line in self.sections.get(net, "").splitlines():
            if line.startswith("*"):
                part = line.split()[0]
                continue
            fields = line.split()
            if part != "*CAP" or len(fields) != 4:
                continue
            for node in fields[1:3]:
                owner = self._pin_nets.get(node)
                if owner is None:
                    token = node.split(":")[0]
                    owner = self.net_name(token) if not token.startswith("*") or token[1:] in self.names else None
                if owner is not None and owner != net:
                    found.add(owner)
        return found


def changed_nets(held, now):
    """Nets whose parasitics differ between what the timer holds and a new extraction.

    held maps each net to the Extraction its section was read from."""
    found = []
    alike = {}
    for net in now.sections:
        source = held.get(net)
        if source is None:
            found.append(net)
            continue
        key = id(source)
        if key not in alike:
            alike[key] = source.same_names(now)
        if alike[key]:
            if source.sections[net] != now.sections[net]:
                found.append(net)
        elif source.resolved(net) != now.resolved(net):
            found.append(net)
    return found


def reduce_section(section):
    """Totals of one net's RC network: capacitance to ground and to other nets, and resistance."""
    part = None
    ground = coupling = resistance = 0.0
    nodes = set()
    resistors = 0
    lines = section.splitlines()
    total = float(lines[0].split()[2])
    for line in lines[1:]:
        if line.startswith("*"):
            part = line.split()[0]
            continue
        fields = line.split()
        if part == "*CAP":
            if len(fields) == 3:
                ground += float(fields[2])
                nodes.add(fields[1])
            elif len(fields) == 4:
                coupling += float(fields[3])
                nodes.add(fields[1])
        elif part == "*RES" and len(fields) >= 4:
            resistance += float(fields[3])
            resistors += 1
            nodes.update(fields[1:3])
    return NetParasitics(total, ground, coupling, resistance, len(nodes), resistors)


def elmore(section, pin_caps=None):
    """Elmore delay (ohm x capacitance unit) from the driver to every load pin of a tree network.

    Coupling capacitance counts as grounded, as the timer takes it without crosstalk analysis.
    Returns {} for a network that is not a tree with exactly one driver."""
    part = None
    caps = {}
    edges = {}
    drivers = []
    loads = []
    for line in section.splitlines()[1:]:
        fields = line.split()
        if fields[0] in ("*I", "*P"):
            # a pin's own direction, and a port's as seen from outside the block
            driving = (fields[2] == "O") if fields[0] == "*I" else (fields[2] == "I")
            (drivers if driving else loads).append(fields[1])
            continue
        if line.startswith("*"):
            part = fields[0]
            continue
        if part == "*CAP":
            caps[fields[1]] = caps.get(fields[1], 0.0) + float(fields[-1])
        elif part == "*RES":
            a, b, ohms = fields[1], fields[2], float(fields[3])
            edges.setdefault(a, []).append((b, ohms))
            edges.setdefault(b, []).append((a, ohms))
    if len(drivers) != 1:
        return {}
    driver = drivers[0]
    for pin, cap in (pin_caps or {}).items():
        caps[pin] = caps.get(pin, 0.0) + cap
    order, parent = [driver], {driver: (None, 0.0)}
    for node in order:
        for other, ohms in edges.get(node, []):
            if other == parent[node][0]:
                continue
            if other in parent:
                return {}
            parent[other] = (node, ohms)
            order.append(other)
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node]
    return {pin: delay[pin] for pin in loads if pin in delay}
