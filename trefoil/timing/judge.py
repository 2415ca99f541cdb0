import atexit
import logging
import math
import re
import shutil
import tempfile
import time
from pathlib import Path

from ..errors import CheckFailed, InputError, Rejected
from ..extract import Extractor
from .interface import StageTiming, TimingJudge, Verdict
from .pool import Pool, WorkerError
from .spef import changed_nets, elmore, plain

# slacks come back rounded to 1 fs, so anything smaller is no change
EPSILON = 1e-6
# probe updates that one try_changes call may spend on isolating culprits
PROBE_BUDGET = 24
# endpoints traced for each scene and kind of violation
TRACE_LIMIT = 200
# a trial of at most this many wire records times each probe on an extraction of its own state
EXACT_LIMIT = 500
EXACT_KINDS = ("reroute", "layer_jump", "diode")

INFINITE = math.inf
log = logging.getLogger("trefoil")


def worst(a, b):
    if a is None:
        return b
    if b is None:
        return a
    return min(a, b)


def figures(table):
    result = {}
    for index, check in enumerate(("setup", "hold")):
        values = [pair[index] for pair in table.values() if pair[index] is not None]
        failing = [value for value in values if value < 0]
        result[f"{check}_wns"] = round(min(values), 6) if values else None
        result[f"{check}_tns"] = round(sum(failing, 0.0), 6)
        result[f"{check}_failing"] = len(failing)
    return result


def setup_tns(table):
    return sum((pair[0] for pair in table.values() if pair[0] is not None and pair[0] < 0), 0.0)


def as_table(answer):
    return {pin: (pair[0], pair[1]) for pin, pair in answer.items()}


class Violation:
    def __init__(self, scene, variant, endpoint, check, start, now, limit, kind):
        self.scene = scene
        self.variant = variant
        self.endpoint = endpoint
        self.check = check
        self.start = start
        self.now = now
        self.limit = limit
        self.kind = kind
        self.nets = []

    def as_dict(self):
        return {"scene": self.scene, "parasitics": self.variant, "endpoint": self.endpoint,
                "check": self.check, "start": None if self.start == INFINITE else self.start,
                "now": self.now, "limit": self.limit, "kind": self.kind, "nets": self.nets}

    def sentence(self):
        return (f"{self.scene} {self.check} at {self.endpoint} is {self.now:.4f} ns "
                f"against {self.limit:.4f} ns")


