import time
from pathlib import Path

import numpy as np

from .. import routing, shapes, wires
from ..errors import CheckFailed
from .antenna import Neighbours, reroute_record
from .base import EDITORS, undo_record

STAGE = "vias"
# blocker nets per via
MOST_BLOCKERS = 2
# nets whose wire lies this close to a blocked via are taken out of the index when its pair
# is planned, which covers every placement of both families
PLAN_REACH_UM = 1.2


class Batch:
    def __init__(self, label):
        self.label = label
        self.targets = []
        self.variants = []
        self.blockers = set()
        self.blocker_of = {}
        self.result = None
        self.record = None
        self.antenna = set()
        self.outcome = "kept"


def movable_nets(context):
    """Signal nets the pass may reroute: never dont-touch nets, never clock nets, because
    a detour on a clock net moves the skew that the clock tree was built for, and never
    nets that the antenna stage rerouted or gave a diode."""
    clock = set(context.timing.clock_nets())

    # the antenna stage chose these wires, often with a layer range of their own
    repaired = set()
    for record in context.changes.applied("antenna"):
        repaired.update(record.nets)
        repaired.update(record.after.get("wires", {}))
    found = set()
    for net in context.block.getNets():
        name = net.getName()
        if (net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None
                or net.isDoNotTouch() or name in context.dont_touch or name in clock
                or name in repaired):
            continue
        found.add(name)
    return found


def hide(index, owners):
    """Take the wires and vias of owners out of the index; the caller's checkpoint
    brings them back."""
    for owner in owners:
        for layer, ids in index.net_shapes.get(owner, []):
            live = ids[index.layers[layer].alive[ids]]
            if len(live):
                index.remove(layer, live)


def nearby_nets(kit, occurrences, rows, reach, names):
    """Owners among the nets in names with a wire or via within reach of the rows' points."""
    index = kit.index
    found = set()
    point = occurrences.point[rows]
    boxes = np.concatenate([point - reach, point + reach], axis=1)
    masters = [kit.master_list[m] for m in occurrences.master[rows].tolist()]
    for layer in sorted({name for m in masters for name in (m.bottom, m.top, m.cut)}):
        query, shape = index.join(layer, boxes, 0)
        if not len(query):
            continue
        _, owners, kinds, _ = index.shapes(layer, shape)
        keep = np.isin(kinds, (shapes.WIRE, shapes.VIA))
        found.update(np.unique(owners[keep]).tolist())
    return {owner for owner in found
            if index.owners.kinds[owner] == "net" and index.owners.names[owner] in names}


def blockers_of(kit, occurrences, rows, variants, hidden):
    """For each planned pair, the hidden nets that lie within the spacing of its new metal
    or cuts. The spacing is the widest that can apply, so a net can be named that a
    narrower rule would pass."""
    from .vias import candidates

    index = kit.index
    cands = candidates(kit, occurrences, rows, variants)
    found = [set() for _ in rows]
    parts = []
    for side in ("bottom", "top"):
        codes = getattr(cands, side)
        for code in np.unique(codes).tolist():
            pick = np.nonzero(codes == code)[0]
            parts.append((kit.layer_names[code], pick, getattr(cands, f"new_{side}")[pick], None))
    for code in np.unique(cands.cut).tolist():
        pick = np.nonzero(cands.cut == code)[0]
        layer = kit.layer_names[code]
        boxes = np.concatenate([cands.cut_a[pick], cands.cut_b[pick]])
        parts.append((layer, np.concatenate([pick, pick]), boxes, kit.rules(layer).spacing))
    for layer, pick, boxes, halo in parts:
        if halo is None:
            query, shape = kit.near_shapes(layer, boxes)
        else:
            query, shape = index.join(layer, boxes, halo)
        if not len(query):
            continue
        _, owners, kinds, _ = index.shapes(layer, shape)
        keep = np.isin(kinds, (shapes.WIRE, shapes.VIA)) & np.isin(owners, list(hidden))
        for q, owner in zip(query[keep].tolist(), owners[keep].tolist()):
            if owner != cands.owner[pick[q]]:
                found[pick[q]].add(index.owners.names[owner])
    return found


