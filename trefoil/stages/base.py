from ..errors import Rejected

EDITORS = {}


def editor(kind):
    """Register apply and undo for one kind of change record."""
    def register(cls):
        EDITORS[kind] = cls()
        return cls
    return register


class Editor:
    # editors of one group take a run of their records at once (apply_group)
    group = None

    def apply(self, context, record):
        """Apply record to context.block; raise Rejected(reason) when it does not fit."""
        raise NotImplementedError

    def apply_group(self, context, records, failed):
        """Apply records in their order; {record id: reason} of those that do not fit.

        A record that depends on one in failed or on one rejected here is rejected.
        An editor may apply many records at once, but each must get the outcome it
        would have had alone in that order.
        """
        rejected = {}
        for record in records:
            lost = (set(failed) | set(rejected)).intersection(record.depends_on)
            try:
                if lost:
                    raise Rejected(f"depends on rejected {sorted(lost)[0]}")
                EDITORS[record.kind].apply(context, record)
            except Rejected as error:
                rejected[record.id] = error.reason
        return rejected

    def undo(self, context, record):
        raise NotImplementedError

    def timing_edits(self, context, record):
        """Worker requests (netlist edits) that mirror the record."""
        return []


def plan_listed(context, records):
    """Before a list is replayed record by record: let the check of written shapes against
    other nets know which later records replace which nets' wires."""
    from .. import netcheck

    netcheck.plan(context, list(records))


def apply_record(context, record):
    """Apply one record; its written shapes are held against the other nets by its editor."""
    from .. import netcheck

    if record.kind not in EDITORS:
        raise Rejected(f"unsupported kind {record.kind}")
    try:
        EDITORS[record.kind].apply(context, record)
    except Rejected:
        netcheck.rejected(context, record)
        raise


def apply_in_order(context, records, failed=()):
    """Apply records in their order, each run of one editor group's records at once.

    Returns [(record, reason)] in order, with '' for a record that applied. A
    record whose dependency is in failed or was rejected here is rejected.
    """
    failed = set(failed)
    outcome = []
    start = 0
    while start < len(records):
        first = records[start]
        if first.kind not in EDITORS:
            outcome.append((first, f"unsupported kind {first.kind}"))
            failed.add(first.id)
            start += 1
            continue
        group = EDITORS[first.kind].group
        end = start + 1
        while (group is not None and end < len(records) and records[end].kind in EDITORS
               and EDITORS[records[end].kind].group == group):
            end += 1
        run = records[start:end]
        rejected = EDITORS[first.kind].apply_group(context, run, failed)
        for record in run:
            reason = rejected.get(record.id, "")
            outcome.append((record, reason))
            if reason:
                failed.add(record.id)
        start = end
    return outcome


def undo_record(context, record):
    for dependent in context.changes.dependents(record.id):
        EDITORS[dependent.kind].undo(context, dependent)
        dependent.status = "undone"
        dependent.reason = f"depends on {record.id}, undone"
    EDITORS[record.kind].undo(context, record)
    record.status = "undone"