class Judge(TimingJudge):
    def __init__(self, context):
        self.context = context
        self.settings = context.settings
        self.scenes = [scene.name for scene in self.settings.scenes]
        self.scene_of = {scene.name: scene for scene in self.settings.scenes}
        self.folder = None
        self.extractor = None
        self.pool = None
        self.variant = "blind"
        self.held = {}
        self.in_workers = set()
        self.live_edits = {}
        self.stale = False
        self.spliced = False
        self.start_tables = {}
        self.tables = {}
        self.net_slacks = {}
        self.ledger = {}
        self.lowered = None
        self.stage_now = ""
        self.points = {scene: {} for scene in self.scenes}
        self.last_failures = []
        self.last_outside = []
        self.parasitics = {"stage_ends": []}
        self.stats = {"calls": 0, "records": 0, "rejected": 0, "probes": 0, "extractions": 0,
                      "unexplained_nets": 0, "untraced_failures": 0, "seconds": 0.0,
                      "probe_budget_spent": 0, "exact_probes": 0, "measured": 0, "measure_probes": 0,
                      "resyncs_without_batch": 0}
        self.loads = {}
        self.liberty = {}

    # start

    def start(self):
        settings = self.settings
        self.folder = Path(tempfile.mkdtemp(prefix="trefoil-timing-"))
        # a run that stops on an error must not leave workers or scratch files behind
        atexit.register(self.close, False)
        (self.folder / "workers").mkdir()
        self.extractor = Extractor(settings, self.context.rules, self.folder / "extraction")
        self.pool = Pool(self.scenes, self.folder / "workers", settings.workers)
        for corner in settings.corners:
            self.liberty[corner.name] = [self.timer_view(path) for path in corner.liberty]
        self.names = self.worker_names()

        extractions = self.extract_all()
        try:
            self.reload(extractions, check_input=True)
        except WorkerError as error:
            message = str(error)
            if "load:" in message:
                raise InputError(f"timing: {message.splitlines()[0]}") from None
            raise
        self.start_extraction = extractions["blind"]
        self.ground(extractions)
        self.record_point("start")
        for variant in self.tables_by_variant:
            self.start_tables[variant] = self.tables_by_variant[variant]
        if "grounded" not in self.start_tables:
            self.start_tables["grounded"] = self.start_tables["blind"]
        for scene in self.scenes:
            self.ledger[scene] = {
                "start_tns": {variant: round(setup_tns(tables[scene]), 6)
                              for variant, tables in self.start_tables.items()},
                "budget": float(settings.tns_budget_ns.get(scene, 0.0)),
            }
        self.refresh_net_slacks()

    def timer_view(self, path):
        """The Liberty file, or a copy in which the SRAM views' read-data limit is given in pF,
        as sign-off mends it."""
        path = Path(path)
        if not (path.suffix == ".lib" and path.name.startswith("RM_IHPSG13_")):
            return path
        text = path.read_text(errors="replace")
        mended, count = re.subn(r'(\bmax_capacitance\s*:\s*)"6\.4e-14"', r"\g<1>0.064", text)
        if not count:
            return path
        folder = self.folder / "liberty"
        folder.mkdir(exist_ok=True)
        copy = folder / path.name
        copy.write_text(mended)
        return copy

    def worker_names(self):
        """Database names whose form differs in the timer and in the SPEF, which drop the escapes
        (a bus bit that is part of a name, an escaped slash)."""
        renamed = {}
        for net in self.context.block.getNets():
            name = net.getName()
            if "\\" in name:
                renamed[plain(name)] = name
        return renamed

    def to_worker(self, name):
        return plain(name)

    def to_block(self, name):
        return self.names.get(name, name)

    def has_fill(self):
        return len(self.context.block.getFills()) > 0

    def extract_all(self):
        variants = ("blind", "grounded") if self.has_fill() else ("blind",)
        extractions, flat = self.extractor.run(self.context.db, variants, flat=True)
        self.stats["extractions"] += 1
        extractions["flat"] = flat
        return extractions

    def reload(self, extractions, check_input=False):
        """Fresh workers on the flat copy with the blind parasitics, as sign-off loads them."""
        spefs = self.corner_files(extractions["blind"], "blind")
        loads = {}
        for scene_name in self.scenes:
            scene = self.scene_of[scene_name]
            loads[scene_name] = {
                "odb": str(extractions["flat"]),
                "liberty": [str(path) for path in self.liberty[scene.corner.name]],
                "sdc": [str(path) for path in scene.mode.sdc],
                "spef": str(spefs[scene.corner.name]),
                "vars": {"SIGNOFF_CORNER": scene.corner.name, "SIGNOFF_ROLE": scene.corner.role,
                         "SIGNOFF_MODE": scene.mode.name},
                "root": str(Path(self.settings.path).resolve().parent),
                "derate_pct": self.settings.derate_pct,
            }
        started = time.monotonic()
        answers = self.pool.start(loads)
        self.loads[f"load {len(self.loads) + 1}"] = {
            scene: {key: answers[scene][key] for key in ("load_ms", "update_ms", "derate")}
            for scene in self.scenes}
        log.info("timing workers loaded in %.1f s", time.monotonic() - started)
        problems = []
        for scene, answer in answers.items():
            for what, items in (("unmatched SDC object", answer["unmatched"]),
                                ("net without parasitics", answer["unannotated"]),
                                ("master without a Liberty cell", answer["no_view"])):
                if items:
                    problems.append(f"{scene}: {len(items)} {what}(s), first {items[0]}")
        if problems:
            if check_input:
                raise InputError("timing: " + "; ".join(problems))
            raise CheckFailed("timing after a full extraction: " + "; ".join(problems))
        self.held = {net: extractions["blind"] for net in extractions["blind"].sections}
        self.variant = "blind"
        self.tables = self.fetch_tables()
        self.tables_by_variant = {"blind": self.tables}
        self.live_edits = {}
        self.in_workers = set()
        for record in self.context.changes.applied():
            self.in_workers.add(record.id)
            edits, inverse = self.record_edits(record)
            if edits:
                self.live_edits[record.id] = inverse
        self.stale = False
        self.spliced = False

    def ground(self, extractions):
        """Move the workers to the parasitics with fill drawn as grounded metal, where there is fill."""
        if "grounded" not in extractions:
            return
        self.read_changes(extractions["grounded"], "grounded")
        self.tables = self.fetch_tables()
        self.tables_by_variant["grounded"] = self.tables

    def record_point(self, point):
        for scene in self.scenes:
            for variant, tables in self.tables_by_variant.items():
                key = point if variant == "blind" else f"{point}, fill grounded"
                self.points[scene][key] = figures(tables[scene])

    def corner_files(self, extraction, variant, nets=None, tag="full"):
        folder = self.folder / "spef"
        folder.mkdir(exist_ok=True)
        files = {}
        for corner in self.settings.corners:
            path = folder / f"{variant}_{tag}_{corner.name}.spef"
            extraction.write(path, self.extractor.scale(corner.rc), nets)
            files[corner.name] = path
        return files

    def read_changes(self, extraction, variant):
        """Bring the workers to a new extraction by reading the nets that differ from what they hold."""
        nets = changed_nets(self.held, extraction)
        self.show({net: extraction for net in nets})
        self.rebase(extraction, nets)
        self.variant = variant
        return nets

    def rebase(self, extraction, changed):
        """Sections equal to the new extraction's are taken from it, so old extractions are freed."""
        for net in set(extraction.sections) - set(changed):
            self.held[net] = extraction

    def show(self, sources):
        """Read the given sections into every worker: {net: Extraction}."""
        if not sources:
            return
        groups = {}
        for net, extraction in sources.items():
            groups.setdefault(id(extraction), (extraction, []))[1].append(net)
        for number, (extraction, nets) in enumerate(groups.values()):
            files = self.corner_files(extraction, "part", nets, tag=f"{number}")
            self.pool.each("read_spef", {scene: {"spef": str(files[self.scene_of[scene].corner.name])}
                                         for scene in self.scenes})
            for net in nets:
                self.held[net] = extraction

    def fetch_tables(self):
        return {scene: as_table(answer) for scene, answer in self.pool.each("endpoints").items()}

    def refresh_net_slacks(self):
        self.net_slacks = {scene: {net: (pair[0], pair[1]) for net, pair in answer.items()}
                           for scene, answer in self.pool.each("net_slack").items()}

    # what the stages ask

    def criticality(self):
        if self.out_of_step():
            self.resync()
        merged = {}
        for table in self.net_slacks.values():
            for net, (setup, hold) in table.items():
                old = merged.get(net, (None, None))
                merged[net] = (worst(old[0], setup), worst(old[1], hold))
        return {self.to_block(net): (INFINITE if setup is None else setup, INFINITE if hold is None else hold)
                for net, (setup, hold) in merged.items()}

    def clock_nets(self):
        """Nets on a launch or capture clock path, or a generated clock's source path, in
        any scene."""
        found = set()
        for answer in self.pool.each("clock_nets").values():
            found.update(self.to_block(net) for net in answer)
        return found

    def holds_undone(self):
        """Whether the workers hold a record that is no longer applied in the database."""
        records = self.context.changes.by_id
        return any(number in records and records[number].status != "applied"
                   for number in self.in_workers)

    def out_of_step(self):
        return self.stale or self.spliced or self.holds_undone()

    def resync(self, without=()):
        """After records were undone, bring the workers to the database as it now stands,
        or as it stood before the records in without."""
        from ..stages.base import EDITORS

        reason = "records undone" if self.stale or self.holds_undone() else "a batch with rejections"
        variant = "grounded" if self.has_fill() else "blind"
        undone = []
        try:
            try:
                for record in reversed(without):
                    EDITORS[record.kind].undo(self.context, record)
                    undone.append(record)
                extractions, _ = self.extractor.run(self.context.db, (variant,))
            finally:
                for record in reversed(undone):
                    EDITORS[record.kind].apply(self.context, record)
        except Rejected as error:
            raise CheckFailed(f"timing: bringing the workers in step without a batch of "
                              f"{len(without)} records could not apply them again: "
                              f"{error.reason}") from None
        if without:
            self.stats["resyncs_without_batch"] += 1
        self.stats["extractions"] += 1
        nets = self.read_changes(extractions[variant], variant)
        self.tables = self.fetch_tables()
        self.refresh_net_slacks()
        # the extraction holds every record applied now, the rejected ones of a trial that
        # the caller has yet to undo included, so undoing any of them later puts the workers
        # out of step again
        kept_out = {record.id for record in without}
        self.in_workers = {record.id for record in self.context.changes.applied()} - kept_out
        self.stale = False
        self.spliced = False
        log.info("timing: workers brought to the database after %s, %d nets read%s", reason,
                 len(nets), f", {len(kept_out)} records of the next batch kept out" if kept_out else "")

    def forget(self, records):
        for record in records:
            inverse = self.live_edits.pop(record.id, None)
            if inverse:
                self.send_edits(inverse)
            if record.id in self.in_workers:
                self.in_workers.discard(record.id)
                self.stale = True

    def send_edits(self, edits):
        for edit in edits:
            arguments = {key: (self.to_worker(value) if key in ("net", "instance") else value)
                         for key, value in edit.items() if key != "op"}
            self.pool.each(edit["op"], **arguments)

    def record_edits(self, record):
        from ..stages.base import EDITORS
        editor = EDITORS.get(record.kind)
        edits = editor.timing_edits(self.context, record) if editor is not None else []
        inverse = []
        for edit in reversed(edits):
            if edit["op"] == "make_instance":
                inverse.append({"op": "delete_instance", "instance": edit["instance"]})
            elif edit["op"] == "connect":
                inverse.append({"op": "disconnect", "instance": edit["instance"], "pin": edit["pin"]})
            else:
                raise CheckFailed(f"timing: no inverse for the netlist edit {edit['op']} of {record.id}")
        return edits, inverse

    # try_changes

    def try_changes(self, records, mode="verdict"):
        """mode: "verdict" judges the batch by the limits and the ledger; "measure" times the
        reference and each member alone (a ranked net's trial); "choice" times the joint state
        first and then measures as "measure" does (a batch of chosen members)."""
        records = list(records)
        if not records:
            return []
        if mode not in ("verdict", "measure", "choice"):
            raise ValueError(f"try_changes: unknown mode {mode}")
        started = time.monotonic()
        if self.out_of_step():
            # the batch is in the database already, so it is taken out while the workers
            # are brought in step, or it would become its own baseline and cost nothing
            self.resync(without=records)
        self.stage_now = records[0].stage
        self.stats["calls"] += 1
        self.stats["records"] += len(records)
        before = self.net_slacks

        edits = {}
        for record in records:
            forward, inverse = self.record_edits(record)
            if forward:
                self.send_edits(forward)
                self.live_edits[record.id] = inverse
                edits[record.id] = (forward, inverse)

        variant = "grounded" if self.has_fill() else "blind"
        extractions, _ = self.extractor.run(self.context.db, (variant,))
        self.stats["extractions"] += 1
        new = extractions[variant]
        baseline = dict(self.held)
        changed = changed_nets(self.held, new)
        self.show({net: new for net in changed})
        self.variant = variant

        owners = {}
        movers = {}
        nets_of = {}
        for index, record in enumerate(records):
            nets = {self.to_worker(net) for net in list(record.nets) + list(record.affected_nets)}
            nets_of[index] = nets
            for net in nets:
                owners.setdefault(net, []).append(index)
            for net in record.nets:
                movers.setdefault(self.to_worker(net), []).append(index)
        unexplained = [net for net in changed if net not in owners]
        self.stats["unexplained_nets"] += len(unexplained)
        if unexplained:
            # a net that no record names belongs to the records whose nets it couples to; one that
            # couples to none is shown only while the whole batch is, and the workers are brought
            # in line with the database before the next decision
            log.warning("timing: %d changed nets are named by no record (first %s)", len(unexplained),
                        unexplained[0])
            claimed = {}
            for net in unexplained:
                neighbours = new.coupled(net)
                if net in baseline:
                    neighbours |= baseline[net].coupled(net)
                claimed[net] = sorted({index for other in neighbours for index in owners.get(other, ())})
            for net, indices in claimed.items():
                owners[net] = indices or None
            log.info("timing: %d of them couple to a record's net", sum(1 for v in claimed.values() if v))

        if mode != "verdict":
            return self.measured(records, nets_of, owners, changed, baseline, new, edits, before,
                                 mode, started)

        trial = Trial(self, records, nets_of, owners, changed, baseline, new, edits, movers)
        trial.run()
        trial.materialize()

        self.rebase(new, set(changed) | trial.extra)

        self.refresh_net_slacks()
        self.tables = self.fetch_tables()
        verdicts = []
        for index, record in enumerate(records):
            rejected = index in trial.rejected
            after = trial.first_slacks if rejected else self.net_slacks
            deltas = self.deltas(nets_of[index], before, after)
            verdict = Verdict(record=record, ok=not rejected,
                              reason=trial.reasons.get(index, ""), deltas=deltas)
            verdict.nets = sorted(self.to_block(net) for net in trial.blamed.get(index, ()))
            verdicts.append(verdict)
            if rejected:
                self.live_edits.pop(record.id, None)
            else:
                self.in_workers.add(record.id)
        self.stats["rejected"] += len(trial.rejected)
        # the workers hold the accepted records over sections that can still carry a rejected
        # neighbour's coupling, so the next decision starts from a fresh extraction
        self.spliced = bool(trial.rejected)
        self.stats["seconds"] += time.monotonic() - started
        log.info("timing: %d records, %d rejected, %d probes, %.1f s", len(records),
                 len(trial.rejected), trial.probes, time.monotonic() - started)
        return verdicts

    def measured(self, records, nets_of, owners, changed, baseline, new, edits, before, mode,
                 started):
        measurement = Measurement(self, records, nets_of, owners, changed, baseline, new, edits)
        measurement.run(joint=(mode == "choice"))
        self.rebase(new, changed)
        self.refresh_net_slacks()
        self.tables = self.fetch_tables()
        verdicts = []
        for index, record in enumerate(records):
            figures_of = measurement.results.get(index)
            if figures_of is None:
                ok = not measurement.reference_breaks
                reason = measurement.reference_reason
            else:
                ok = not figures_of["breaks"]
                reason = figures_of["reason"]
            verdict = Verdict(record=record, ok=ok, reason=reason,
                              deltas=self.deltas(nets_of[index], before, self.net_slacks))
            verdict.nets = []
            verdict.measure = figures_of
            verdicts.append(verdict)
            self.in_workers.add(record.id)
        self.last_measurement = measurement.summary()
        broken = {}
        for item in measurement.results.values():
            for found in item["breaks"][:1]:
                key = f"{found.scene} {found.check} at {found.endpoint}"
                broken[key] = broken.get(key, 0) + 1
        for key, count in sorted(broken.items(), key=lambda pair: -pair[1])[:5]:
            log.info("timing: %d members break %s", count, key)
        for item in measurement.reference_breaks[:3]:
            log.info("timing: the reference breaks %s", item.sentence())
        self.stats["measured"] += len(measurement.results)
        self.stats["measure_probes"] += measurement.probes
        self.stats["seconds"] += time.monotonic() - started
        log.info("timing: %d records measured, %d break an endpoint, %d probes, %.1f s",
                 len(records), sum(1 for item in measurement.results.values() if item["breaks"]),
                 measurement.probes, time.monotonic() - started)
        return verdicts

    def spent(self):
        """Each scene's setup TNS at the start less its setup TNS in the workers now."""
        if self.out_of_step():
            self.resync()
        return {scene: self.ledger[scene]["start_tns"][self.variant] - setup_tns(self.tables[scene])
                for scene in self.scenes}

    def deltas(self, nets, before, after):
        result = {}
        for scene in self.scenes:
            was, now = before.get(scene, {}), (after or {}).get(scene, {})
            change = {}
            for index, check in enumerate(("setup", "hold")):
                old = [was[net][index] for net in nets if net in was and was[net][index] is not None]
                new = [now[net][index] for net in nets if net in now and now[net][index] is not None]
                if old and new:
                    change[check] = round(min(new) - min(old), 6)
            if change:
                result[scene] = change
        return result

    # violations against the start

    def violations(self, tables, variant, baseline=None, stage=None, breaks_only=False):
        """Endpoints below their protected limit and scenes outside their ledger. With a baseline
        (the tables before a batch), what was already broken there counts only where it got worse.
        After the antenna stage the limits are those it left. With breaks_only, only protected
        endpoints below 0 count, as at the antenna stage's end."""
        found = []
        outside = []
        margins = (self.settings.setup_margin_ns, self.settings.hold_margin_ns)
        start_tables = self.start_tables[variant]
        stage = self.stage_now if stage is None else stage
        lowered = self.lowered.get(variant) if self.lowered and stage != "antenna" else None
        for scene in self.scenes:
            start = start_tables[scene]
            before_batch = baseline[scene] if baseline else {}
            left = lowered[scene] if lowered else {}
            worsened = []
            for pin, pair in tables[scene].items():
                before = start.get(pin, (None, None))
                earlier = before_batch.get(pin, (None, None))
                ended = left.get(pin, (None, None))
                for index, check in enumerate(("setup", "hold")):
                    now = pair[index]
                    if now is None:
                        continue
                    was = INFINITE if before[index] is None else before[index]
                    if breaks_only:
                        limit = 0.0 if was >= 0 else -INFINITE
                    else:
                        limit = self.limit_of(was, ended[index], margins[index])
                    if now >= limit - EPSILON:
                        continue
                    if earlier[index] is not None and earlier[index] < limit - EPSILON and now >= earlier[index] - EPSILON:
                        continue
                    if was >= 0:
                        found.append(Violation(scene, variant, pin, check, was, now, limit, "protected"))
                    elif check == "hold":
                        found.append(Violation(scene, variant, pin, check, was, now, limit, "failing hold"))
                    else:
                        worsened.append(Violation(scene, variant, pin, check, was, now, limit, "ledger"))
            ledger = self.ledger[scene]
            cost = ledger["start_tns"][variant] - setup_tns(tables[scene])
            if baseline:
                cost_before = ledger["start_tns"][variant] - setup_tns(baseline[scene])
                if cost_before > ledger["budget"] + EPSILON and cost <= cost_before + EPSILON:
                    cost = 0.0
            if cost > ledger["budget"] + EPSILON:
                worsened.sort(key=lambda item: item.now - item.start)
                outside.append({"scene": scene, "parasitics": variant,
                                "start_tns": ledger["start_tns"][variant],
                                "now_tns": round(setup_tns(tables[scene]), 6), "cost": round(cost, 6),
                                "budget": ledger["budget"],
                                "endpoints": [] if breaks_only else worsened})
        return found, outside

    @staticmethod
    def limit_of(start, ended, margin):
        """The slack an endpoint must keep: its protection limit, lowered to what the antenna
        stage left where that is at or above 0, or for an endpoint that fails at the start, its
        slack at the start or where the antenna stage left it."""
        if start >= 0:
            limit = min(margin, start)
            if ended is not None and ended >= 0:
                limit = min(limit, ended)
            return limit
        return start if ended is None else ended

    def protected_limit(self, variant, scene, pin, index):
        start = self.start_tables[variant][scene].get(pin, (None, None))[index]
        if start is None or start < 0:
            return None
        margin = (self.settings.setup_margin_ns, self.settings.hold_margin_ns)[index]
        return min(margin, start)

    def trace(self, violations):
        """Fill in the nets on the worst path of each violating endpoint."""
        by_scene = {}
        for item in violations:
            by_scene.setdefault(item.scene, []).append(item)
        requests = {}
        for scene, items in by_scene.items():
            items.sort(key=lambda item: item.now - item.limit)
            requests[scene] = {"endpoints": [[item.endpoint, item.check] for item in items[:TRACE_LIMIT]]}
        if not requests:
            return set()
        answers = self.pool.each("paths", requests, scenes=list(requests))
        nets = set()
        for scene, items in by_scene.items():
            found = {(entry["endpoint"], entry["check"]): entry for entry in answers[scene]}
            for item in items[:TRACE_LIMIT]:
                entry = found.get((item.endpoint, item.check))
                if entry is None:
                    raise CheckFailed(f"timing worker {scene} did not trace {item.endpoint} ({item.check})")
                item.nets = entry.get("nets", [])
                nets.update(item.nets)
        return nets

    # stage end

    def stage_end(self, stage):
        started = time.monotonic()
        extractions = self.extract_all()
        error = self.update_error(stage, extractions)
        self.reload(extractions)
        self.stage_now = stage
        antenna = stage == "antenna"
        failures, outside = self.violations(self.tables, "blind", stage=stage, breaks_only=antenna)
        traced = self.trace(failures + [item for entry in outside for item in entry["endpoints"]])
        if "grounded" in extractions:
            self.ground(extractions)
            more, beyond = self.violations(self.tables, "grounded", stage=stage, breaks_only=antenna)
            traced |= self.trace(more + [item for entry in beyond for item in entry["endpoints"]])
            failures += more
            outside += beyond
        self.record_point(stage)
        suspects = self.blame(traced, extractions["blind"], stage)
        if antenna:
            self.lower_limits()
        for item in failures[:10]:
            log.info("timing: %s (%s, start %s)", item.sentence(), item.kind,
                     "none" if item.start == INFINITE else f"{item.start:.4f} ns")
        self.refresh_net_slacks()
        self.last_failures = [item.as_dict() for item in failures]
        for item in self.last_failures:
            item["nets"] = [self.to_block(net) for net in item["nets"]]
        self.last_outside = [{key: value for key, value in entry.items() if key != "endpoints"}
                             | {"endpoints": [item.endpoint for item in entry["endpoints"][:TRACE_LIMIT]]}
                             for entry in outside]
        self.parasitics["stage_ends"].append(error)
        self.context.figures["parasitics"] = self.parasitics_figures()
        log.info("timing at the end of %s: %d endpoints below their limit, %d scenes outside "
                 "the ledger, %d suspects, %.1f s", stage, len(failures), len(outside), len(suspects),
                 time.monotonic() - started)
        scenes = {scene: {point: values for point, values in self.points[scene].items()
                          if point == stage or point.startswith(f"{stage},")} for scene in self.scenes}
        return StageTiming(scenes=scenes, new_failures=self.last_failures,
                           outside_ledger=self.last_outside, suspects=suspects)

    def lower_limits(self):
        """The antenna stage's last stage end sets the limits of the later stages, in both
        variants; without fill the grounded variant takes the blind slacks."""
        blind = self.tables_by_variant["blind"]
        grounded = self.tables_by_variant.get("grounded", blind)
        self.lowered = {"blind": {scene: dict(table) for scene, table in blind.items()},
                        "grounded": {scene: dict(table) for scene, table in grounded.items()}}

    def limits_lowered(self):
        """Protected (endpoint, check) pairs of each scene whose limit the antenna stage lowered,
        in the blind variant."""
        counts = {scene: 0 for scene in self.scenes}
        if not self.lowered:
            return counts
        margins = (self.settings.setup_margin_ns, self.settings.hold_margin_ns)
        for scene in self.scenes:
            start = self.start_tables["blind"][scene]
            for pin, pair in self.lowered["blind"][scene].items():
                for index in (0, 1):
                    was = start.get(pin, (None, None))[index]
                    if was is None or was < 0 or pair[index] is None:
                        continue
                    if self.limit_of(was, pair[index], margins[index]) < min(margins[index], was) - EPSILON:
                        counts[scene] += 1
        return counts

    def blame(self, traced, extraction, stage=None):
        """Applied records of the stage that ends (in closing, of the via and fill stages) that
        own a traced net, or own a net coupled to a traced net whose parasitics moved since the
        start and that no record owns."""
        owners = {}
        applied = self.context.changes.applied()
        if stage == "closing":
            applied = [record for record in applied if record.stage != "antenna"]
        elif stage is not None:
            applied = [record for record in applied if record.stage == stage]
        for record in applied:
            for net in list(record.nets) + list(record.affected_nets):
                owners.setdefault(self.to_worker(net), []).append(record)
        start = self.start_extraction
        found = {}
        for net in traced:
            if net in owners:
                for record in owners[net]:
                    found[record.id] = record
                continue
            if net not in extraction.sections or net not in start.sections:
                continue
            if start.same_names(extraction):
                moved = start.sections[net] != extraction.sections[net]
            else:
                moved = start.resolved(net) != extraction.resolved(net)
            if not moved:
                continue
            for other in extraction.coupled(net) | start.coupled(net):
                for record in owners.get(other, ()):
                    found[record.id] = record
        return [record for record in applied if record.id in found]

    def update_error(self, stage, extractions):
        """How far the per-net updates the workers hold lie from a full extraction of the same block."""
        entry = {"stage": stage}
        if self.stale or self.holds_undone():
            entry["skipped"] = "records were undone since the last update, so the workers hold them still"
            return entry
        variant = "grounded" if "grounded" in extractions else "blind"
        if variant != self.variant:
            entry["skipped"] = "the workers hold the other parasitics variant"
            return entry
        full = extractions[variant]
        nets = changed_nets(self.held, full)
        entry["nets_apart"] = len(nets)
        largest_c = largest_r = 0.0
        for net in nets:
            if net in self.held:
                was, now = self.held[net].summary(net), full.summary(net)
                largest_c = max(largest_c, abs(was.total - now.total))
                largest_r = max(largest_r, abs(was.resistance - now.resistance))
        largest_elmore = 0.0
        for net in nets:
            if net in self.held:
                was, now = elmore(self.held[net].sections[net]), elmore(full.sections[net])
                for pin in set(was) & set(now):
                    largest_elmore = max(largest_elmore, abs(was[pin] - now[pin]))
        entry["largest_capacitance_pf"] = round(largest_c, 9)
        entry["largest_resistance_ohm"] = round(largest_r, 4)
        entry["largest_elmore_ps"] = round(largest_elmore, 4)
        if nets:
            held_tables = self.fetch_tables()
            self.show({net: full for net in nets})
            full_tables = self.fetch_tables()
            entry["largest_slack_ns"] = {}
            for scene in self.scenes:
                apart = 0.0
                for pin, pair in full_tables[scene].items():
                    other = held_tables[scene].get(pin, (None, None))
                    for a, b in zip(pair, other):
                        if a is not None and b is not None:
                            apart = max(apart, abs(a - b))
                entry["largest_slack_ns"][scene] = round(apart, 6)
        else:
            entry["largest_slack_ns"] = {scene: 0.0 for scene in self.scenes}
        return entry

    def parasitics_figures(self):
        times = self.extractor.seconds if self.extractor else []
        return {
            "method": "full OpenRCX extraction for every timed batch, read into the workers as a "
                      "partial SPEF of the nets that changed",
            "stage_ends": self.parasitics["stage_ends"],
            "extractions": len(times),
            "extraction_seconds": round(sum(times), 1),
            "changed_nets_without_record": self.stats["unexplained_nets"],
        }

    # report

    def ledger_figures(self):
        """Each scene's ledger from the stage ends' full timing: the spend of every stage,
        the cost and whether it is within the budget, in both variants where there is fill."""
        ledger = {}
        for scene, entry in self.ledger.items():
            points = self.points[scene]
            stages = [point for point in points if point != "start" and "," not in point]
            ledger[scene] = self.ledger_chain(entry, "blind", points, stages, "")
            if self.has_fill():
                ledger[scene]["grounded"] = self.ledger_chain(entry, "grounded", points, stages,
                                                              ", fill grounded")
        return ledger

    @staticmethod
    def ledger_chain(entry, variant, points, stages, suffix):
        start = entry["start_tns"][variant]
        earlier, spent = start, {}
        for stage in stages:
            tns = points.get(stage + suffix, points[stage])["setup_tns"]
            spent[stage] = round(earlier - tns, 6)
            earlier = tns
        cost = round(start - earlier, 6)
        return {"start_tns": round(start, 6), "now_tns": round(earlier, 6), "budget": entry["budget"],
                "spent": spent, "cost": cost, "within": cost <= entry["budget"] + EPSILON}

    def summary(self):
        ledger = self.ledger_figures()
        return {
            "scenes": self.points,
            "new_failures": self.last_failures,
            "outside_ledger": self.last_outside,
            "ledger": ledger,
            "margins": {"setup_ns": self.settings.setup_margin_ns, "hold_ns": self.settings.hold_margin_ns},
            "workers": self.loads,
            "judge": {key: (round(value, 1) if isinstance(value, float) else value)
                      for key, value in self.stats.items()},
        }

    def close(self, keep_logs=True):
        if self.pool is not None:
            self.pool.close()
            self.pool = None
        output = Path(self.settings.output)
        if keep_logs and self.folder is not None and output.is_dir():
            keep = output / "timing"
            keep.mkdir(exist_ok=True)
            for path in (self.folder / "workers").glob("*.log"):
                shutil.copy(path, keep / path.name)
        if self.folder is not None:
            shutil.rmtree(self.folder, ignore_errors=True)
            self.folder = None


