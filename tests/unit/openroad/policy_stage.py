"""Run the antenna stage on a block with the tool's own timing judge; write its change list."""
import argparse
from dataclasses import asdict

import orkit
from trefoil.errors import CheckFailed
from trefoil.stages import antenna
from trefoil.timing.judge import Judge

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("changes")
arguments = parser.parse_args()

context = orkit.context(arguments.settings)
judge = context.timing = Judge(context)
result = {"router_check": ""}
try:
    judge.start()
    result["start"] = judge.summary()
    try:
        result["figures"] = antenna.run(context)
    except CheckFailed as error:
        # the router's check of the whole block closes the stage after its last stage end;
        # on a hand-drawn block it stops at nets without guides, and the choices are made
        if not str(error).startswith("the router's check failed"):
            raise
        result["router_check"] = str(error)
    result["summary"] = judge.summary()
finally:
    judge.close()
context.changes.write(arguments.changes)
result["leftovers"] = [asdict(item) for item in context.leftovers]
orkit.emit(result)
