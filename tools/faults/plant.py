#!/usr/bin/env python3
"""Plant each active fault of the table in a copy of the project and run its check.

A fault is caught when its check fails on the copy. A mutated Python file that no
longer compiles does not build, and is reported as such, never as caught.
"""
import argparse
import concurrent.futures
import csv
import difflib
import os
import py_compile
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from draw import FIELDS, OPERATORS, language  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
LANES = 5
SWAPS = {"<": ">=", ">=": "<", ">": "<=", "<=": ">", "==": "!=", "!=": "==",
         "+": "-", "-": "+", "and": "or", "or": "and"}


def mutate(text, operator, kind):
    operators = dict(OPERATORS[kind])
    if operator not in operators:
        raise ValueError(f"unknown operator {operator}")
    match = operators[operator].search(text)
    if match is None:
        return None
    if operator in ("drop_statement", "drop_command"):
        indent = text[:len(text) - len(text.lstrip())]
        return indent + ("pass" if kind == "python" else "# dropped")
    start, end = match.span(1)
    token = match.group(1)
    if operator in ("compare_flip", "arith_swap", "bool_swap"):
        new = SWAPS[token]
    elif operator == "const_shift":
        new = str(int(token) + 1) if token.isdigit() else str(float(token) * 2 + 0.5)
    elif operator == "number_scale":
        new = str(float(token) * 0.5) if float(token) else "1"
    elif operator == "negate_condition":
        condition = match.group(2)
        return text[:match.start(2)] + f"not ({condition})" + text[match.end(2):]
    else:
        raise ValueError(f"unknown operator {operator}")
    return text[:start] + new + text[end:]


def locate(lines, wanted):
    """Index of the row's line, following it when moved or lightly rewritten."""
    stripped = [line.strip() for line in lines]
    if wanted in stripped:
        return stripped.index(wanted)
    best, score = None, 0.0
    for index, line in enumerate(stripped):
        ratio = difflib.SequenceMatcher(None, wanted, line).ratio()
        if ratio > score:
            best, score = index, ratio
    return best if score >= 0.75 else None


def copy_project(target):
    ignore = shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache")
    shutil.copytree(ROOT, target, ignore=ignore, symlinks=True)
    build = ROOT / "build"
    if build.exists():
        os.symlink(build.resolve(), target / "build")


def plant(row, scratch):
    copy = scratch / row["id"]
    copy_project(copy)
    path = copy / row["file"]
    if not path.exists():
        return "missing", f"{row['file']} is gone"
    lines = path.read_text().splitlines(keepends=True)
    index = locate(lines, row["text"])
    if index is None:
        return "missing", "line not found"
    kind = language(row["file"])
    mutated = mutate(lines[index].rstrip("\n"), row["operator"], kind)
    if mutated is None or mutated == lines[index].rstrip("\n"):
        return "missing", "operator does not apply to the line as it stands"
    lines[index] = mutated + "\n"
    path.write_text("".join(lines))
    if kind == "python":
        try:
            py_compile.compile(str(path), doraise=True)
        except py_compile.PyCompileError:
            return "no_build", f"line {index + 1} no longer compiles"
    result = subprocess.run(row["check"], shell=True, cwd=copy, capture_output=True,
                            text=True, timeout=3600)
    log = scratch / f"{row['id']}.log"
    log.write_text(f"$ {row['check']}\n{result.stdout}\n{result.stderr}")
    if result.returncode == 0:
        return "missed", f"check passed with line {index + 1}: {mutated.strip()}"
    return "caught", f"exit {result.returncode} with line {index + 1}: {mutated.strip()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--only", default="")
    arguments = parser.parse_args()
    with open(arguments.table) as stream:
        reader = csv.DictReader(stream)
        rows = list(reader)
        missing = set(FIELDS) - set(reader.fieldnames or [])
    if missing:
        print(f"fault table lacks the column {sorted(missing)[0]}", file=sys.stderr)
        return 1
    if not rows:
        print("fault table is empty", file=sys.stderr)
        return 1
    only = set(arguments.only.split(",")) - {""}
    scratch = Path(tempfile.mkdtemp(prefix="faults-"))
    active = []
    for row in rows:
        if only and row["id"] not in only:
            continue
        if row["status"] == "equivalent":
            print(f"{row['id']} listed as equivalent: {row['note']}")
            continue
        active.append(row)

    # each fault has its own copy of the project, so the checks run side by side
    def judge(row):
        try:
            return plant(row, scratch)
        except ValueError as error:
            return "bad_row", str(error)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(len(active), LANES))) as pool:
        verdicts = list(pool.map(judge, active))
    caught = failed = 0
    for row, (verdict, detail) in zip(active, verdicts):
        print(f"{row['id']} {row['file']} {row['operator']}: {verdict}: {detail}")
        if verdict == "caught":
            caught += 1
        else:
            failed += 1
    print(f"faults: {caught} passed, {failed} failed")
    return 1 if failed or not caught else 0


if __name__ == "__main__":
    sys.exit(main())
