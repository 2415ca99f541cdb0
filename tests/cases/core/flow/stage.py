#!/usr/bin/env python3
"""Runs one flow stage unless the digest of its inputs matches the one stored beside its outputs."""

import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOOLS = [["openroad", "-version"], ["yosys", "-V"], ["klayout", "-v"], ["signoff", "help", "settings"]]


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def expand(paths):
    """Files under each path, sorted; a missing path is an error."""
    found = []
    for name in paths:
        path = Path(os.path.expandvars(name))
        if path.is_dir():
            found += sorted(p for p in path.rglob("*") if p.is_file() and "__pycache__" not in p.parts)
        elif path.is_file():
            found.append(path)
        else:
            sys.exit(f"stage: input {name} does not exist")
    return found


def tool_versions(names):
    versions = {}
    for command in TOOLS:
        if command[0] not in names:
            continue
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"stage: cannot run {' '.join(command)}: {error}")
        text = (result.stdout + result.stderr).strip()
        if command[0] == "signoff":
            text = hashlib.sha256(text.encode()).hexdigest()
        versions[command[0]] = text.splitlines()[0] if text else ""
    return versions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True, type=Path)
    parser.add_argument("--after", action="append", default=[], type=Path, help="stamp of a stage this one reads")
    parser.add_argument("--input", action="append", default=[], help="file or folder whose content counts")
    parser.add_argument("--tools", default="openroad,yosys,klayout", help="tools whose version counts")
    parser.add_argument("--output", action="append", default=[], type=Path, help="file the stage must leave")
    parser.add_argument("--force", action="store_true")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        sys.exit("stage: no command given")

    inputs = {"command": " ".join(command), "tools": tool_versions(options.tools.split(",")), "after": {}, "files": {}}
    for stamp in options.after:
        if not stamp.exists():
            sys.exit(f"stage {options.name}: {stamp} is missing, so the stage it stands for has not run")
        inputs["after"][str(stamp)] = json.loads(stamp.read_text())["digest"]
    for path in expand(options.input):
        inputs["files"][str(path)] = file_digest(path)
    digest = hashlib.sha256(json.dumps(inputs, sort_keys=True).encode()).hexdigest()

    if options.stamp.exists() and not options.force:
        stored = json.loads(options.stamp.read_text())
        missing = [str(path) for path in options.output if not path.exists()]
        if stored.get("digest") == digest and not missing:
            print(f"stage {options.name}: up to date ({digest[:12]})")
            return
        changed = sorted(key for key in inputs["files"] if stored.get("inputs", {}).get("files", {}).get(key) != inputs["files"][key])
        reason = f"outputs missing: {missing[0]}" if missing and stored.get("digest") == digest else f"{len(changed)} input files changed" if changed else "settings, tools or earlier stages changed"
        print(f"stage {options.name}: rebuilding, {reason}")
    options.stamp.unlink(missing_ok=True)

    started = time.time()
    print(f"stage {options.name}: {' '.join(shlex.quote(word) for word in command)}", flush=True)
    result = subprocess.run(command)
    if result.returncode:
        sys.exit(f"stage {options.name}: failed with exit status {result.returncode}")
    missing = [str(path) for path in options.output if not path.exists()]
    if missing:
        sys.exit(f"stage {options.name}: finished but left no {missing[0]}")

    options.stamp.parent.mkdir(parents=True, exist_ok=True)
    record = {"name": options.name, "digest": digest, "seconds": round(time.time() - started, 1),
              "finished": time.strftime("%Y-%m-%d %H:%M:%S"), "inputs": inputs}
    options.stamp.write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
    print(f"stage {options.name}: done in {record['seconds']:.0f} s ({digest[:12]})")


if __name__ == "__main__":
    main()
