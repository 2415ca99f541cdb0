#!/usr/bin/env python3
"""Time a per-net parasitic change in a judge-like session by every path OpenSTA offers, and check its slacks."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOW = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")


def split_spef(text):
    head = text[:text.index("*D_NET")]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", head, re.M))
    nets = {names.get(number, number): block for number, block in
            ((match[1], match[0]) for match in re.finditer(r"^\*D_NET (\*\d+) .*?^\*END\n", text, re.M | re.S))}
    return head, names, nets


def driven_net(names, nets, driver):
    instance, pin = driver.rsplit("/", 1)
    for name, block in nets.items():
        for node, port in re.findall(r"^\*I (\*?[^\s:]+):(\S+) O", block, re.M):
            if names.get(node, node) == instance and port == pin:
                return name
    sys.exit(f"no net in the SPEF is driven by {driver}")


def changed_net(block, cap_scale, ohms_less):
    """Ground caps scaled, and the largest resistor less a number of ohms (a via's second cut)."""
    lines = block.splitlines(keepends=True)
    section, largest, out = None, None, []
    for line in lines:
        fields = line.split()
        if line.startswith("*"):
            section = fields[0]
        elif section == "*CAP" and len(fields) == 3:
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * cap_scale:g}\n"
        elif section == "*RES" and len(fields) >= 4 and (largest is None or float(fields[3]) > float(out[largest].split()[3])):
            largest = len(out)
        out.append(line)
    fields = out[largest].split()
    out[largest] = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) - ohms_less:g}\n"
    total = sum(float(line.split()[-1]) for line in "".join(out).split("*CAP")[1].split("*RES")[0].splitlines()
                if len(line.split()) in (3, 4))
    out[0] = re.sub(r"^(\*D_NET \S+) \S+", rf"\g<1> {total:g}", out[0])
    return "".join(out)


def partial(head, names, block):
    used = set(re.findall(r"\*\d+", block))
    kept = "".join(f"{number} {name}\n" for number, name in names.items() if number in used)
    before = head[:head.index("*NAME_MAP")]
    return f"{before}*NAME_MAP\n{kept}\n{block}"


def openroad(script, log, env, folder):
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)], cwd=folder,
                            env=os.environ | env, capture_output=True, text=True, timeout=1800)
    log.write_text(result.stdout + result.stderr)
    if result.returncode or re.search(r"^\[ERROR|^Error", result.stdout, re.M):
        sys.exit(f"openroad failed; see {log}")
    return result.stdout


def read(path):
    return {tuple(line.split("\t")[:2] + line.split("\t")[3:]): float(line.split("\t")[2]) for line in path.read_text().splitlines()}


def apart(one, other):
    if set(one) != set(other):
        return float("inf")
    return max(abs(one[key] - other[key]) for key in one) * 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--repro", required=True, help="folder of judge_repro.py's output")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--driver", default="place130/X")
    parser.add_argument("--net", default=None, help="the driver's net as the SPEF names it")
    parser.add_argument("--cap-scale", type=float, default=1.3)
    parser.add_argument("--ohms-less", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    repro, out = Path(args.repro), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    spef = repro / f"{args.corner}.spef"
    text = spef.read_text()
    head, names, nets = split_spef(text)
    net = args.net or driven_net(names, nets, args.driver)
    block = nets[net]
    new_block = changed_net(block, args.cap_scale, args.ohms_less)
    (out / "changed_full.spef").write_text(text.replace(block, new_block, 1))
    (out / "partial_changed.spef").write_text(partial(head, names, new_block))
    (out / "partial_base.spef").write_text(partial(head, names, block))

    env = {"LIBS": f"{FLOW}/lib/sg13g2_stdcell_{args.corner}.lib", "FLAT_ODB": str((repro / "flat.odb").resolve()),
           "SDC": " ".join(str(Path(one).resolve()) for one in args.sdc), "ROOT": str(Path(args.root).resolve()),
           "MODE_VARS": f"SIGNOFF_CORNER {args.corner} SIGNOFF_MODE func", "DRIVER": args.driver}
    log = openroad(HERE / "incremental.tcl", out / "incremental.log",
                   env | {"SPEF": str(spef.resolve()), "PARTIAL_CHANGED": str((out / "partial_changed.spef").resolve()),
                          "PARTIAL_BASE": str((out / "partial_base.spef").resolve())}, out)
    openroad(HERE / "session.tcl", out / "truth.log",
             env | {"SPEF": str((out / "changed_full.spef").resolve()), "SLACKS": str((out / "truth_raw.tsv").resolve())}, out)
    (out / "truth.tsv").write_text("".join(f"{f[0]}\t{f[1]}\t{f[3]}\t{f[4]}\n" for f in
                                           (line.split("\t") for line in (out / "truth_raw.tsv").read_text().splitlines())))

    print(f"net {net} (driver {args.driver}): ground caps x{args.cap_scale}, largest resistor -{args.ohms_less} ohm")
    for line in log.splitlines():
        if line.startswith(("STEP", "PI", "DCALC", "NET")):
            print(line)
    base, truth = read(out / "base.tsv"), read(out / "truth.tsv")
    effect = apart(base, truth)
    print(f"largest slack change from the edit, full SPEF with the change in a fresh session: {effect:.4f} ps")
    worst = 0.0
    for name, against in (("reread", base), ("partial", truth), ("restored", base), ("pi", truth), ("pi_restored", base)):
        difference = apart(read(out / f"{name}.tsv"), against)
        worst = max(worst, difference)
        print(f"{name:12} against {'changed full SPEF' if against is truth else 'original':18}: largest difference {difference:.6f} ps")
    if effect < 1 or worst > 1e-3 or "REDUCED_SAME 1" not in log:
        sys.exit("the per-net paths do not match a full read of the same parasitics, or the edit had no effect")


main()
