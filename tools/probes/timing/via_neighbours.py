"""Whether the via stage's records name every net whose extracted section a batch of swaps
rewrites, and how far its neighbour rule over-names.

Run inside openroad -python from the project's root:
    openroad -python -no_splash -exit tools/probes/timing/via_neighbours.py SETTINGS [--nets N]
        [--vias N] [--reach-scale S] [--folder DIR]"""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

import numpy as np  # noqa: E402

from trefoil import cli  # noqa: E402
from trefoil.extract import Extractor  # noqa: E402
from trefoil.stages import vias  # noqa: E402
from trefoil.timing.spef import changed_nets, plain  # noqa: E402

NODE = re.compile(r"(\S):\d+\b")


def without_nodes(section):
    return NODE.sub(r"\1:#", section)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings")
    parser.add_argument("--nets", type=int, default=1500, help="nets sampled for the coupling check")
    parser.add_argument("--vias", type=int, default=3000, help="single vias sampled for the batch")
    parser.add_argument("--reach-scale", type=float, default=1.0,
                        help="scale of the coupling reach, below 1 to see the check fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--folder", default="build/judge/via_neighbours")
    arguments = parser.parse_args()

    context = cli.prepare(arguments.settings)
    extractor = Extractor(context.settings, context.rules, Path(arguments.folder))
    kit = vias.kit_for(context)
    kit.coupling_reach = {layer: int(reach * arguments.reach_scale)
                          for layer, reach in vias.coupling_reach(context.settings, context.block).items()}
    before = extractor.run(context.db, ("blind",))[0]["blind"]
    random.seed(arguments.seed)

    # coupling partners against the rule
    signal = sorted(net.getName() for net in context.block.getNets()
                    if not net.isSpecial() and net.getSigType() in vias.SIGNAL_TYPES
                    and net.getWire() is not None and plain(net.getName()) in before.sections)
    sample = random.sample(signal, min(arguments.nets, len(signal)))
    around = vias.coupling_neighbours(kit, {name: [] for name in sample})
    pairs = missed = named = 0
    examples = []
    for name in sample:
        coupled = before.coupled(plain(name))
        found = {plain(other) for other in around[name]}
        pairs += len(coupled)
        named += len(found)
        lost = coupled - found
        missed += len(lost)
        examples += [(name, other) for other in sorted(lost)][:3 - len(examples)]
    print(f"coupling: {len(sample)} nets, {pairs} coupling partners, {missed} not named by the rule, "
          f"{named / max(len(sample), 1):.1f} named and {pairs / max(len(sample), 1):.1f} coupled a net")
    for name, other in examples:
        print(f"  missed: {other} couples to {name}")

    # one batch of swaps, applied as the stage applies them, then extracted again
    everything, single, touchable = vias.gather(context, kit)
    rows = np.nonzero(touchable)[0]
    rows = np.sort(np.array(random.sample(rows.tolist(), min(arguments.vias, len(rows))), np.int64))
    occurrences = vias.Occurrences(kit, everything.subset(rows))
    records = []

    def apply_round(chosen, variants):
        made = vias.make_records(context, kit, occurrences, chosen, variants, {})
        vias.apply_records(context, kit, made, {})
        records.extend(made)
        return chosen

    vias.search(kit, occurrences, np.arange(len(occurrences)), apply_round)
    after = extractor.run(context.db, ("blind",))[0]["blind"]
    changed = set(changed_nets({net: before for net in before.sections}, after))
    own = {plain(net) for record in records for net in record.nets}
    listed = own | {plain(net) for record in records for net in record.affected_nets}
    others = changed - own
    renamed = {net for net in others if net in before.sections
               and without_nodes(before.resolved(net)) == without_nodes(after.resolved(net))}
    unnamed = sorted(changed - listed)
    print(f"batch: {len(records)} records on {len(own)} nets, {len(changed)} changed sections, "
          f"{len(listed)} nets named")
    print(f"  changed sections of other nets: {len(others)}, {len(renamed)} of them differ only in "
          f"node numbers")
    print(f"  named nets whose section did not change: {len(listed - changed)}")
    print(f"  changed nets named by no record: {len(unnamed)}" + (f" (first {unnamed[0]})" if unnamed else ""))
    if missed or unnamed:
        print("VIA NEIGHBOURS INCOMPLETE")
        return 1
    print("VIA NEIGHBOURS COMPLETE")
    return 0


sys.exit(main())
