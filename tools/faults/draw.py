#!/usr/bin/env python3
"""Draw fault rows: a line of a target file and an operator from the fixed list.

Rows are only ever added: an existing table is read first and its rows kept.
"""
import argparse
import ast
import csv
import random
import re
from pathlib import Path

OPERATORS = {
    "python": [
        ("compare_flip", re.compile(r"(?<![<>=!])(<=|>=|<|>|==|!=)(?![<>=])")),
        ("arith_swap", re.compile(r"(?<=\s)([+-])(?=\s)")),
        ("bool_swap", re.compile(r"\b(and|or)\b")),
        ("const_shift", re.compile(r"(?<![\w.])(\d+(?:\.\d+)?)(?![\w.])")),
        ("negate_condition", re.compile(r"^\s*(if|elif|while)\s+(.+):\s*$")),
        ("drop_statement", re.compile(r"^\s*(?!def |class |return\b|if |elif |else|for |while |try|except|finally|with |@|#)\S.*$")),
    ],
    "sdc": [
        ("number_scale", re.compile(r"(?<![\w.\[$])(\d+(?:\.\d+)?)(?![\w.\]])")),
        ("drop_command", re.compile(r"^\s*(set_\w+|create_\w+)\b.*$")),
    ],
    "toml": [
        ("number_scale", re.compile(r"=\s*(\d+(?:\.\d+)?)\s*$")),
    ],
}

FIELDS = ["id", "file", "line", "text", "operator", "check", "status", "note"]


def language(path):
    return {".py": "python", ".sdc": "sdc", ".toml": "toml"}.get(Path(path).suffix)


def scope_lines(path, name):
    """Line numbers of a function or class of a Python file, named as Class.method or function."""
    tree = ast.parse(Path(path).read_text())
    nodes = tree.body
    found = None
    for part in name.split("."):
        found = next((node for node in nodes if isinstance(node, (ast.FunctionDef, ast.ClassDef))
                      and node.name == part), None)
        if found is None:
            raise SystemExit(f"draw: {path} has no {name}")
        nodes = found.body
    return range(found.lineno, found.end_lineno + 1)


def eligible(path, scope=None):
    kind = language(path)
    lines = Path(path).read_text().splitlines()
    inside = scope_lines(path, scope) if scope else None
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    found = []
    in_docstring = False
    for number, text in enumerate(lines, start=1):
        stripped = text.strip()
        if stripped.count('"""') == 1:
            in_docstring = not in_docstring
            continue
        if in_docstring or not stripped or stripped.startswith("#"):
            continue
        if inside is not None and number not in inside:
            continue
        # a planted fault finds its line by text, so the text must be unique in the file
        if counts[stripped] > 1:
            continue
        # only whole statements: a line that continues onto the next would break the syntax
        if stripped.endswith("\\") or any(stripped.count(a) != stripped.count(b)
                                            for a, b in ("()", "[]", "{}")):
            continue
        if kind == "python" and (stripped.startswith(("import ", "from ")) or "logging" in text):
            continue
        for name, pattern in OPERATORS[kind]:
            if pattern.search(text):
                found.append((number, text, name))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--draw", nargs=3, action="append", metavar=("FILE", "COUNT", "CHECK"),
                        required=True, help="target file (FILE or FILE::Class.function to draw "
                        "from one function's lines only), number of rows, check command")
    arguments = parser.parse_args()

    table = Path(arguments.table)
    rows = []
    if table.exists():
        with table.open() as stream:
            rows = list(csv.DictReader(stream))
    taken = {(row["file"], row["text"].strip()) for row in rows}
    generator = random.Random(arguments.seed)
    for spec, count, check in arguments.draw:
        target, _, scope = spec.partition("::")
        choices = [c for c in eligible(target, scope or None) if (target, c[1].strip()) not in taken]
        generator.shuffle(choices)
        drawn = 0
        for number, text, operator in choices:
            if drawn == int(count):
                break
            if (target, text.strip()) in taken:
                continue
            drawn += 1
            rows.append({"id": f"F{len(rows) + 1:03d}", "file": target, "line": number,
                         "text": text.strip(), "operator": operator, "check": check,
                         "status": "active", "note": f"drawn from {scope}" if scope else ""})
            taken.add((target, text.strip()))
    table.parent.mkdir(parents=True, exist_ok=True)
    with table.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
