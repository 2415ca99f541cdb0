#!/usr/bin/env python3
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "core" / "tb"))

import reset_sweep  # noqa: E402
from reset_sweep import DOMAIN, PORT, fail  # noqa: E402

SET = 1
WORD_MASK = (1 << 64) - 1


def address(tag, beat):
    return (tag << 9) | (SET << 1) | beat


def pattern(tag, beat):
    return int.from_bytes(bytes((0x10 * tag + 2 * beat + lane) & 0xFF for lane in range(16)), "little")


# Five lines of one set are written whole, so that the fifth evicts a dirty line, and the fifth line is
# then partly written and read. Since no line is read or written back before it is written whole, a
# rerun after rst_n makes the same transfers and gets the same answers.
def request_list():
    requests = [(1, address(tag, beat), pattern(tag, beat), 0xFFFF) for tag in range(1, 6) for beat in (0, 1)]
    requests += [(1, address(5, 0), pattern(7, 0), 0x00F0), (0, address(5, 0), 0, 0)]
    return requests


# The five lines of the list above are written, each word followed by its complement, and the
# first, which the fifth has evicted, is then read whole. Its refill comes from memory, and every
# word of it differs in every bit from the word before it, so that a word taken partly from the
# previous response shows.
def read_back_list():
    def alternating(tag, beat):
        word = pattern(tag, beat) & WORD_MASK
        return (word ^ WORD_MASK) << 64 | word

    requests = [(1, address(tag, beat), alternating(tag, beat), 0xFFFF) for tag in range(1, 6) for beat in (0, 1)]
    return requests + [(0, address(1, beat), 0, 0) for beat in (0, 1)]


def initial_word(word):
    mask = (1 << 29) - 1
    return ((word ^ 0x0A5A5A5A) & mask) << 35 | 0b101 << 32 | (~word & mask) << 3 | 0b010


def expected_responses(requests):
    """what a slice answers, from a plain model of memory"""
    memory = {}
    responses = []
    for index, (write, beat_address, data, strobes) in enumerate(requests):
        words = [beat_address << 1, beat_address << 1 | 1]
        if write:
            for half, word in enumerate(words):
                value = memory.get(word, initial_word(word))
                for lane in range(8):
                    if strobes >> (8 * half + lane) & 1:
                        value = value & ~(0xFF << 8 * lane) | ((data >> (64 * half + 8 * lane)) & 0xFF) << 8 * lane
                memory[word] = value & WORD_MASK
            responses.append((f"{index % 16:x}", "0", "-"))
        else:
            beat = memory.get(words[1], initial_word(words[1])) << 64 | memory.get(words[0], initial_word(words[0]))
            responses.append((f"{index % 16:x}", "0", f"{beat:032x}"))
    return responses


def transfer_key(fields):
    """a take line's fields, with the write data of a read left out"""
    write, word, data, poison = fields
    return (write, word, data if write != "0" else "-", poison)


def pick(takes, what):
    """the transfer of the reference around which the reset is swept"""
    keys = [key for _, key in takes]
    writes = [index for index, key in enumerate(keys) if key[0] == "1"]
    if what == "write-back word 1":
        return writes[1] if len(writes) > 1 else None
    if what == "refill word 2":
        after = [index for index, key in enumerate(keys) if key[0] == "0" and writes and index > writes[0]
                 and all(character in "0123456789abcdef" for character in key[1]) and int(key[1], 16) & 3 == 2]
        return after[0] if after else None
    for word in (0, 3):
        if what == f"last refill word {word}":
            reads = [index for index, key in enumerate(keys) if key[0] == "0"
                     and all(character in "0123456789abcdef" for character in key[1]) and int(key[1], 16) & 3 == word]
            return reads[-1] if reads else None
    fail(f"unknown transfer {what}")


def main():
    lists = {"list": request_list(), "read-back": read_back_list()}
    responses = {name: expected_responses(requests) for name, requests in lists.items()}
    writes = {name: [write for write, _, _, _ in requests] for name, requests in lists.items()}

    def response_keys(name, trial, since=None, until=None):
        """responses in order, each answering the request of its place in the list"""
        keys = []
        for event, when, fields in trial.events:
            if event != "response" or since is not None and when <= since or until is not None and when > until:
                continue
            identity, status, data = fields
            write = len(keys) < len(writes[name]) and writes[name][len(keys)]
            keys.append((identity, status, "-" if write else data))
        return keys

    def compare(expected, seen):
        index = reset_sweep.first_difference(expected, seen)
        if index is None:
            return None
        return (f"response {index}: " +
                reset_sweep.differs(expected[index] if index < len(expected) else None,
                                    seen[index] if index < len(seen) else None))

    def validate(name, trial):
        return compare(responses[name], response_keys(name, trial))

    def check_responses(name, reference, trial):
        expected = response_keys(name, reference)
        if trial.kind != DOMAIN:
            return compare(expected, response_keys(name, trial))
        release = [when for event, when, _ in trial.events if event == "release"]
        if not release:
            return "no release of rst_n"
        before = response_keys(name, trial, until=release[0])
        if before != expected[:len(before)]:
            return f"before the restart, {compare(expected[:len(before)], before)}"
        return compare(expected, response_keys(name, trial, since=release[0]))

    block = reset_sweep.Block(
        name="l2", rtl=HERE.parent / "rtl", bench=HERE / "l2_slice_resets_tb.sv", bench_module="l2_slice_resets_tb",
        tops={"l2": ("l2_slice", [])}, clock_cells=["sg13g2_mux2_2", "sg13g2_buf_2"], starts={"u_memory_divider": 0},
        take_fields=4, period_ps=10000, kinds={DOMAIN: "rst_n", PORT: "mem_rst_n"}, programs={},
        scenarios=[(DOMAIN, "list", "write-back word 1"), (DOMAIN, "list", "refill word 2"),
                   (PORT, "list", "write-back word 1"), (PORT, "list", "refill word 2"),
                   (PORT, "read-back", "last refill word 0", "asynchronous"),
                   (PORT, "read-back", "last refill word 3", "asynchronous")],
        key=transfer_key, pick=pick, validate=validate, extra_check=check_responses,
        devices={"asynchronous": ["+asynchronous_reset"]})
    # delays up to 300 ps, to shorten the sweep of two netlists
    arguments = reset_sweep.arguments_of(block, "l2:1,l2:2", 300)
    arguments.build.mkdir(parents=True, exist_ok=True)
    for name, requests in lists.items():
        path = arguments.build / f"{name}.txt"
        path.write_text("".join(f"{write:x} {beat:07x} {data:032x} {strobes:04x}\n"
                                for write, beat, data, strobes in requests))
        block.programs[name] = [f"+requests={path}"]
    sys.exit(0 if reset_sweep.sweep(block, arguments) else 1)


if __name__ == "__main__":
    main()
