#!/usr/bin/env python3
"""Extract and time a routed block as the judge does, then compare endpoint slacks with the judge's own run."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOW = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
TECH_LEF = f"{FLOW}/lef/sg13g2_tech.lef"
RCX_RULES = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")

# corner name, capacitance scale of the judge's RC corner
CORNERS = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.0, "fast_1p32V_m40C": 0.88}


def openroad(script, log, env):
    started = time.monotonic()
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                            env=os.environ | env, capture_output=True, text=True, timeout=1800)
    log.write_text(result.stdout + result.stderr)
    if result.returncode or re.search(r"^\[ERROR|^Error", result.stdout, re.M):
        sys.exit(f"openroad failed on {script.name}; see {log}")
    return result.stdout, time.monotonic() - started


def stated_cut_ohms(held):
    """Ohms a cut as the technology LEF states it, else as the database holds it."""
    text = re.sub(r"#.*", "", Path(TECH_LEF).read_text())
    stated = {name: re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)", body, re.M)
              for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S)}
    return {name: float(stated[name][1]) if stated.get(name) else ohms for name, ohms in held.items()}


def corner_spef(raw, scale, path):
    text = raw.replace("*C_UNIT 1 PF", f"*C_UNIT {scale:g} PF", 1)
    if re.search(r"^\*\d+ \S*[^\\\s]/", text[:text.index("*D_NET")], re.M):
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    path.write_text(text)


def read_slacks(path, judge=False):
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if judge:
            if fields[0] != "slack":
                continue
            fields = fields[1:]
        side, role, _, slack, pin, _ = fields
        found[(side, role, pin)] = float(slack)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--root", required=True, help="folder the SDC is sourced from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--judge", help="the judge's timing folder for the mode (holds CORNER/sta.tsv)")
    parser.add_argument("--nominal-rc", action="store_true", help="leave out the corner scaling, which must make the comparison fail")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    text, seconds = openroad(HERE / "export.tcl", out / "export.log", {"SOURCE_ODB": args.odb, "OUT_DIR": str(out)})
    print(f"export {seconds:.1f} s")
    held = {name: float(ohms) for name, ohms in re.findall(r"^CUT (\S+) (\S+)$", text, re.M)}
    cuts = stated_cut_ohms(held)
    print("cut ohms, database -> used:", ", ".join(f"{name} {held[name]:g} -> {cuts[name]:g}" for name in held))

    raw = out / "raw.spef"
    text, seconds = openroad(HERE / "extract.tcl", out / "extract.log",
                             {"FLAT_ODB": str(out / "flat.odb"), "RCX_RULES": RCX_RULES, "RAW_SPEF": str(raw),
                              "CUT_OHMS": " ".join(f"{name} {ohms}" for name, ohms in cuts.items())})
    print(f"extraction {seconds:.1f} s")

    worst = 0.0
    failed = False
    for corner, scale in CORNERS.items():
        spef = out / f"{corner}.spef"
        corner_spef(raw.read_text(), 1.0 if args.nominal_rc else scale, spef)
        slacks = out / f"{corner}.slacks.tsv"
        env = {"LIBS": f"{FLOW}/lib/sg13g2_stdcell_{corner}.lib", "FLAT_ODB": str(out / "flat.odb"), "SPEF": str(spef),
               "SDC": " ".join(str(Path(one).resolve()) for one in args.sdc), "ROOT": args.root, "SLACKS": str(slacks),
               "MODE_VARS": f"SIGNOFF_CORNER {corner} SIGNOFF_ROLE {'slow typical fast'.split()[list(CORNERS).index(corner)]} SIGNOFF_MODE func"}
        text, seconds = openroad(HERE / "session.tcl", out / f"{corner}.log", env)
        load = re.search(r"^LOAD_MS (\d+)", text, re.M)[1]
        update = re.search(r"^UPDATE_MS (\d+)", text, re.M)[1]
        ours = read_slacks(slacks)
        line = f"{corner}: {len(ours)} endpoint checks, session {seconds:.1f} s (load {load} ms, first update {update} ms)"
        if args.judge:
            theirs = read_slacks(Path(args.judge) / corner / "sta.tsv", judge=True)
            missing = set(theirs) ^ set(ours)
            apart = max((abs(ours[key] - theirs[key]) for key in set(theirs) & set(ours)), default=float("nan"))
            worst = max(worst, apart)
            failed |= bool(missing) or not theirs or apart > 1e-6
            line += f"; judge {len(theirs)}, unmatched {len(missing)}, largest difference {apart * 1000:.6f} ps"
        print(line)
    if args.judge:
        print("SAME AS JUDGE" if not failed else "DIFFERS FROM JUDGE")
        sys.exit(1 if failed else 0)


main()
