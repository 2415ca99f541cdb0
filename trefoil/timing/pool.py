import json
import os
import select
import subprocess
import time
from pathlib import Path

from ..errors import CheckFailed

WORKER_SCRIPT = Path(__file__).resolve().parent / "worker.tcl"
START_SECONDS = 120
ANSWER_SECONDS = 3600


class WorkerError(CheckFailed):
    """A timing worker died, hung or answered something other than the protocol."""


class Worker:
    """One OpenSTA session in its own openroad process, serving JSON lines.

    Requests go to its standard input. Answers come back on a pipe of their own, so that the
    timer's messages on standard output (kept in the worker's log) never mix with them."""

    def __init__(self, name, folder):
        self.name = name
        safe = name.replace("/", "_")
        self.log_path = Path(folder) / f"worker_{safe}.log"
        self.log = open(self.log_path, "w")
        read_end, write_end = os.pipe()
        environment = os.environ | {"TREFOIL_ANSWERS": f"/dev/fd/{write_end}"}
        try:
            self.process = subprocess.Popen(
                ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(WORKER_SCRIPT)],
                stdin=subprocess.PIPE, stdout=self.log, stderr=subprocess.STDOUT, pass_fds=(write_end,),
                env=environment, cwd=folder)
        except FileNotFoundError:
            raise WorkerError("timing worker: openroad is not on the PATH") from None
        finally:
            os.close(write_end)
        self.answers = read_end
        self.buffer = b""
        self.next_id = 1
        self.pending = {}
        ready = self._read_line(START_SECONDS)
        if ready.get("id") != 0 or ready.get("result") != "ready":
            self._fail(f"did not start: {ready}")

    def send(self, op, **arguments):
        if self.process.poll() is not None:
            self._fail("has exited")
        number = self.next_id
        self.next_id += 1
        line = json.dumps({"id": number, "op": op, **arguments}, separators=(",", ":"))
        try:
            self.process.stdin.write((line + "\n").encode())
            self.process.stdin.flush()
        except BrokenPipeError:
            self._fail("closed its input")
        self.pending[number] = (op, time.monotonic())
        return number

    def receive(self, number, timeout=ANSWER_SECONDS):
        op, _ = self.pending.pop(number)
        answer = self._read_line(timeout)
        if answer.get("id") != number:
            self._fail(f"answered request {answer.get('id')} where {number} ({op}) was due")
        if not answer.get("ok"):
            raise WorkerError(f"timing worker {self.name}: {answer.get('error', 'no error text')}; "
                              f"log {self.log_path}\n{self._tail()}")
        if "result" not in answer:
            self._fail(f"answered {op} without a result")
        return answer["result"]

    def request(self, op, timeout=ANSWER_SECONDS, **arguments):
        return self.receive(self.send(op, **arguments), timeout)

    def _read_line(self, timeout):
        deadline = time.monotonic() + timeout
        while b"\n" not in self.buffer:
            left = deadline - time.monotonic()
            if left <= 0:
                self._fail(f"gave no answer within {timeout:.0f} s")
            ready, _, _ = select.select([self.answers], [], [], min(left, 5.0))
            if not ready:
                if self.process.poll() is not None:
                    self._fail(f"exited with status {self.process.returncode}")
                continue
            chunk = os.read(self.answers, 1 << 20)
            if not chunk:
                self.process.wait(timeout=10)
                self._fail(f"exited with status {self.process.returncode}")
            self.buffer += chunk
        line, self.buffer = self.buffer.split(b"\n", 1)
        try:
            answer = json.loads(line)
        except json.JSONDecodeError:
            self._fail(f"answered text that is not JSON: {line[:200]!r}")
        if not isinstance(answer, dict):
            self._fail(f"answered JSON that is not an object: {line[:200]!r}")
        return answer

    def _tail(self):
        self.log.flush()
        try:
            return "\n".join(self.log_path.read_text(errors="replace").splitlines()[-12:])
        except OSError:
            return ""

    def _fail(self, what):
        tail = self._tail()
        self.close(force=True)
        raise WorkerError(f"timing worker {self.name} {what}; log {self.log_path}\n{tail}")

    def close(self, force=False):
        if self.process.poll() is None:
            if not force:
                try:
                    self.send("quit")
                    self.process.wait(timeout=30)
                except (WorkerError, subprocess.TimeoutExpired):
                    pass
            if self.process.poll() is None:
                self.process.kill()
                self.process.wait()
        if self.answers is not None:
            os.close(self.answers)
            self.answers = None
        self.log.close()


class Pool:
    """One worker per scene, with at most `limit` of them busy at once."""

    def __init__(self, scenes, folder, limit):
        self.scenes = list(scenes)
        self.folder = Path(folder)
        self.limit = max(1, limit)
        self.workers = {}

    def start(self, loads):
        """Start a fresh worker for every scene and load it. loads: {scene: load arguments}."""
        self.close()
        for scene in self.scenes:
            self.workers[scene] = Worker(scene, self.folder)
        return self.each("load", loads)

    def each(self, op, arguments=None, scenes=None, **common):
        """Send op to every scene's worker (arguments: {scene: dict} merged over common)."""
        scenes = list(scenes or self.scenes)
        waiting = list(scenes)
        busy = {}
        results = {}
        while waiting or busy:
            while waiting and len(busy) < self.limit:
                scene = waiting.pop(0)
                values = dict(common)
                values.update((arguments or {}).get(scene, {}))
                busy[scene] = self.workers[scene].send(op, **values)
            scene = self._first_ready(busy)
            results[scene] = self.workers[scene].receive(busy.pop(scene))
        return results

    def _first_ready(self, busy):
        if len(busy) == 1:
            return next(iter(busy))
        channels = {self.workers[scene].answers: scene for scene in busy}
        for scene in busy:
            if b"\n" in self.workers[scene].buffer:
                return scene
        while True:
            ready, _, _ = select.select(list(channels), [], [], 5.0)
            if ready:
                return channels[ready[0]]
            for scene in busy:
                if self.workers[scene].process.poll() is not None:
                    return scene

    def call(self, scene, op, **arguments):
        return self.workers[scene].request(op, **arguments)

    def close(self):
        for worker in self.workers.values():
            worker.close()
        self.workers = {}
