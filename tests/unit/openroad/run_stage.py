"""Run one stage on a block with a judge that accepts everything; write its change list."""
import argparse
import importlib
import json
from dataclasses import asdict

import orkit
from trefoil.records import ChangeRecord

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("stage")
parser.add_argument("changes")
parser.add_argument("--refuse", default="")
parser.add_argument("--census", action="store_true")
parser.add_argument("--earlier", default="", help="nets of an applied antenna record made first")
parser.add_argument("--slack", default="", help="NET=SETUP:HOLD,... in ns")
parser.add_argument("--suspect", default="", help="records the first stage end names")
arguments = parser.parse_args()

slacks = {}
for item in filter(None, arguments.slack.split(",")):
    net, values = item.split("=")
    setup, hold = values.split(":")
    slacks[net] = (float(setup), float(hold))
suspects = [item for item in arguments.suspect.split(",") if item]
judge = orkit.Judge(refuse=[item for item in arguments.refuse.split(",") if item], slacks=slacks,
                    suspects=suspects)
context = orkit.context(arguments.settings, judge)
if arguments.earlier:
    nets = arguments.earlier.split(",")
    context.changes.add(ChangeRecord(id=context.changes.new_id("antenna"), stage="antenna",
                                     kind="reroute", objects={"nets": nets}, expect={},
                                     after={}, nets=nets, affected_nets=nets))
module = importlib.import_module(f"trefoil.stages.{arguments.stage}")
start = orkit.digest(context.block)
census = module.census(context) if arguments.census else None
after_census = orkit.digest(context.block)
figures = module.run(context)
context.changes.write(arguments.changes)
orkit.emit({"start": start, "after_census": after_census, "finished": orkit.digest(context.block),
            "figures": figures, "census": census, "asked": judge.asked,
            "forgotten": judge.forgotten, "stage_ends": judge.stage_ends,
            "leftovers": [asdict(item) for item in context.leftovers]})
