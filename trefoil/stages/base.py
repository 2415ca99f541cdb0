from ..errors import Rejected

EDITORS = {}


def editor(kind):
    """Register apply and undo for one kind of change record."""
    def register(cls):
        EDITORS[kind] = cls()
        return cls
    return register


class Editor:
    def apply(self, context, record):
        """Apply record to context.block; raise Rejected(reason) when it does not fit."""
        raise NotImplementedError

    def undo(self, context, record):
        raise NotImplementedError

    def timing_edits(self, context, record):
        """Worker requests (netlist edits) that mirror the record."""
        return []


def apply_record(context, record):
    if record.kind not in EDITORS:
        raise Rejected(f"unsupported kind {record.kind}")
    EDITORS[record.kind].apply(context, record)


def undo_record(context, record):
    for dependent in context.changes.dependents(record.id):
        EDITORS[dependent.kind].undo(context, dependent)
        dependent.status = "undone"
        dependent.reason = f"depends on {record.id}, undone"
    EDITORS[record.kind].undo(context, record)
    record.status = "undone"
