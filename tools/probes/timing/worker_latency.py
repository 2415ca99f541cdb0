#!/usr/bin/env python3
"""Round-trip time of a timing worker that reads commands on stdin."""

import argparse
import os
import statistics
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOW = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")


class Worker:
    def __init__(self, env, log):
        self.process = subprocess.Popen(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / "worker.tcl")],
                                        env=os.environ | env, stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=open(log, "w"), text=True, bufsize=1)
        self.skipped = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                sys.exit(f"the worker stopped before it was ready; see {log}")
            if line.strip() == "READY":
                break
            self.skipped.append(line)

    def ask(self, command):
        self.process.stdin.write(command + "\n")
        self.process.stdin.flush()
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise RuntimeError("the worker stopped")
            if line.startswith(("OK", "ERR")):
                status, _, value = line.rstrip("\n").partition(" ")
                if status == "ERR":
                    raise RuntimeError(value)
                return value

    def close(self):
        self.process.stdin.write("quit\n")
        self.process.stdin.flush()
        self.process.wait(timeout=60)


def timed(worker, command, count):
    times = []
    for _ in range(count):
        start = time.perf_counter()
        worker.ask(command)
        times.append((time.perf_counter() - start) * 1000)
    return statistics.median(times), min(times), max(times)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--repro", required=True)
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    repro, out = Path(args.repro), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    env = {"LIBS": f"{FLOW}/lib/sg13g2_stdcell_{args.corner}.lib", "FLAT_ODB": str((repro / "flat.odb").resolve()),
           "SPEF": str((repro / f"{args.corner}.spef").resolve()), "SDC": " ".join(str(Path(one).resolve()) for one in args.sdc),
           "ROOT": str(Path(args.root).resolve()), "MODE_VARS": f"SIGNOFF_CORNER {args.corner} SIGNOFF_MODE func"}
    start = time.perf_counter()
    worker = Worker(env, out / "worker.log")
    print(f"start and load: {(time.perf_counter() - start) * 1000:.0f} ms")

    try:
        worker.ask("this is no command")
        sys.exit("an unknown command was answered as if it worked")
    except RuntimeError as error:
        print(f"unknown command answered with an error: {str(error)[:60]}")

    worst = float(worker.ask("sta::worst_slack_cmd max")) * 1e9
    print(f"worst setup slack through the worker: {worst:.6f} ns")
    driver = "place130/X"
    worker.ask(f"set pin [get_pins {driver}]; set pi [sta::find_pi_elmore $pin rise max]")
    for label, command in (("empty command", "expr 1"),
                           ("worst setup slack, nothing changed", "sta::worst_slack_cmd max"),
                           ("pi model set again and worst slack", "sta::set_pi_model_cmd $pin rise max {*}$pi; sta::worst_slack_cmd max")):
        median, low, high = timed(worker, command, args.count)
        print(f"{label:38} median {median:7.3f} ms  min {low:7.3f}  max {high:7.3f}  ({args.count} round trips)")
    worker.close()


main()
