"""Run one router call again from its saved request, on a block of the caller's choice."""
import argparse
import json
import re
import subprocess
import time
from pathlib import Path

root = Path(__file__).resolve().parents[3]
parser = argparse.ArgumentParser()
parser.add_argument("request")
parser.add_argument("odb")
parser.add_argument("output")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--guide-piece-gcells", type=int, default=0)
parser.add_argument("--label", default="replay")
arguments = parser.parse_args()

folder = Path(arguments.output).resolve()
folder.mkdir(parents=True, exist_ok=True)
request = json.loads(Path(arguments.request).read_text())
request.update(odb=str(Path(arguments.odb).resolve()), threads=arguments.threads,
               drc=str(folder / f"{arguments.label}.drc.rpt"),
               result=str(folder / f"{arguments.label}.json"),
               guide_piece_gcells=arguments.guide_piece_gcells)
request_path = folder / f"{arguments.label}.request.json"
request_path.write_text(json.dumps(request, indent=1))
runner = folder / "router_worker.py"
runner.write_text(f"import sys\nsys.path.insert(0, {str(root)!r})\n"
                  "from trefoil.routing import main\nmain(sys.argv[1])\n")

log_path = folder / f"{arguments.label}.log"
started = time.monotonic()
with open(log_path, "w") as log:
    process = subprocess.run(["openroad", "-python", "-exit", str(runner), str(request_path)],
                             stdout=log, stderr=subprocess.STDOUT)
seconds = time.monotonic() - started

# iterations as the router logged them
text = log_path.read_text()
passes = re.findall(r"Start (\d+\w\w) ([a-z ]+) iteration", text)
counts = re.findall(r"Number of violations = (\d+)", text)
times = re.findall(r"cpu time = (\S+), elapsed time = (\S+), memory", text)
print(f"status {process.returncode}, {seconds:.0f} s wall")
for (number, kind), count in zip(passes, counts):
    print(f"  {number} {kind}: {count} violations")
print("  router step times (cpu, elapsed):", times)
if Path(request["result"]).is_file():
    answer = json.loads(Path(request["result"]).read_text())
    print(f"  moved {len(answer['moved'])}, unrouted {len(answer['unrouted'])}, "
          f"drc {answer['drc']}, seconds {answer['seconds']}")
