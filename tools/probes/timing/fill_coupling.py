#!/usr/bin/env python3
"""Whether OpenRCX counts fill shapes (dbFill) in a net's capacitance."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
RCX_RULES = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
JUDGE_CUTS = "Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2"


def nets(spef):
    """{net: (total pF, ground pF, coupling pF)}."""
    text = spef.read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
    found = {}
    for number, total, body in re.findall(r"^\*D_NET (\*\d+) (\S+)\n(.*?)^\*END", text, re.M | re.S):
        ground = coupling = 0.0
        for line in body.split("*CAP")[1].split("*RES")[0].splitlines():
            fields = line.split()
            if len(fields) == 3:
                ground += float(fields[2])
            elif len(fields) == 4:
                coupling += float(fields[3])
        found[names.get(number, number)] = (float(total), ground, coupling)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="flat routed database")
    parser.add_argument("--net", default="_036_")
    parser.add_argument("--layer", default="Metal3")
    parser.add_argument("--rect", default="60480 70870 66150 71270", help="dbu; beside the net's Metal3 run at y 70560")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    found = {}
    for case in ("as_routed", "stripped", "fill", "ground"):
        spef = out / f"{case}.spef"
        env = os.environ | {"FLAT_ODB": args.odb, "CASE": case, "LAYER": args.layer, "RECT": args.rect,
                            "SPEF_OUT": str(spef), "RCX_RULES": RCX_RULES, "CUT_OHMS": JUDGE_CUTS}
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / "fill_extract.tcl")],
                                env=env, capture_output=True, text=True, timeout=600)
        (out / f"{case}.log").write_text(result.stdout + result.stderr)
        if result.returncode or not spef.exists():
            sys.exit(f"extraction failed for {case}; see {out / case}.log")
        fills = re.search(r"^FILLS (\d+)", result.stdout, re.M)[1]
        found[case] = (fills, nets(spef))

    print(f"{'case':10} {'fills':>6} {'nets changed vs stripped':>25} {args.net + ' total fF':>16} {'ground fF':>10} {'coupling fF':>12}")
    stripped = found["stripped"][1]
    for case, (fills, values) in found.items():
        changed = sum(1 for net, value in values.items() if value != stripped.get(net))
        total, ground, coupling = (1000 * part for part in values[args.net])
        print(f"{case:10} {fills:>6} {changed:>25} {total:16.4f} {ground:10.4f} {coupling:12.4f}")


main()
