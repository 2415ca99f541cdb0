"""Check that the tool's extraction sees the second cuts of the via stage: every net's resistance
must fall by exactly what its swapped vias predict.

Run inside openroad -python from the project's root:
    openroad -python -no_splash -exit tools/probes/timing/via_check.py SETTINGS START.odb FINISHED.odb CHANGES.jsonl"""

import json
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

import odb  # noqa: E402

from trefoil import config, kitrules  # noqa: E402
from trefoil.extract import Extractor  # noqa: E402
from trefoil.timing.spef import plain  # noqa: E402

# a generated via divides its cut layer's resistance by its cuts; a kit via keeps its own
# RESISTANCE statement, which is that of one cut for the double-cut vias too
TOLERANCE_OHM = 0.01


def extract(extractor, path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    extractions, _ = extractor.run(database, ("blind",))
    return database, extractions["blind"]


def main():
    settings_path, start_path, finished_path, changes_path = sys.argv[1:5]
    settings = config.load(settings_path)
    rules = kitrules.load(settings.kit_rules)
    extractor = Extractor(settings, rules, Path("build/judge/via_check"))
    _, start = extract(extractor, start_path)
    finished_db, finished = extract(extractor, finished_path)
    ohms = extractor.cuts

    predicted = Counter()
    kinds = Counter()
    swapped = set()
    redrawn = set()
    steps = []
    block = finished_db.getChip().getBlock()
    for line in Path(changes_path).read_text().splitlines()[1:]:
        record = json.loads(line)
        if record["status"] != "applied":
            continue
        if record["kind"] != "via_swap":
            # a redraw moves wire as well, so its net's resistance is not predicted here
            redrawn.update(plain(net) for net in record["nets"] or [record["objects"].get("net", "")])
            continue
        # the database escapes a bracket that is part of a name, and the SPEF reads without it
        net = plain(record["expect"]["net"])
        swapped.add(net)
        params = record["after"].get("params")
        if params:
            cuts = params["rows"] * params["columns"]
            step = ohms[params["cut"]] / cuts - ohms[params["cut"]]
            predicted[net] += step
            if step:
                steps.append(abs(step))
            kinds[f"generated {params['cut']} {cuts} cuts"] += 1
        else:
            via = block.getTech().findVia(record["after"]["via"])
            kinds[f"kit {record['after']['via']}"] += 1
            if via is None:
                sys.exit(f"{record['id']}: no kit via {record['after']['via']}")

    background = [abs(finished.summary(net).resistance - start.summary(net).resistance)
                  for net in finished.sections
                  if net not in swapped | redrawn and net in start.sections]
    # a pair beside the first cut moves the via's centre, and with it the wire's junction, so the
    # wire resistance moves by a fraction of an ohm; a cut that was not halved moves it by a
    # whole cut, and half the smallest halving tells the two apart
    tolerance = min(steps) / 2 if steps else TOLERANCE_OHM
    wrong = []
    residuals = []
    for net in sorted(swapped - redrawn):
        if net not in start.sections or net not in finished.sections:
            wrong.append((net, "missing from an extraction", 0.0, 0.0))
            continue
        change = finished.summary(net).resistance - start.summary(net).resistance
        residuals.append(abs(change - predicted[net]))
        if residuals[-1] > tolerance:
            wrong.append((net, "resistance", change, predicted[net]))
    checked = len(residuals)
    exact = sum(1 for value in residuals if value <= TOLERANCE_OHM)

    for kind, count in sorted(kinds.items()):
        print(f"{kind}: {count}")
    print(f"nets with swapped vias alone: {checked}, predicted change in total "
          f"{sum(predicted[net] for net in swapped - redrawn):.1f} ohm")
    print(f"nets with a redrawn wire, not predicted: {len(redrawn)}")
    print(f"nets without any record whose resistance moved: {sum(1 for v in background if v > TOLERANCE_OHM)} "
          f"of {len(background)}, by up to {max(background, default=0.0):.4f} ohm")
    print(f"nets with swaps alone matching the prediction exactly: {exact} of {checked}; "
          f"largest residual {max(residuals, default=0.0):.4f} ohm")
    print(f"nets whose change differs from the prediction by more than {tolerance:.4f} ohm: {len(wrong)}")
    for item in wrong[:10]:
        print("  ", item)
    if not kinds or not checked or wrong or any(value > TOLERANCE_OHM for value in background):
        print("VIA RESISTANCE NOT AS PREDICTED")
        return 1
    print("VIA RESISTANCE AS PREDICTED")
    return 0


sys.exit(main())