def plan(kit, occurrences, rows, priority, movable):
    """Pairs for the rows as they would be with the nearby movable nets gone: (rows,
    variants, blockers), for the rows whose pair some of those nets block and nothing else."""
    from .vias import Occurrences, index_swap, search

    index = kit.index
    target_nets = {occurrences.net[row] for row in rows.tolist()}
    names = movable - target_nets
    reach = int(round(PLAN_REACH_UM * kit.dbu))
    subset = Occurrences(kit, occurrences.subset(rows))
    index.checkpoint()
    try:
        hidden = nearby_nets(kit, occurrences, rows, reach, names)
        hide(index, hidden)
        found = search(kit, subset, priority[rows],
                       lambda chosen, variants: index_swap(kit, subset, chosen, variants))
    finally:
        index.rollback()
    good = np.nonzero(found.variant >= 0)[0]
    if not len(good):
        return rows[:0], np.zeros(0, np.int64), []
    blockers = blockers_of(kit, subset, good, found.variant[good], hidden)
    keep = [local for local, nets in enumerate(blockers) if nets]
    return (rows[good[keep]], found.variant[good[keep]], [blockers[local] for local in keep])


def choose_batch(occurrences, rows, variants, blockers, priority, label, most_nets):
    """The most urgent planned pairs whose blocker nets fit one router call. A pair whose
    blockers include the net of another pair in the batch waits, because that net is held
    in place while the batch is routed."""
    batch = Batch(label)
    held = set()
    order = np.argsort(priority[rows], kind="stable")
    for local in order.tolist():
        nets = blockers[local]
        net = occurrences.net[rows[local]]
        if len(nets) > MOST_BLOCKERS or nets & held or net in batch.blockers:
            continue
        if len(batch.blockers | nets) > most_nets:
            break
        batch.targets.append(int(rows[local]))
        batch.variants.append(int(variants[local]))
        batch.blockers |= nets
        batch.blocker_of[int(rows[local])] = nets
        held.add(net)
    return batch


