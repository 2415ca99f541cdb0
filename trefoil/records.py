import hashlib
import json
from dataclasses import asdict, dataclass, field
from pathlib import Path

from .errors import InputError

FORMAT = "trefoil-changes/1"
STAGES = ("antenna", "vias", "fill", "closing")
KINDS = ("via_swap", "via_redraw", "diode", "layer_jump", "reroute", "fill")
STATUSES = ("applied", "undone", "rejected")
BLOCKERS = ("rule", "neighbor", "dont_touch", "timing", "no_space", "macro", "pin",
            "diode_budget", "router", "unsupported")


@dataclass
class ChangeRecord:
    id: str
    stage: str
    kind: str
    objects: dict
    expect: dict
    after: dict
    nets: list = field(default_factory=list)
    affected_nets: list = field(default_factory=list)
    depends_on: list = field(default_factory=list)
    timing: dict = field(default_factory=dict)
    status: str = "applied"
    reason: str = ""

    def check(self):
        if self.kind not in KINDS:
            raise InputError(f"change {self.id}: unknown kind {self.kind}")
        if self.status not in STATUSES:
            raise InputError(f"change {self.id}: unknown status {self.status}")
        if not self.id or not self.stage:
            raise InputError("change record without id or stage")
        if self.stage not in STAGES:
            raise InputError(f"change {self.id}: unknown stage {self.stage}")
        if self.id[0] != self.stage[0].upper() or not self.id[1:].isdigit():
            raise InputError(f"change {self.id}: the id must be the stage letter "
                             f"{self.stage[0].upper()} and a number")

    def to_json(self):
        return json.dumps(asdict(self), sort_keys=True, separators=(",", ":"))


@dataclass
class Leftover:
    kind: str
    objects: dict
    blocker: str
    detail: str
    stage: str = ""

    def to_json(self):
        return json.dumps(asdict(self), sort_keys=True, separators=(",", ":"))


def digest(value):
    text = json.dumps(value, sort_keys=True, separators=(",", ":"))
    return hashlib.sha256(text.encode()).hexdigest()[:16]


class ChangeList:
    def __init__(self, block, dbu, start_digest=""):
        self.header = {"kind": "header", "format": FORMAT, "block": block, "dbu": dbu,
                       "start_digest": start_digest}
        self.records = []
        self.by_id = {}
        self.counters = {}

    def new_id(self, stage):
        prefix = stage[0].upper()
        self.counters[prefix] = self.counters.get(prefix, 0) + 1
        return f"{prefix}{self.counters[prefix]:06d}"

    def add(self, record):
        record.check()
        if record.id in self.by_id:
            raise ValueError(f"duplicate change id {record.id}")
        for parent in record.depends_on:
            if parent not in self.by_id:
                raise ValueError(f"change {record.id} depends on unknown {parent}")
        self.records.append(record)
        self.by_id[record.id] = record
        prefix, number = record.id[0], int(record.id[1:])
        self.counters[prefix] = max(self.counters.get(prefix, 0), number)
        return record

    def reserve(self, other):
        """Number new records above every id of another list, so that no record of this
        list shares its id with a different record of that one."""
        for record in other.records:
            prefix, number = record.id[0], int(record.id[1:])
            self.counters[prefix] = max(self.counters.get(prefix, 0), number)

    def applied(self, stage=None):
        return [r for r in self.records
                if r.status == "applied" and (stage is None or r.stage == stage)]

    def dependents(self, record_id):
        """Applied records that depend on record_id, directly or not, latest first."""
        found = []
        frontier = {record_id}
        for record in self.records:
            if record.status == "applied" and frontier.intersection(record.depends_on):
                found.append(record)
                frontier.add(record.id)
        return list(reversed(found))

    def write(self, path):
        path = Path(path)
        with path.open("w") as stream:
            stream.write(json.dumps(self.header, sort_keys=True) + "\n")
            for record in self.records:
                stream.write(record.to_json() + "\n")

    @classmethod
    def read(cls, path):
        path = Path(path)
        if not path.is_file():
            raise InputError(f"no such change list {path}")
        lines = path.read_text().splitlines()
        if not lines:
            raise InputError(f"{path}: empty change list")
        try:
            header = json.loads(lines[0])
        except json.JSONDecodeError as error:
            raise InputError(f"{path}:1: {error}") from None
        if header.get("kind") != "header" or header.get("format") != FORMAT:
            raise InputError(f"{path}:1: not a {FORMAT} change list")
        for key in ("block", "dbu"):
            if key not in header:
                raise InputError(f"{path}:1: the header has no {key}")
        changes = cls(header["block"], header["dbu"], header.get("start_digest", ""))
        for number, line in enumerate(lines[1:], start=2):
            try:
                data = json.loads(line)
                record = ChangeRecord(**data)
                changes.add(record)
            except (json.JSONDecodeError, TypeError, ValueError, InputError) as error:
                raise InputError(f"{path}:{number}: {error}") from None
        return changes
