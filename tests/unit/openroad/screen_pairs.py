"""Both legality screens of the via stage on every variant of one via, case by case."""
import argparse
import json

import numpy as np

import orkit
from trefoil import shapes
from trefoil.stages import vias

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("cases", help="json list of {name, net, point, shapes, die}")
arguments = parser.parse_args()

context = orkit.context(arguments.settings)
kit = vias.Kit(context)
index = kit.index
occurrences = vias.Occurrences(kit, vias.signal_vias(kit))
screen = vias.Screen(kit)


def variants_of(row):
    master = occurrences.items[row][3]
    numbers = []
    for family in vias.FAMILIES:
        for placement in kit.placements_of(master, family).tolist():
            chosen = kit.placement_list[placement]
            for bottom in range(len(chosen.bottom)):
                for top in range(len(chosen.top)):
                    numbers.append(kit.variant(placement, bottom, top))
    return np.array(numbers, np.int64)


def one_of(cands, row):
    def box(name):
        return tuple(getattr(cands, name)[row].tolist())

    return vias.One(owner=int(cands.owner[row]), cut=kit.layer_names[int(cands.cut[row])],
                    bottom=kit.layer_names[int(cands.bottom[row])],
                    top=kit.layer_names[int(cands.top[row])],
                    old_bottom=box("old_bottom"), old_top=box("old_top"), old_cut=box("old_cut"),
                    new_bottom=box("new_bottom"), new_top=box("new_top"), cut_a=box("cut_a"),
                    cut_b=box("cut_b"))


# shapes of a case go into the index and out again, so every case sees the routed block
KINDS = {"wire": shapes.WIRE, "via": shapes.VIA, "special": shapes.SPECIAL, "pin": shapes.PIN,
         "cell": shapes.CELL, "obs": shapes.OBS}
MACRO_KINDS = ("cell", "obs")
die = index.die
results = []
for case in json.loads(arguments.cases):
    row = next(r for r, (net, x, y, _) in enumerate(occurrences.items)
               if net == case["net"] and [x, y] == case["point"])
    added = []
    for layer, owner, kind, box in case.get("shapes", []):
        if kind in MACRO_KINDS:
            number = index.owners.get("instance", owner)
            index.owners.macros.add(number)
        else:
            number = index.owners.net(owner)
        added.append((layer, index.add(layer, [box], number, KINDS[kind])))
    index.die = tuple(case.get("die", die))

    numbers = variants_of(row)
    cands = vias.candidates(kit, occurrences, np.full(len(numbers), row), numbers)
    verdicts = screen.check(cands)
    for position, number in enumerate(numbers.tolist()):
        alone = screen.legal_alone(one_of(cands, position))
        results.append({"case": case["name"], "variant": kit.variant_list[number].name,
                        "check": not bool(verdicts.blocked[position]),
                        "reason": str(verdicts.reason[position]), "alone": bool(alone)})

    index.die = die
    for layer, ids in reversed(added):
        index.remove(layer, ids)
    if case.get("shapes"):
        index.owners.macros.difference_update(
            {index.owners.get("instance", owner) for _, owner, kind, _ in case["shapes"]
             if kind in MACRO_KINDS})

orkit.emit({"results": results})
