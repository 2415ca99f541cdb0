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


def check_entries(node, where, path):
    if isinstance(node, dict) and "value" in node:
        missing = {"value", "rule", "source"} - set(node)
        if missing:
            raise InputError(f"{path}: {where} lacks {sorted(missing)[0]}")
        if not str(node["rule"]).strip():
            raise InputError(f"{path}: {where} has no rule name")
        return
    if isinstance(node, dict):
        for key, child in node.items():
            check_entries(child, f"{where}.{key}" if where else key, path)


def load(path):
    path = Path(path)
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}") from None
    check_entries(data, "", path)
    return Rules(path, data)
