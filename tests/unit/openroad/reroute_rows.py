"""A reroute of mid by the router on the routable tiny block: with a neighbour that the
router rips up (neighbour), or followed by second cuts, fill and closing's undo (layers)."""
import argparse
import importlib
from dataclasses import asdict

import odb

import orkit
from trefoil import routing, wires
from trefoil.stages import antenna, base, closing
from trefoil.timing.interface import StageTiming

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("case", choices=["neighbour", "layers"])
parser.add_argument("--net", default="mid")
parser.add_argument("--guides", default="", help="nets given the global router's guides first")
parser.add_argument("--dont-touch", default="")
arguments = parser.parse_args()

for stage in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage}")


class ClosingJudge(orkit.Judge):
    """Accepts every change and names the suspects at closing's first stage end only."""

    def stage_end(self, stage):
        self.stage_ends.append(stage)
        named = []
        if stage == "closing":
            named = [self.changes.by_id[i] for i in self.suspects if i in self.changes.by_id]
            self.suspects = []
        return StageTiming(scenes={}, new_failures=[], outside_ledger=[], suspects=named)


def plant_guides(context, names):
    """Guides of the global router for nets that keep their wires, so that the detailed
    router takes them up again."""
    block = context.block
    saved = {}
    router = context.design.getGlobalRouter()
    for name in names:
        net = block.findNet(name)
        saved[name] = wires.state(block, net)
        odb.dbWire.destroy(net.getWire())
        router.addNetToRoute(net)
    low, high = routing.signal_layers(context)
    context.design.evalTclString(f"set_routing_layers -signal {low}-{high}")
    context.design.evalTclString("global_route -allow_congestion")
    for name, state in saved.items():
        wires.restore(block, block.findNet(name), state)


def every_net(block):
    return {net.getName(): {"digest": wires.digest(wires.items_of(net)),
                            "shapes": sorted(list(row) for row in wires.shapes(net))}
            for net in routing.routed_nets(block)}


def fill_rects(block):
    return sorted([fill.getTechLayer().getName(), *[int(v) for v in (
        fill.getRect().xMin(), fill.getRect().yMin(), fill.getRect().xMax(),
        fill.getRect().yMax())]] for fill in block.getFills())


def reroute_member(stage, net):
    low, high = routing.signal_layers(stage.context)
    work = antenna.Work(net=net, pins={}, layers={high: routing.level(stage.block, high)},
                        checkers={"openroad"}, driven=True, failing=True,
                        candidates=[("reroute", (low, high))])
    stage.works[net] = work
    return stage.member(work)


def record_rows(changes):
    return [{"id": r.id, "kind": r.kind, "stage": r.stage, "nets": r.nets,
             "depends_on": r.depends_on, "status": r.status, "reason": r.reason}
            for r in changes.records]


judge = ClosingJudge(suspects=["A000001"])
context = orkit.context(arguments.settings, judge)
context.dont_touch |= {name for name in arguments.dont_touch.split(",") if name}
if arguments.guides:
    plant_guides(context, arguments.guides.split(","))
block = context.block
result = {"start": every_net(block)}
stage = antenna.Stage(context)

if arguments.case == "neighbour":
    # the router's call on its own, then the stage's records of it, then their undo
    member = reroute_member(stage, arguments.net)
    stage.prepare(member)
    routed = routing.route(context, member.jobs, stage.route_folder, "probe")
    result["routed"] = every_net(block)
    result["route"] = {"moved": sorted(routed.moved), "unrouted": routed.unrouted,
                       "dont_touch_moved": routed.dont_touch_moved, "restored": routed.restored,
                       "drc": routed.drc}
    records = stage.make_records([member], routed)
    result["records"] = record_rows(context.changes)
    base.undo_record(context, member.record)
    result["undone"] = every_net(block)
    result["after_undo"] = record_rows(context.changes)

    # the same reroute as the stage runs it, batch and all
    work = reroute_member(stage, arguments.net).work
    work.candidates = [work.candidates[0]]
    stage.run_batch([stage.member(work)], "plain")
    result["batch"] = {"blocks": every_net(block), "records": record_rows(context.changes),
                       "note": work.note, "blocker": work.blocker, "done": work.done}
else:
    member = reroute_member(stage, arguments.net)
    stage.run_batch([member], "plain")
    result["rerouted"] = every_net(block)
    result["reroute"] = record_rows(context.changes)
    for name in ("vias", "fill"):
        result[f"{name}_figures"] = importlib.import_module(f"trefoil.stages.{name}").run(context)
        result[f"after_{name}"] = {"nets": every_net(block), "fill": fill_rects(block)}
    result["closing"] = closing.run(context, ["antenna", "vias", "fill"])
    result["closed"] = {"nets": every_net(block), "fill": fill_rects(block)}
    result["records"] = record_rows(context.changes)
    result["leftovers"] = [asdict(item) for item in context.leftovers]
    result["drc"] = context.figures.get("drc")
    result["stage_ends"] = judge.stage_ends
orkit.emit(result)
