#!/usr/bin/env python3
"""Swap one single-cut via of a routed net for a double-cut one and read the net's resistance back from OpenRCX."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOW = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
LEFS = f"{FLOW}/lef/sg13g2_tech.lef {FLOW}/lef/sg13g2_stdcell.lef"
RCX_RULES = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
JUDGE_CUTS = "Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2"
FLOW_CUTS = "Cont 22 Via1 2 Via2 2 Via3 2 Via4 2 TopVia1 0.4 TopVia2 0.22"

# generated vias from the kit's via2Array rule: one cut as Via2_YX, and two cuts drawn exactly as Via2_DC1B
GENERATED = {
    "trefoil_via2_1x1": "+ VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220"
                        " + ENCLOSURE 10 50 50 5 + ROWCOL 1 1",
    "trefoil_via2_2x1": "+ VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220"
                        " + ENCLOSURE 10 50 5 60 + ROWCOL 2 1 + ORIGIN 0 205",
}


def variant(text, net, replacement, extra_vias):
    start = text.index(f"\n    - {net} ")
    end = text.index(";\n", start)
    body = text[start:end]
    changed = body.replace(") Via2_YX", f") {replacement}", 1)
    if ") Via2_YX" not in body:
        sys.exit(f"net {net} has no Via2_YX")
    text = text[:start] + changed + text[end:]
    if extra_vias:
        count = int(re.search(r"^VIAS (\d+) ;", text, re.M)[1])
        lines = "".join(f"    - {name} {rule} ;\n" for name, rule in GENERATED.items())
        text = re.sub(r"^VIAS \d+ ;\n", f"VIAS {count + len(GENERATED)} ;\n{lines}", text, count=1, flags=re.M)
    return text


def resistance(spef, net):
    text = spef.read_text()
    number = re.search(rf"^(\*\d+) {re.escape(net)}$", text, re.M)[1]
    body = re.search(rf"^\*D_NET {re.escape(number)} .*?^\*END", text, re.M | re.S)[0]
    values = [float(line.split()[3]) for line in body.split("*RES")[1].splitlines()[1:] if line[:1].isdigit()]
    return sum(values), len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, flat")
    parser.add_argument("--net", default="_036_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--options", default="", help="more extract_parasitics options")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.def_file).read_text()

    cases = [("base", "Via2_YX", ""), ("tech DC1B", "Via2_DC1B", ""), ("tech DC1B, no stated R", "Via2_DC1B", "Via2_DC1B"),
             ("generated 1 cut", "trefoil_via2_1x1", ""), ("generated 2 cuts", "trefoil_via2_2x1", "")]
    rows = []
    for cuts_name, cuts in (("judge", JUDGE_CUTS), ("flow", FLOW_CUTS)):
        for label, replacement, unstated in cases:
            tag = re.sub(r"\W+", "_", f"{cuts_name} {label}")
            def_path = out / f"{tag}.def"
            def_path.write_text(variant(text, args.net, replacement, True))
            spef = out / f"{tag}.spef"
            env = os.environ | {"LEFS": LEFS, "DEF": str(def_path), "CUT_OHMS": cuts, "UNSTATED_VIAS": unstated,
                                "NET": args.net, "SPEF_OUT": str(spef), "RCX_RULES": RCX_RULES, "EXTRACT_OPTIONS": args.options}
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / "via_extract.tcl")],
                                    env=env, capture_output=True, text=True, timeout=300)
            (out / f"{tag}.log").write_text(result.stdout + result.stderr)
            if result.returncode or not spef.exists():
                sys.exit(f"extraction failed for {label}; see {out / tag}.log")
            if "SAME_SHAPES 1" not in result.stdout:
                sys.exit("the generated two-cut via is not drawn as Via2_DC1B")
            vias = re.findall(r"^WIREVIA (\S+) (\S+) cuts (\d+)", result.stdout, re.M)
            swapped = [via for via in vias if via[1] == replacement]
            if replacement != "Via2_YX" and len(swapped) != 1:
                sys.exit(f"{label}: the swapped via is not in the net's wire ({vias})")
            ohms, count = resistance(spef, args.net)
            rows.append((cuts_name, label, ohms, count, swapped[0][2] if swapped else "1"))

    base = {cuts_name: ohms for cuts_name, label, ohms, _, _ in rows if label == "base"}
    print(f"net {args.net}, one Via2_YX replaced; cut ohms as the judge sets them (judge) or as the flow's database holds them (flow)")
    print(f"{'cuts':6} {'variant':26} {'cuts in via':>11} {'net R (ohm)':>12} {'change':>8} {'resistors':>9}")
    for cuts_name, label, ohms, count, cut_count in rows:
        print(f"{cuts_name:6} {label:26} {cut_count:>11} {ohms:12.4f} {ohms - base[cuts_name]:8.4f} {count:9}")


main()
