import logging
import time
from dataclasses import dataclass, field


@dataclass
class StageClock:
    name: str
    started: float = field(default_factory=time.monotonic)
    reroute_seconds: float = 0.0
    seconds: float = 0.0

    def stop(self):
        self.seconds = time.monotonic() - self.started


@dataclass
class Context:
    settings: object
    rules: object
    design: object
    db: object
    block: object
    changes: object
    timing: object
    dont_touch: set
    shapes: object = None
    leftovers: list = field(default_factory=list)
    figures: dict = field(default_factory=dict)
    clocks: list = field(default_factory=list)
    log: logging.Logger = field(default_factory=lambda: logging.getLogger("trefoil"))

    def leave(self, leftover):
        self.leftovers.append(leftover)