class NeighbourPass:
    """Second cuts that need another net's wire moved: plan each pair with the blocking
    wires gone, route the blocking nets again with the pairs drawn in, then double the
    vias of the pass's nets by the ordinary search."""

    def __init__(self, context, kit, stage):
        self.context = context
        self.kit = kit
        self.stage = stage
        self.block = context.block
        self.folder = Path(context.settings.output) / "vias" / "route"
        self.folder.mkdir(parents=True, exist_ok=True)
        self.low, self.high = routing.signal_layers(context)
        self.neighbours = Neighbours(context)
        self.baseline = None
        self.figures = {"on": True, "blocked": 0, "planned": 0, "router_calls": 0, "batches_kept": 0,
                        "targets": 0, "targets_doubled": 0, "moved_nets": 0, "new_single": 0,
                        "new_doubled": 0, "failed": [], "reroute_seconds": 0.0,
                        "router_check_seconds": 0.0, "plan_seconds": 0.0, "put_back": 0}

    def drc_baseline(self):
        if self.baseline is None:
            begun = time.monotonic()
            self.baseline = routing.check_drc(self.context, self.folder, "start_check")
            self.figures["router_check_seconds"] += time.monotonic() - begun
        return self.baseline

    def run(self, occurrences, rows):
        """rows: the vias of occurrences that another net's wire blocks."""
        from .vias import priorities

        figures = self.figures
        figures["blocked"] = len(rows)
        if not len(rows):
            return figures
        movable = movable_nets(self.context)
        priority = priorities(self.context, occurrences)
        open_rows = np.asarray(rows, np.int64)
        for call in range(self.context.settings.neighbour_calls):
            # a via on a net that an earlier call moved is gone, and the new ones were searched
            moved = {name for record in self.context.changes.applied(STAGE)
                     if record.kind == "reroute" for name in record.nets}
            open_rows = np.array([row for row in open_rows.tolist()
                                  if occurrences.net[row] not in moved], np.int64)
            begun = time.monotonic()
            planned, variants, blockers = plan(self.kit, occurrences, open_rows, priority, movable)
            figures["plan_seconds"] += time.monotonic() - begun
            if call == 0:
                figures["planned"] = len(planned)
            if not len(planned):
                break
            batch = choose_batch(occurrences, planned, variants, blockers, priority,
                                 f"vias{call + 1:02d}", self.context.settings.neighbour_nets_per_call)
            if not batch.targets:
                break
            self.route_batch(occurrences, batch)
            self.context.log.info("vias: neighbour batch %s, %d vias, %d nets: %s", batch.label,
                                  len(batch.targets), len(batch.blockers), batch.outcome)

            # a net that a reroute leaves in antenna violation stays where it is, and the
            # vias it did not block are planned again
            done = batch.targets
            if batch.record is None and batch.antenna & batch.blockers:
                done = [row for row in batch.targets if batch.blocker_of[row] & batch.antenna]
                movable -= batch.antenna
            else:
                movable -= batch.blockers | batch.antenna
            open_rows = open_rows[~np.isin(open_rows, done)]
        figures["reroute_seconds"] = round(figures["reroute_seconds"], 1)
        figures["router_check_seconds"] = round(figures["router_check_seconds"], 1)
        figures["plan_seconds"] = round(figures["plan_seconds"], 1)
        return figures

    def route_batch(self, occurrences, batch):
        from .vias import antenna_failures, resolve_via, rewrite_vias

        context, block, kit = self.context, self.block, self.kit
        figures = self.figures
        figures["router_calls"] += 1
        figures["targets"] += len(batch.targets)

        # draw the pairs into their nets, so that the router routes around them
        saved = {}
        swaps = {}
        for row, variant_number in zip(batch.targets, batch.variants):
            net, x, y, master = occurrences.items[row]
            variant = kit.variant_list[variant_number]
            after = {"via": variant.name, "cuts": 2, "params": variant.params}
            if variant.kit:
                after["shapes_of"] = variant.kit
            swaps.setdefault(net, {})[(x, y, master.name)] = resolve_via(block, after)
        for net_name, changes in swaps.items():
            net = block.findNet(net_name)
            saved[net_name] = wires.state(block, net)
            rewrite_vias(net, changes)
        jobs = [routing.RouteJob(name, self.low, self.high) for name in sorted(batch.blockers)]
        failing_before = antenna_failures(context, batch.blockers)
        try:
            result = routing.route(context, jobs, self.folder, batch.label, fixed=sorted(swaps))
        except CheckFailed as error:
            result = None
            reason = str(error)
        finally:
            for net_name, state in saved.items():
                wires.restore(block, block.findNet(net_name), state)
        if result is None:
            return self.fail(occurrences, batch, f"the router failed: {reason}")
        figures["reroute_seconds"] += result.seconds
        if context.clocks:
            context.clocks[-1].reroute_seconds += result.seconds
        batch.result = result

        # dont-touch nets, held nets, unrouted nets and new router markers undo the call
        problem = ""
        held = sorted(set(result.moved) & set(saved))
        for name in held:
            result.before[name] = saved[name]
        if result.dont_touch_moved:
            problem = f"the router moved dont-touch net {result.dont_touch_moved[0]}"
        elif held:
            problem = f"the router moved {held[0]}, whose pair it had to route around"
        elif result.unrouted:
            problem = f"the router left {result.unrouted[0]} unrouted"
        elif result.drc > 0 and result.drc > self.drc_baseline():
            problem = f"the router left {result.drc} DRC markers against {self.baseline} before"
        if not problem:
            new = self.new_antenna_failures(result, batch.blockers, failing_before)
            batch.antenna = new
            if new and not self.put_back(result, new):
                problem = f"the rerouted net {sorted(new)[0]} breaks the antenna rule"
        if problem:
            routing.undo(context, result)
            return self.fail(occurrences, batch, problem)

        # one record holds every net the call moved
        record = self.make_record(occurrences, batch, result)
        verdict = context.timing.try_changes([record])
        if len(verdict) != 1:
            raise CheckFailed("the timer did not answer exactly once for the reroute")
        record.timing = verdict[0].deltas
        if not verdict[0].ok:
            EDITORS["reroute"].undo(context, record)
            record.status = "undone"
            record.reason = f"timing: {verdict[0].reason}"
            context.timing.forget([record])
            context.timing.criticality()
            return self.fail(occurrences, batch, f"the reroute {record.id} costs timing: "
                                                  f"{verdict[0].reason}")
        figures["batches_kept"] += 1
        figures["moved_nets"] += len(result.moved)

        # the pairs and the moved nets' new single vias go through the ordinary search
        found = self.stage.double(self.pass_vias(occurrences, batch, result), record.id)
        doubled = sum(1 for key in found["targets"] if found["targets"][key])
        figures["targets_doubled"] += doubled
        batch.outcome = (f"{record.id} moved {len(result.moved)} nets, {doubled} vias doubled, "
                         f"{found['others_doubled']} of {found['others']} new vias doubled")
        figures["new_single"] += found["others"]
        figures["new_doubled"] += found["others_doubled"]
        if not doubled:
            undo_record(self.context, record)
            record.reason = "no target via was doubled after the reroute"
            context.timing.forget([record, *found["records"]])
            context.timing.criticality()
            figures["batches_kept"] -= 1
            figures["moved_nets"] -= len(result.moved)
            figures["new_doubled"] -= found["others_doubled"]
            figures["failed"].append({"batch": batch.label, "reason": record.reason})
            batch.outcome = record.reason

    def new_antenna_failures(self, result, checked, failing_before):
        """Moved nets that the antenna check flags now and did not before the call. A net the
        router moved unasked was not checked before, so the call is undone to check it."""
        from .vias import antenna_failures as check

        failing = check(self.context, set(result.moved))
        unknown = failing - set(checked)
        if unknown:
            routing.undo(self.context, result)
            earlier = check(self.context, unknown)
            routing.redo(self.context, result)
            failing_before = set(failing_before) | earlier
        return failing - set(failing_before)

    def put_back(self, result, names):
        """Give the nets in names their old wires again, together with every moved net whose
        new wire or via comes within the spacing of an old wire put back, until none does.
        Every other shape is where it was when the old wires were legal. False, with nothing
        changed, where that would put back more than half of the moved nets."""
        kit = self.kit
        order = sorted(result.shapes)
        number = {name: position for position, name in enumerate(order)}
        old, new = {}, {}
        for name in order:
            before, after = result.shapes[name]
            for target, rows in ((old, before), (new, after)):
                for layer, *box in rows:
                    boxes, owners = target.setdefault(layer, ([], []))
                    boxes.append(box)
                    owners.append(number[name])
        old = {layer: (np.array(boxes, np.int64), np.array(owners, np.int64))
               for layer, (boxes, owners) in old.items()}
        new = {layer: (np.array(boxes, np.int64), np.array(owners, np.int64))
               for layer, (boxes, owners) in new.items()}

        back = np.zeros(len(order), bool)
        back[[number[name] for name in names if name in number]] = True
        fresh = back.copy()
        while fresh.any():
            found = np.zeros(len(order), bool)
            for layer, (boxes, owners) in old.items():
                if layer not in new:
                    continue
                halo = kit.spacing[layer].narrow if layer in kit.spacing else (
                    kit.rules(layer).adjacent_within)
                mine = boxes[fresh[owners]]
                others, other_owners = new[layer]
                keep = ~back[other_owners]
                others, other_owners = others[keep], other_owners[keep]
                for first in range(0, len(mine), 256):
                    part = mine[first:first + 256, None, :]
                    near = ((others[None, :, 0] < part[:, :, 2] + halo)
                            & (part[:, :, 0] < others[None, :, 2] + halo)
                            & (others[None, :, 1] < part[:, :, 3] + halo)
                            & (part[:, :, 1] < others[None, :, 3] + halo))
                    found[other_owners[near.any(axis=0)]] = True
            fresh = found & ~back
            back |= fresh
            if 2 * back.sum() > len(order):
                return False

        block = self.block
        gone = [order[position] for position in np.nonzero(back)[0].tolist()]
        for name in gone:
            net = block.findNet(name)
            wires.restore(block, net, result.before[name])
            routing.set_guides(block, net, result.old_guides.get(name, []))
            for table in (result.moved, result.guides, result.shapes, result.before):
                table.pop(name, None)
        routing.refresh_index(self.context, gone)
        self.figures["put_back"] += len(gone)
        return True

    def pass_vias(self, occurrences, batch, result):
        """(net, x, y, master) of the batch's targets and of the single vias on the moved nets."""
        kit = self.kit
        targets = [occurrences.items[row] for row in batch.targets]
        others = []
        for name in sorted(result.moved):
            net = self.block.findNet(name)
            if net is None or name in self.context.dont_touch:
                continue
            for op in shapes.decode_wire(net):
                if op.code in ("VIA", "TECH_VIA"):
                    master = kit.master(op.args[0])
                    if master.single:
                        others.append((name, op.point[0], op.point[1], master))
        return targets, others

    def make_record(self, occurrences, batch, result):
        changes = self.context.changes
        moved = sorted(result.moved)
        around = self.neighbours.of({name: old + new for name, (old, new) in result.shapes.items()})
        targets = [[occurrences.items[row][0], occurrences.items[row][3].cut,
                    occurrences.items[row][1], occurrences.items[row][2]] for row in batch.targets]
        record = reroute_record(changes, STAGE, {"nets": sorted(batch.blockers), "vias": targets},
                                result, moved, around)
        # the reroute stands on every applied record that drew the moved nets' wires
        wanted = set(moved)
        record.depends_on = sorted(
            other.id for other in changes.records if other.status == "applied"
            and (wanted.intersection(other.nets) or wanted.intersection(other.after.get("wires", {}))))
        changes.add(record)
        batch.record = record
        return record

    def fail(self, occurrences, batch, reason):
        batch.outcome = reason
        self.figures["failed"].append({"batch": batch.label, "reason": reason})
        for row in batch.targets:
            self.stage.note(occurrences.items[row], "neighbor",
                            f"moving {', '.join(sorted(batch.blocker_of[row]))} failed: {reason}")
