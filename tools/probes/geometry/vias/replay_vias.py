"""Apply a change list's via records to the start block as replay does, without the timer.

Run under openroad -python: replay_vias.py SETTINGS CHANGES OUTCOME.json [--cross-check]
[--profile STATS] [--limit N]. Compare two outcomes with plain Python:
replay_vias.py --compare FIRST.json SECOND.json
"""

import argparse
import json
import sys
import time
from pathlib import Path


def compare(first, second):
    old, new = (json.loads(Path(path).read_text()) for path in (first, second))
    problems = []
    for key in ("digest", "index", "applied", "rejected"):
        if old.get(key) in (None, "") or new.get(key) in (None, ""):
            problems.append(f"{key} missing")
        elif old[key] != new[key]:
            problems.append(f"{key}: {old[key]} against {new[key]}")
    if len(old["records"]) != len(new["records"]):
        problems.append(f"{len(old['records'])} records against {len(new['records'])}")
    for before, after in zip(old["records"], new["records"]):
        if before != after:
            problems.append(f"record {before} against {after}")
            break
    for line in problems:
        print(f"replay_vias: {line}")
    if problems:
        return 1
    print(f"replay_vias: same outcome for {len(old['records'])} records, digest {old['digest']}, "
          f"index {old['index']}, {old['seconds']} s against {new['seconds']} s")
    return 0


def cross_check(vias, tally):
    """Screen every single record both ways; the one-candidate screen may only pass
    what the array screen passes."""
    import numpy as np

    alone = vias.Screen.legal_alone

    def both(screen, one):
        answer = alone(screen, one)
        # layer codes are given out in the master table's order, as the stage gives them
        screen.kit.master_table()
        cands = vias.Candidates(
            owner=np.array([one.owner]), point=np.zeros((1, 2), np.int64),
            cut=np.array([screen.kit.code(one.cut)]), bottom=np.array([screen.kit.code(one.bottom)]),
            top=np.array([screen.kit.code(one.top)]),
            **{name: np.array([getattr(one, name)], np.int64) for name in (
                "old_bottom", "old_top", "old_cut", "new_bottom", "new_top", "cut_a", "cut_b")})
        verdicts = screen.check(cands)
        if answer and verdicts.blocked[0]:
            tally["wrong"] += 1
            print(f"replay_vias: passed alone but blocked by {verdicts.reason[0]}: {one}")
        elif answer:
            tally["alone"] += 1
        elif not verdicts.blocked[0]:
            tally["undecided"] += 1
        else:
            tally["blocked"] += 1
        return answer

    vias.Screen.legal_alone = both

    # every rewrite's ops must be what a decode of the wire gives, junction ids too
    from trefoil import shapes

    rewrite = vias.rewrite_vias

    def checked(net, swaps, ops=None, data=None):
        ops, data = rewrite(net, swaps, ops, data)
        decoded = shapes.decode_wire(net)
        if ([(shapes.op_signature(op), op.junction) for op in ops]
                != [(shapes.op_signature(op), op.junction) for op in decoded]):
            tally["wrong"] += 1
            print(f"replay_vias: ops after a rewrite of {net.getName()} differ from its decode")
        if data is not None and data != shapes.wire_data(net):
            tally["wrong"] += 1
            print(f"replay_vias: stored entries after a rewrite of {net.getName()} differ")
        tally["rewrites"] += 1
        return ops, data

    vias.rewrite_vias = checked


def replay(arguments):
    sys.path.insert(0, str(Path(__file__).resolve().parents[4]))
    from trefoil import block as blocks
    from trefoil import config, kitrules, records
    from trefoil.cli import apply_listed
    from trefoil.context import Context
    from trefoil.stages import vias

    settings = config.load(arguments.settings)
    rules = kitrules.load(settings.kit_rules)
    design, db, block = blocks.open_block(settings)
    changes = records.ChangeList(settings.name, block.getDbUnitsPerMicron(),
                                 blocks.block_digest(block))
    context = Context(settings=settings, rules=rules, design=design, db=db, block=block,
                      changes=changes, timing=None,
                      dont_touch=blocks.dont_touch_nets(block, settings.dont_touch))
    old = records.ChangeList.read(arguments.changes)
    wanted = [record for record in old.records
              if record.status == "applied" and record.kind in ("via_swap", "via_redraw")]
    if any(record.status == "applied" and record.kind not in ("via_swap", "via_redraw")
           for record in old.records):
        sys.exit("replay_vias: the change list holds records of other kinds")
    if arguments.limit:
        wanted = wanted[:arguments.limit]
    tally = {"alone": 0, "undecided": 0, "blocked": 0, "wrong": 0, "rewrites": 0}
    if arguments.cross_check:
        cross_check(vias, tally)

    profiler = None
    if arguments.profile:
        import cProfile
        profiler = cProfile.Profile()
    outcome = []
    failed = set()
    started = time.monotonic()
    processor = time.process_time()
    if profiler:
        profiler.enable()
    for record, reason in apply_listed(context, wanted, failed):
        outcome.append({"id": record.id, "status": "rejected", "reason": reason} if reason
                       else {"id": record.id, "status": "applied"})
    if profiler:
        profiler.disable()
        profiler.dump_stats(arguments.profile)
    seconds = round(time.monotonic() - started, 1)
    cpu_seconds = round(time.process_time() - processor, 1)
    rejected = sum(1 for entry in outcome if entry["status"] == "rejected")
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
    from shape_index_digest import index_digest

    result = {"changes": str(arguments.changes), "applied": len(outcome) - rejected,
              "rejected": rejected, "seconds": seconds, "cpu_seconds": cpu_seconds,
              "digest": blocks.block_digest(block),
              "index": index_digest(context.shapes) if context.shapes is not None else "",
              "records": outcome}
    if arguments.cross_check:
        result["cross_check"] = tally
        print(f"replay_vias: cross-check {tally}")
    Path(arguments.output).write_text(json.dumps(result, indent=1) + "\n")
    print(f"replay_vias: {result['applied']} applied, {rejected} rejected in {seconds} s "
          f"({cpu_seconds} s of processor time), digest {result['digest']}, index {result['index']}")
    if profiler:
        import pstats
        pstats.Stats(arguments.profile).sort_stats("cumulative").print_stats(40)
    screened = tally["alone"] + tally["undecided"] + tally["blocked"] + tally["wrong"]
    if arguments.cross_check and not (screened and tally["rewrites"]):
        print("replay_vias: the cross-check screened or rewrote nothing")
        return 1
    return 1 if tally["wrong"] else 0


def main():
    parser = argparse.ArgumentParser(prog="replay_vias")
    parser.add_argument("settings", nargs="?")
    parser.add_argument("changes", nargs="?")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--profile", default="")
    parser.add_argument("--limit", type=int, default=0)
    parser.add_argument("--cross-check", action="store_true")
    parser.add_argument("--compare", nargs=2, metavar="OUTCOME")
    arguments = parser.parse_args()
    if arguments.compare:
        return compare(*arguments.compare)
    if not (arguments.settings and arguments.changes and arguments.output):
        parser.error("settings, changes and output are needed")
    return replay(arguments)


if __name__ == "__main__":
    sys.exit(main())
