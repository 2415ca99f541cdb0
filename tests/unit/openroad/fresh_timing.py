"""Time each given block afresh as the judge's start does: its endpoint table and its
criticality."""
import argparse

import orkit
from trefoil.timing.judge import Judge

parser = argparse.ArgumentParser()
parser.add_argument("settings", nargs="+")
arguments = parser.parse_args()

result = {}
for path in arguments.settings:
    context = orkit.context(path)
    judge = context.timing = Judge(context)
    try:
        judge.start()
        result[path] = {"endpoints": judge.tables, "criticality": judge.criticality()}
    finally:
        judge.close()
orkit.emit(result)
