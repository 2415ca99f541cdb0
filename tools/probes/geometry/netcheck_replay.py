"""trefoil replay with the net check's totals printed at the end.

openroad -python -exit tools/probes/geometry/netcheck_replay.py SETTINGS CHANGES --output FOLDER
"""
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from trefoil import netcheck  # noqa: E402
from trefoil.cli import main  # noqa: E402

started = time.monotonic()
status = main(["replay", *sys.argv[1:]])
totals = {**netcheck.TOTALS, "replay_seconds": round(time.monotonic() - started, 1)}
print("NETCHECK " + json.dumps(totals, sort_keys=True))
sys.exit(status)
