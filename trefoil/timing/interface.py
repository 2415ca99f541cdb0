from dataclasses import dataclass, field


@dataclass
class Verdict:
    record: object
    ok: bool
    reason: str = ""
    deltas: dict = field(default_factory=dict)


@dataclass
class StageTiming:
    scenes: dict
    new_failures: list
    outside_ledger: list
    suspects: list


class TimingJudge:
    """What the stages ask of the timer.

    start: extract as the judge does, start one worker per scene, build the start
    table and the ledger.
    criticality: worst setup and hold slack over all scenes of every signal net,
    data and clock paths alike, as {net: (setup_ns, hold_ns)}.
    clock_nets: the nets on a clock path in any scene (launch, capture and a generated
    clock's source path), where added delay can cost hold.
    try_changes: the records are already applied to the database; time them
    (batched with bisection where their nets are clear of the screening margin,
    one by one otherwise) and answer one Verdict each. Workers keep the accepted
    ones; the caller undoes the rejected ones in the database.
    forget: the records were undone in the database; workers drop them too.
    stage_end: full extraction and full update in every worker; endpoints that
    passed at the start and now fail, scenes outside the ledger, and the applied
    records whose affected nets lie on the traced paths (suspects).
    parasitics_figures: the report's parasitics part.
    """

    def start(self):
        raise NotImplementedError

    def criticality(self):
        raise NotImplementedError

    def clock_nets(self):
        raise NotImplementedError

    def try_changes(self, records):
        raise NotImplementedError

    def forget(self, records):
        raise NotImplementedError

    def stage_end(self, stage):
        raise NotImplementedError

    def summary(self):
        raise NotImplementedError

    def parasitics_figures(self):
        """Error of the per-net updates against each full extraction, for the report."""
        raise NotImplementedError

    def close(self):
        raise NotImplementedError
