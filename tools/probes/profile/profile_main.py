import cProfile
import os
import resource
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(root))

from trefoil import cli
from trefoil.stages import closing

# usage: openroad -python -no_splash -exit profile_main.py FOLDER trefoil-arguments...
folder = Path(sys.argv[1]).resolve()
folder.mkdir(parents=True, exist_ok=True)
ledger = open(folder / "stages.tsv", "a")
ledger.write("stage\twall_s\tcpu_s\tchildren_cpu_s\tload_start\tload_end\tpeak_rss_mb\n")


def load():
    return os.getloadavg()[0]


def live_children_cpu():
    """CPU seconds of the descendants still running, such as the timing workers."""
    tick = os.sysconf("SC_CLK_TCK")
    parent, cpu = {}, {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parent[int(entry.name)] = int(fields[1])
        cpu[int(entry.name)] = (int(fields[11]) + int(fields[12])) / tick
    mine, total = {os.getpid()}, 0.0
    for pid in sorted(parent):
        chain, step = [], pid
        while step in parent and step not in mine and step > 1:
            chain.append(step)
            step = parent[step]
        if step in mine:
            mine.update(chain)
            total += sum(cpu[p] for p in chain)
    return total


def measured(name, function):
    def wrapper(*arguments, **keywords):
        profile = cProfile.Profile()
        wall, cpu, before, first = time.monotonic(), time.process_time(), os.times(), load()
        live = live_children_cpu()
        profile.enable()
        try:
            return function(*arguments, **keywords)
        finally:
            profile.disable()
            after = os.times()
            label = name(*arguments)
            profile.dump_stats(folder / f"{label}.pstats")
            children = (after.children_user + after.children_system
                        - before.children_user - before.children_system
                        + live_children_cpu() - live)
            ledger.write(f"{label}\t{time.monotonic() - wall:.1f}\t{time.process_time() - cpu:.1f}"
                         f"\t{children:.1f}\t{first:.2f}\t{load():.2f}"
                         f"\t{resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024:.0f}\n")
            ledger.flush()
    return wrapper


# one profile per stage, and one for reading the inputs
cli.run_stage = measured(lambda context, stage: stage, cli.run_stage)
closing.run = measured(lambda context, stages: "closing", closing.run)
cli.prepare = measured(lambda *arguments: "prepare", cli.prepare)
sys.exit(cli.main(sys.argv[2:]))
