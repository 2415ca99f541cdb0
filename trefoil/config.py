import math
import os
import re
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

from .errors import InputError

STAGES = ("antenna", "vias", "fill")
RC_KINDS = ("max", "min", "nom")


@dataclass
class Mode:
    name: str
    sdc: list


@dataclass
class Corner:
    name: str
    liberty: list
    rc: str
    role: str


@dataclass
class Scene:
    mode: Mode
    corner: Corner

    @property
    def name(self):
        return f"{self.mode.name}/{self.corner.name}"


@dataclass
class Settings:
    path: Path
    name: str
    odb: Path | None
    def_file: Path | None
    lef: list
    verilog: Path | None
    gds: list
    dont_touch: list
    output: Path
    modes: list
    corners: list
    kit_rules: Path
    extraction_rules: Path
    drc_deck: Path | None
    antenna_deck: Path | None
    diode: str
    filler_cells: list
    derate_pct: float
    setup_margin_ns: float
    hold_margin_ns: float
    screen_margin_ns: float
    tns_budget_ns: dict
    diode_area_pct: float
    reroute: bool
    reroute_batch: int
    double_cut_target_pct: float
    neighbour_reroute: bool
    neighbour_nets_per_call: int
    neighbour_calls: int
    fill_layers: list
    keepout_um: list
    workers: int
    threads: int
    time_limit_minutes: float
    stages: list = field(default_factory=lambda: list(STAGES))

    @property
    def scenes(self):
        return [Scene(m, c) for m in self.modes for c in self.corners]


# key: (type, required, default)
SCHEMA = {
    "block": {
        "name": (str, True, None),
        "odb": (str, False, ""),
        "def": (str, False, ""),
        "lef": (list, False, []),
        "verilog": (str, False, ""),
        "gds": (list, True, None),
        "dont_touch": (list, False, []),
        "output": (str, True, None),
    },
    "kit": {
        "rules": (str, True, None),
        "extraction_rules": (str, True, None),
        "drc_deck": (str, False, ""),
        "antenna_deck": (str, False, ""),
        "diode": (str, True, None),
        "filler_cells": (list, True, None),
    },
    "timing": {
        "derate_pct": (float, False, 5.0),
        "setup_margin_ns": (float, False, 0.02),
        "hold_margin_ns": (float, False, 0.02),
        "screen_margin_ns": (float, False, 0.3),
        "tns_budget_ns": (dict, False, {}),
    },
    "antenna": {
        "diode_area_pct": (float, False, 2.0),
        "reroute": (bool, False, True),
        "reroute_batch": (int, False, 200),
    },
    "vias": {
        "double_cut_target_pct": (float, False, 95.0),
        "neighbour_reroute": (bool, False, False),
        "neighbour_nets_per_call": (int, False, 800),
        "neighbour_calls": (int, False, 3),
    },
    "fill": {
        "layers": (list, False, ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                                 "TopMetal1", "TopMetal2"]),
        "keepout_um": (list, False, [[0.3, 1.0], [0.1, 2.0], [0.0, 3.0]]),
    },
    "run": {
        "workers": (int, False, 4),
        "threads": (int, False, 8),
        "time_limit_minutes": (float, False, 40.0),
        "stages": (list, False, list(STAGES)),
    },
}
MODE_KEYS = {"name": (str, True, None), "sdc": (list, True, None)}
CORNER_KEYS = {"name": (str, True, None), "liberty": (list, True, None),
               "rc": (str, True, None), "role": (str, False, "")}

VARIABLE = re.compile(r"\$\{?([A-Za-z_][A-Za-z0-9_]*)\}?")


def expand(text, where):
    def lookup(match):
        name = match.group(1)
        if name not in os.environ:
            raise InputError(f"{where}: environment variable {name} is not set")
        return os.environ[name]
    return VARIABLE.sub(lookup, text)


def read_table(table, keys, where):
    unknown = sorted(set(table) - set(keys))
    if unknown:
        raise InputError(f"{where}: unknown key {unknown[0]}")
    values = {}
    for key, (kind, required, default) in keys.items():
        if key not in table:
            if required:
                raise InputError(f"{where}: missing key {key}")
            values[key] = default
            continue
        value = table[key]
        if kind is float and isinstance(value, int) and not isinstance(value, bool):
            value = float(value)
        if not isinstance(value, kind) or (kind is int and isinstance(value, bool)):
            raise InputError(f"{where}.{key}: expected {kind.__name__}, got {type(value).__name__}")
        values[key] = value
    return values


class Resolver:
    def __init__(self, base):
        self.base = base

    def path(self, text, where, must_exist=True):
        path = Path(expand(text, where))
        if not path.is_absolute():
            path = self.base / path
        if must_exist and not path.exists():
            raise InputError(f"{where}: no such file {path}")
        return path

    def paths(self, items, where):
        if not all(isinstance(item, str) for item in items):
            raise InputError(f"{where}: expected a list of paths")
        found = []
        for item in items:
            pattern = expand(item, where)
            if any(char in pattern for char in "*?["):
                root = Path("/") if os.path.isabs(pattern) else self.base
                matches = sorted(root.glob(pattern.lstrip("/") if root == Path("/") else pattern))
                if not matches:
                    raise InputError(f"{where}: {item} matches no file")
                found.extend(matches)
            else:
                found.append(self.path(pattern, where))
        return found