def exact_possible(records):
    """Whether hiding records can be done in the database itself: few wire records, each on
    nets of its own, so that undoing some and applying them again leaves the others alone."""
    if len(records) > EXACT_LIMIT:
        return False
    seen = set()
    for record in records:
        if record.kind not in EXACT_KINDS:
            return False
        nets = set(record.after.get("wires", {}))
        if "net" in record.objects:
            nets.add(record.objects["net"])
        if nets & seen:
            return False
        seen |= nets
    return True


class Trial:
    """One try_changes call: the joint state is timed, failures are traced to records, and the
    records on failing paths are isolated by probes that show or hide their nets."""

    def __init__(self, judge, records, nets_of, owners, changed, baseline, new, edits, movers=None):
        self.judge = judge
        self.records = records
        self.nets_of = nets_of
        self.owners = owners
        self.changed = set(changed)
        self.baseline = baseline
        self.new = new
        self.edits = edits
        self.rejected = set()
        self.hidden = set()
        self.reasons = {}
        self.blamed = {}
        self.probes = 0
        self.seen = ""
        self.movers = movers or {}
        self.unread = False
        self.extra = set()
        self.extractions = {}
        self.exact = exact_possible(records)
        self.first_slacks = None
        self.before = judge.tables
        settings = judge.settings
        criticality = judge.net_slacks
        self.near = set()
        for index, nets in nets_of.items():
            for net in nets:
                values = [table[net] for table in criticality.values() if net in table]
                if any(value is not None and value < settings.screen_margin_ns
                       for pair in values for value in pair):
                    self.near.add(index)
                    break

    def run(self):
        judge = self.judge
        tables = judge.fetch_tables()
        failures, outside = judge.violations(tables, judge.variant, self.before)
        if not failures and not outside:
            return
        judge.refresh_net_slacks()
        self.first_slacks = judge.net_slacks
        while failures or outside:
            listed = failures + [item for entry in outside for item in entry["endpoints"]]
            traced = judge.trace(listed)
            pending = [index for index in range(len(self.records)) if index not in self.rejected]
            culprits = [index for index in pending if self.nets_of[index] & traced]
            cause = listed[0].sentence() if listed else f"{outside[0]['scene']} left its TNS ledger"
            if culprits:
                self.isolate(culprits, traced, listed, cause)
            else:
                self.set_hidden(set(pending) | self.rejected)
                if not self.passes():
                    self.set_hidden(set(self.rejected))
                    judge.stats["untraced_failures"] += 1
                    log.info("timing: a failure remains with every record of the batch hidden: %s", cause)
                    return
                self.set_hidden(set(self.rejected))
                self.isolate(pending, traced, listed, cause)
            self.materialize()
            failures, outside = judge.violations(judge.fetch_tables(), judge.variant, self.before)
            if self.passes_after_reject(failures, outside):
                return

    def passes_after_reject(self, failures, outside):
        if not failures and not outside:
            return True
        if len(self.rejected) == len(self.records):
            self.judge.stats["untraced_failures"] += 1
            return True
        return False

    def isolate(self, candidates, traced, listed, cause):
        """Hide the candidates, then show them again group by group; a group that brings a
        failure back is split, and a single record that does is rejected. Near-margin records
        are shown one at a time."""
        judge = self.judge
        self.set_hidden(self.hidden | set(candidates))
        if not self.passes():
            # the failure has other causes as well, so every record on the path goes
            for index in candidates:
                self.reject(index, traced, cause)
            return
        near = [index for index in candidates if index in self.near]
        clear = [index for index in candidates if index not in self.near]
        queue = [[index] for index in near] + ([clear] if clear else [])
        while queue:
            group = queue.pop(0)
            if self.probes >= PROBE_BUDGET:
                judge.stats["probe_budget_spent"] += 1
                for index in group:
                    self.reject(index, traced, f"{cause} (on the traced path, and the probe budget "
                                               f"of {PROBE_BUDGET} updates was spent)")
                continue
            self.set_hidden(self.hidden - set(group))
            if self.passes():
                continue
            if len(group) == 1:
                self.reject(group[0], traced, self.seen or cause)
                continue
            self.set_hidden(self.hidden | set(group))
            half = len(group) // 2
            queue[:0] = [group[:half], group[half:]]
        self.set_hidden((self.hidden - set(candidates)) | self.rejected)

    def reject(self, index, traced, cause):
        self.rejected.add(index)
        self.hidden.add(index)
        self.reasons[index] = cause
        self.blamed[index] = self.nets_of[index] & traced
        self.set_hidden(self.hidden)

    def passes(self):
        self.probes += 1
        self.judge.stats["probes"] += 1
        self.materialize()
        failures, outside = self.judge.violations(self.judge.fetch_tables(), self.judge.variant, self.before)
        # a record rejected alone gets the failure of its own probe, not the batch's
        if failures:
            self.seen = min(failures, key=lambda item: item.now - item.limit).sentence()
        elif outside:
            self.seen = f"{outside[0]['scene']} left its TNS ledger"
        else:
            self.seen = ""
        return not failures and not outside

    def set_hidden(self, hidden):
        """Hide the given records and show the others: their netlist edits at once, their
        sections with the next timing."""
        judge = self.judge
        hidden = set(hidden)
        for index in sorted(set(self.hidden) | hidden):
            record = self.records[index]
            if record.id not in self.edits:
                continue
            forward, inverse = self.edits[record.id]
            was = index in self.shown_edits_hidden
            if index in hidden and not was:
                judge.send_edits(inverse)
                self.shown_edits_hidden.add(index)
            elif index not in hidden and was:
                judge.send_edits(forward)
                self.shown_edits_hidden.discard(index)
        self.hidden = hidden
        self.unread = True

    def materialize(self):
        """Read the sections of the state set by set_hidden into the workers."""
        if not self.unread:
            return
        self.unread = False
        judge = self.judge
        hidden = self.hidden
        if self.exact and hidden and len(hidden) < len(self.records):
            extraction = self.extraction_without(hidden)
            nets = changed_nets(judge.held, extraction)
            self.extra.update(set(nets) - self.changed)
            judge.show({net: extraction for net in nets})
            return
        sources = {}
        for net in self.changed | self.extra:
            claims = self.owners.get(net, [])
            # a net whose own wire a record moved follows that record alone, because its new
            # section carries the move, and a neighbour shown without it would be blamed for it
            if net in self.movers:
                claims = self.movers[net]
            if net not in self.changed:
                back = False
            elif claims is None:
                back = bool(hidden)
            else:
                back = bool(claims) and all(index in hidden for index in claims)
            wanted = self.baseline.get(net) if back else self.new
            if wanted is None:
                wanted = self.new
            if judge.held.get(net) is not wanted:
                sources[net] = wanted
        judge.show(sources)

    def extraction_without(self, hidden):
        """The block extracted with the hidden records undone in the database, which is put
        back as it was before the answer."""
        from ..stages.base import EDITORS

        key = frozenset(hidden)
        if key in self.extractions:
            return self.extractions[key]
        judge = self.judge
        context = judge.context
        records = [self.records[index] for index in sorted(hidden)]
        undone = []
        try:
            try:
                for record in reversed(records):
                    EDITORS[record.kind].undo(context, record)
                    undone.append(record)
                extractions, _ = judge.extractor.run(context.db, (judge.variant,))
            finally:
                for record in reversed(undone):
                    EDITORS[record.kind].apply(context, record)
        except Rejected as error:
            raise CheckFailed(f"timing: a probe without {len(records)} records of the batch could "
                              f"not undo and apply them again: {error.reason}") from None
        judge.stats["extractions"] += 1
        judge.stats["exact_probes"] += 1
        self.extractions[key] = extractions[judge.variant]
        return self.extractions[key]

    @property
    def shown_edits_hidden(self):
        if not hasattr(self, "_edits_hidden"):
            self._edits_hidden = set()
        return self._edits_hidden


