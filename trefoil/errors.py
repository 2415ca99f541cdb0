class InputError(Exception):
    """Bad or unsupported input: the run stops before any output is written."""


class Rejected(Exception):
    """A change record that does not apply to the block as it stands."""

    def __init__(self, reason):
        super().__init__(reason)
        self.reason = reason


class CheckFailed(Exception):
    """A check that could not run, or whose result could not be read."""
