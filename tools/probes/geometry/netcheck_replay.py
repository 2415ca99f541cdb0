"""trefoil replay with the net check's totals printed at the end.

openroad -python -exit tools/probes/geometry/netcheck_replay.py SETTINGS CHANGES --output FOLDER [--strict]
"""
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from trefoil import cli, netcheck  # noqa: E402
from trefoil.cli import main  # noqa: E402
from trefoil.stages import base  # noqa: E402

# the replay as it runs once the list is planned before its records apply; --strict leaves
# the plan out
listed = cli.apply_listed


def apply_listed(context, records, failed):
    records = list(records)
    base.plan_listed(context, records)
    yield from listed(context, records, failed)


arguments = sys.argv[1:]
if "--strict" in arguments:
    arguments.remove("--strict")
else:
    cli.apply_listed = apply_listed

started = time.monotonic()
status = main(["replay", *arguments])
totals = {**netcheck.TOTALS, "replay_seconds": round(time.monotonic() - started, 1)}
print("NETCHECK " + json.dumps(totals, sort_keys=True))
sys.exit(status)