def hold_tns(table, failing):
    return sum(min(0.0, table[pin][1]) for pin in failing
               if pin in table and table[pin][1] is not None)


class Measurement:
    """A measuring call: the reference (the nets that only the batch record claims) and each
    member alone on top of it, and for a batch of chosen members the joint state first."""

    def __init__(self, judge, records, nets_of, owners, changed, baseline, new, edits):
        self.judge = judge
        self.records = records
        self.nets_of = nets_of
        self.changed = set(changed)
        self.baseline = baseline
        self.new = new
        self.edits = edits
        self.members = [index for index, record in enumerate(records) if not record.objects.get("batch")]
        self.collateral = [index for index in range(len(records)) if index not in self.members]
        # a net that a member claims goes with that member, never into the reference; a net
        # that the router moved goes with a member only where the member is charged with it
        moved = {judge.to_worker(net) for index in self.collateral for net in records[index].nets}
        charged = {}
        for index in self.members:
            names = getattr(records[index], "charged_nets", None)
            charged[index] = None if names is None else {judge.to_worker(net) for net in names}
        own = {judge.to_worker(net): index for index in self.members for net in records[index].nets}
        self.claims = {}
        for net in self.changed:
            indices = owners.get(net, [])
            if indices is None:
                self.claims[net] = None
                continue
            mine = [index for index in indices if index in self.members
                    and (net not in moved or charged[index] is None or net in charged[index])]
            # one extraction gives a neighbour one new section with the coupling of every
            # member beside it, so a neighbour of several members is left out of every
            # measured state and only the joint state sees it
            if net in own:
                self.claims[net] = [own[net]]
            elif len(mine) > 1:
                self.claims[net] = None
            else:
                self.claims[net] = mine or [index for index in indices if index in self.collateral]
        self.before = judge.tables
        self.edits_shown = set(edits)
        self.probes = 0
        self.results = {}
        self.reference_breaks = []
        self.reference_reason = ""
        self.reference_nets = []
        self.joint_breaks = []

    def show(self, members, everything=False):
        """Show the reference and the given members' claims and diodes; with everything, the
        block as the database holds it."""
        judge = self.judge
        for index, record in enumerate(self.records):
            if record.id not in self.edits:
                continue
            forward, inverse = self.edits[record.id]
            wanted = everything or index in members
            if wanted and record.id not in self.edits_shown:
                judge.send_edits(forward)
                self.edits_shown.add(record.id)
            elif not wanted and record.id in self.edits_shown:
                judge.send_edits(inverse)
                self.edits_shown.discard(record.id)
        sources = {}
        for net in self.changed:
            claims = self.claims[net]
            if everything:
                shown = True
            elif claims is None:
                shown = False
            else:
                shown = any(index in members or index in self.collateral for index in claims)
            wanted = self.new if shown else (self.baseline.get(net) or self.new)
            if judge.held.get(net) is not wanted:
                sources[net] = wanted
        judge.show(sources)

    def timed(self):
        self.probes += 1
        self.judge.stats["probes"] += 1
        return self.judge.fetch_tables()

    def run(self, joint=False):
        judge = self.judge
        variant = judge.variant
        if joint:
            tables = self.timed()
            self.joint_breaks = self.breaks(self.before, tables, variant)
            if self.joint_breaks:
                self.traced(self.joint_breaks)
        self.show(set())
        reference = self.timed()
        if self.collateral:
            self.reference_breaks = self.breaks(self.before, reference, variant)
            if self.reference_breaks:
                worst = self.reference_breaks[0]
                nets = self.traced([worst])
                moved = sorted(judge.to_block(net) for net in nets
                               if net in self.changed and self.claims.get(net)
                               and all(index in self.collateral for index in self.claims[net]))
                self.reference_nets = moved
                self.reference_reason = (f"the router's moves of other nets: {worst.sentence()}"
                                         + (f" (moved net {moved[0]} on its path)" if moved else ""))
        for index in self.members:
            self.show({index})
            tables = self.timed()
            self.results[index] = self.figures(reference, tables, variant)
            if self.results[index]["breaks"]:
                self.results[index]["traced"] = sorted(judge.to_block(net) for net in
                                                       self.traced(self.results[index]["breaks"][:1]))
        self.show(set(), everything=True)
        self.joint_breaks = [item for item in self.joint_breaks
                             if not any((item.scene, item.endpoint, item.check) in
                                        {(b.scene, b.endpoint, b.check) for b in result["breaks"]}
                                        for result in self.results.values())
                             and not any((item.scene, item.endpoint, item.check) ==
                                         (b.scene, b.endpoint, b.check) for b in self.reference_breaks)]

    def traced(self, violations):
        nets = self.judge.trace(violations)
        return nets

    def breaks(self, reference, tables, variant):
        """Protected endpoints that end below 0 and below the reference."""
        start_tables = self.judge.start_tables[variant]
        found = []
        for scene in self.judge.scenes:
            start, was = start_tables[scene], reference[scene]
            for pin, pair in tables[scene].items():
                for index, check in enumerate(("setup", "hold")):
                    now = pair[index]
                    first = start.get(pin, (None, None))[index]
                    if now is None or first is None or first < 0 or now >= 0:
                        continue
                    old = was.get(pin, (None, None))[index]
                    if old is not None and now >= old - EPSILON:
                        continue
                    item = Violation(scene, variant, pin, check, first, now, 0.0, "protected")
                    item.reference = old
                    found.append(item)
        found.sort(key=lambda item: item.now)
        return found

    def figures(self, reference, tables, variant):
        """A member's effects against the reference, in ns: breaks, intrusion, hold cost, setup
        cost c(s) by scene and near-margin loss."""
        judge = self.judge
        start_tables = judge.start_tables[variant]
        margins = (judge.settings.setup_margin_ns, judge.settings.hold_margin_ns)
        screen = judge.settings.screen_margin_ns
        intrusion = hold = near = 0.0
        setup_cost = {}
        for scene in judge.scenes:
            start, was, now = start_tables[scene], reference[scene], tables[scene]
            for pin, pair in now.items():
                old = was.get(pin, (None, None))
                first = start.get(pin, (None, None))
                for index in (0, 1):
                    if pair[index] is None or first[index] is None or first[index] < 0:
                        continue
                    limit = min(margins[index], first[index])
                    if pair[index] < limit - EPSILON and old[index] is not None:
                        intrusion += max(0.0, min(limit, old[index]) - max(pair[index], 0.0))
                if pair[0] is not None and pair[0] < screen and old[0] is not None:
                    near = max(near, old[0] - pair[0])
            failing = [pin for pin, pair in start.items() if pair[1] is not None and pair[1] < 0]
            hold += hold_tns(was, failing) - hold_tns(now, failing)
            setup_cost[scene] = setup_tns(was) - setup_tns(now)
        found = self.breaks(reference, tables, variant)
        reason = ""
        if found:
            worst = found[0]
            reason = (f"{worst.scene} {worst.check} at {worst.endpoint} is {worst.now:.4f} ns "
                      f"against {worst.reference:.4f} ns in its reference"
                      if worst.reference is not None else worst.sentence())
        return {"breaks": found, "reason": reason, "intrusion": intrusion, "hold_cost": hold,
                "setup_cost": setup_cost, "near_loss": near, "traced": []}

    def summary(self):
        return {"joint_breaks": self.joint_breaks, "reference_breaks": self.reference_breaks,
                "reference_nets": self.reference_nets, "probes": self.probes}
