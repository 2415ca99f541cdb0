"""The via stage on a block with its router calls counted; optionally undo one record after."""
import argparse
import importlib
import json
from dataclasses import asdict

import orkit
from trefoil import routing, wires
from trefoil.records import ChangeRecord
from trefoil.stages import base

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("changes")
parser.add_argument("--clock-nets", default="", help="nets the judge names as clock nets")
parser.add_argument("--refuse", default="")
parser.add_argument("--antenna", default="", help="nets of an applied antenna record made first")
parser.add_argument("--undo", default="", choices=["", "reroute", "earlier"],
                    help="undo the stage's first reroute, or the first record it stands on")
arguments = parser.parse_args()

for stage in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage}")


class Judge(orkit.Judge):
    def __init__(self, clock, **options):
        super().__init__(**options)
        self.clock = clock
        self.batches = []

    def clock_nets(self):
        return list(self.clock)

    def try_changes(self, records_):
        self.batches.append([record.id for record in records_])
        return super().try_changes(records_)


# count the router calls the stage makes, whichever module calls the router
calls = []
route = routing.route


def counted(context, jobs, folder, label, fixed=()):
    calls.append({"label": label, "nets": sorted(job.net for job in jobs), "fixed": sorted(fixed)})
    return route(context, jobs, folder, label, fixed=fixed)


routing.route = counted


def net_wires(block):
    return {net.getName(): wires.digest(wires.items_of(net)) for net in routing.routed_nets(block)}


def rows(changes):
    return [json.loads(record.to_json()) for record in changes.records]


judge = Judge([name for name in arguments.clock_nets.split(",") if name],
              refuse=[name for name in arguments.refuse.split(",") if name])
context = orkit.context(arguments.settings, judge)
if arguments.antenna:
    nets = arguments.antenna.split(",")
    context.changes.add(ChangeRecord(id=context.changes.new_id("antenna"), stage="antenna",
                                     kind="reroute", objects={"nets": nets}, expect={},
                                     after={}, nets=nets, affected_nets=nets))
block = context.block
start = net_wires(block)
start_digest = orkit.digest(block)
figures = importlib.import_module("trefoil.stages.vias").run(context)
context.changes.write(arguments.changes)
result = {"start": start, "start_digest": start_digest, "finished": net_wires(block),
          "finished_digest": orkit.digest(block), "figures": figures, "router_calls": calls,
          "asked": judge.batches, "forgotten": judge.forgotten,
          "leftovers": [asdict(item) for item in context.leftovers],
          "records": rows(context.changes)}
if arguments.undo:
    record = next(r for r in context.changes.applied("vias") if r.kind == "reroute")
    if arguments.undo == "earlier":
        record = context.changes.by_id[sorted(record.depends_on)[0]]
    result["undone_record"] = record.id
    base.undo_record(context, record)
    result["after_undo"] = {"wires": net_wires(block), "digest": orkit.digest(block),
                            "records": rows(context.changes)}
orkit.emit(result)
