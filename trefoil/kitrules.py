import tomllib
from pathlib import Path

from .errors import InputError

ENTRY_KEYS = {"value", "unit", "rule", "source"}


class Rules:
    def __init__(self, path, data):
        self.path = path
        self.data = data

    def entry(self, dotted):
        node = self.data
        for part in dotted.split("."):
            if not isinstance(node, dict) or part not in node:
                raise InputError(f"{self.path}: no rule value {dotted}")
            node = node[part]
        if not isinstance(node, dict) or "value" not in node:
            raise InputError(f"{self.path}: {dotted} is not a rule value")
        return node

    def value(self, dotted):
        return self.entry(dotted)["value"]

    def section(self, dotted):
        node = self.data
        for part in dotted.split("."):
            if not isinstance(node, dict) or part not in node:
                raise InputError(f"{self.path}: no section {dotted}")
            node = node[part]
        return node

    def has(self, dotted):
        try:
            self.section(dotted)
            return True
        except InputError:
            return False


UNITS = {"um", "um2", "pct", "ratio", "pwl_um2_ratio", "ohm", "ohm_per_square", "fF", "gds",
         "rules", "count", "per_um", "name"}


def check_entries(node, where, path):
    """Every leaf is a table of exactly value, unit, rule and source."""
    if not isinstance(node, dict):
        raise InputError(f"{path}: {where} is a bare value, not a rule entry")
    if ENTRY_KEYS & set(node) and not all(isinstance(child, dict) for child in node.values()):
        extra = sorted(set(node) - ENTRY_KEYS)
        if extra:
            raise InputError(f"{path}: {where} has an unknown key {extra[0]}")
        missing = sorted(ENTRY_KEYS - set(node))
        if missing:
            raise InputError(f"{path}: {where} lacks {missing[0]}")
        if not isinstance(node["rule"], str) or not node["rule"].strip():
            raise InputError(f"{path}: {where} has no rule name")
        if not isinstance(node["source"], str) or not node["source"].strip():
            raise InputError(f"{path}: {where} has no source")
        if node["unit"] not in UNITS:
            raise InputError(f"{path}: {where} has an unknown unit {node['unit']}")
        return
    for key, child in node.items():
        check_entries(child, f"{where}.{key}" if where else key, path)


def load(path):
    path = Path(path)
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}") from None
    for key, child in data.items():
        check_entries(child, key, path)
    return Rules(path, data)