def load(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no such settings file {path}")
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None

    sections = set(SCHEMA) | {"mode", "corner"}
    unknown = sorted(set(data) - sections)
    if unknown:
        raise InputError(f"{path}: unknown section {unknown[0]}")
    tables = {name: read_table(data.get(name, {}), keys, name) for name, keys in SCHEMA.items()}
    resolve = Resolver(path.parent.resolve())

    block = tables["block"]
    if bool(block["odb"]) == bool(block["def"]):
        raise InputError("block: give exactly one of odb and def")
    if block["def"] and not block["lef"]:
        raise InputError("block: a def needs its lef files, technology first")

    modes = []
    for index, table in enumerate(data.get("mode", [])):
        where = f"mode[{index}]"
        values = read_table(table, MODE_KEYS, where)
        modes.append(Mode(values["name"], resolve.paths(values["sdc"], where + ".sdc")))
    if not modes:
        raise InputError("no [[mode]] given")

    corners = []
    for index, table in enumerate(data.get("corner", [])):
        where = f"corner[{index}]"
        values = read_table(table, CORNER_KEYS, where)
        if values["rc"] not in RC_KINDS:
            raise InputError(f"{where}.rc: expected one of {', '.join(RC_KINDS)}")
        corners.append(Corner(values["name"], resolve.paths(values["liberty"], where + ".liberty"),
                              values["rc"], values["role"] or values["name"]))
    if not corners:
        raise InputError("no [[corner]] given")
    for items, what in ((modes, "mode"), (corners, "corner")):
        names = [item.name for item in items]
        for name in names:
            if names.count(name) > 1:
                raise InputError(f"duplicate {what} name {name}")

    for key in ("neighbour_nets_per_call", "neighbour_calls"):
        if tables["vias"][key] < 0:
            raise InputError(f"vias.{key}: expected 0 or more")

    kit = tables["kit"]
    timing = tables["timing"]
    scene_names = {f"{m.name}/{c.name}" for m in modes for c in corners}
    for key, value in timing["tns_budget_ns"].items():
        if key not in scene_names:
            raise InputError(f"timing.tns_budget_ns: {key} is no scene (mode/corner)")
        # a negative budget asks for a gain, where the stock finishing gained
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"timing.tns_budget_ns.{key}: expected a finite cost in ns")
    run = tables["run"]
    for stage in run["stages"]:
        if stage not in STAGES:
            raise InputError(f"run.stages: unknown stage {stage}")
    fill = tables["fill"]
    for band in fill["keepout_um"]:
        if not (isinstance(band, list) and len(band) == 2):
            raise InputError("fill.keepout_um: expected [slack_ns, keepout_um] pairs")

    return Settings(
        path=path,
        name=block["name"],
        odb=resolve.path(block["odb"], "block.odb") if block["odb"] else None,
        def_file=resolve.path(block["def"], "block.def") if block["def"] else None,
        lef=resolve.paths(block["lef"], "block.lef"),
        verilog=resolve.path(block["verilog"], "block.verilog") if block["verilog"] else None,
        gds=resolve.paths(block["gds"], "block.gds"),
        dont_touch=list(block["dont_touch"]),
        output=resolve.path(block["output"], "block.output", must_exist=False),
        modes=modes,
        corners=corners,
        kit_rules=resolve.path(kit["rules"], "kit.rules"),
        extraction_rules=resolve.path(kit["extraction_rules"], "kit.extraction_rules"),
        drc_deck=resolve.path(kit["drc_deck"], "kit.drc_deck") if kit["drc_deck"] else None,
        antenna_deck=resolve.path(kit["antenna_deck"], "kit.antenna_deck") if kit["antenna_deck"] else None,
        diode=kit["diode"],
        filler_cells=list(kit["filler_cells"]),
        derate_pct=timing["derate_pct"],
        setup_margin_ns=timing["setup_margin_ns"],
        hold_margin_ns=timing["hold_margin_ns"],
        screen_margin_ns=timing["screen_margin_ns"],
        tns_budget_ns={name: float(timing["tns_budget_ns"].get(name, 0.0))
                       for name in sorted(scene_names)},
        diode_area_pct=tables["antenna"]["diode_area_pct"],
        reroute=tables["antenna"]["reroute"],
        reroute_batch=tables["antenna"]["reroute_batch"],
        double_cut_target_pct=tables["vias"]["double_cut_target_pct"],
        neighbour_reroute=tables["vias"]["neighbour_reroute"],
        neighbour_nets_per_call=tables["vias"]["neighbour_nets_per_call"],
        neighbour_calls=tables["vias"]["neighbour_calls"],
        fill_layers=list(fill["layers"]),
        keepout_um=[(float(slack), float(keepout)) for slack, keepout in fill["keepout_um"]],
        workers=run["workers"],
        threads=run["threads"],
        time_limit_minutes=run["time_limit_minutes"],
        stages=list(run["stages"]),
    )
