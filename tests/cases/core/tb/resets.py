#!/usr/bin/env python3
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE / "programs"))

import gen  # noqa: E402
import reset_sweep  # noqa: E402
from reset_sweep import DOMAIN, PORT, fail  # noqa: E402

# The refill program: a load of word 1 of a line, then of word 0, both stored to uncached addresses.
REFILL = """
.org 0
  lui x1, 0x1
  lw x2, 4(x1)
  lw x3, 0(x1)
  lui x4, 0x80000
  sw x2, 0(x4)
  sw x3, 4(x4)
  ebreak
.org 0x1000
  .word 0x11111111, 0x22222222, 0x33333333, 0x44444444
"""

# The refill program with a load of every word of the line and an uncached load, each stored to an
# uncached address, so that a word that the line holds wrongly shows in the device's transfers.
LINE = """
.org 0
  lui x1, 0x1
  lw x2, 4(x1)
  lw x3, 0(x1)
  lw x5, 8(x1)
  lw x6, 12(x1)
  lui x4, 0x80000
  lw x7, 0x40(x4)
  sw x2, 0(x4)
  sw x3, 4(x4)
  sw x5, 8(x4)
  sw x6, 12(x4)
  sw x7, 16(x4)
  ebreak
.org 0x1000
  .word 0x11111111, 0x22222222, 0x33333333, 0x44444444
"""

# Two dirty lines and a third in one set of both sizes, so that either core writes back. Every word of
# a line that is written back is stored first, so a rerun after rst_n makes the same transfers.
MIXED = """
.org 0
  lui s0, 0x1
  lui s1, 0x2
  lui a5, 0x3
  lui t0, 0xA0A0A
  lui t1, 0x0B0B1
  lui t2, 0xC0C0C
  lui a0, 0x0D0D1
  sw t0, 0(s0)
  sw t1, 4(s0)
  sw t2, 8(s0)
  sw a0, 12(s0)
  sw a0, 0(s1)
  sw t2, 4(s1)
  sw t1, 8(s1)
  sw t0, 12(s1)
  lw a1, 4(a5)
  lui tp, 0x80001
  lw ra, 0x40(tp)
  sw a1, 0(tp)
  sw ra, 4(tp)
  sb a1, 9(tp)
  ebreak
.org 0x3000
  .word 0x33330000, 0x33331111, 0x33332222, 0x33333333
"""


class Device(gen.Machine):
    """the instruction-set simulator with the bench device's uncached space"""

    def uncached(self, address, size, value):
        word_address = address & ~3
        lane = address & 3
        strobes = ((1 << size) - 1) << lane
        if value is None:
            self.io.append((0, 0, word_address, 0))
            data = (((word_address & 0xFFFF) << 16) | (~word_address & 0xFFFF)) ^ 0x5A5A0000
            return (data >> (8 * lane)) & ((1 << (8 * size)) - 1)
        self.io.append((1, strobes, word_address, ((value & ((1 << (8 * size)) - 1)) << (8 * lane)) & gen.MASK))
        return None


def program_image(name, text, out):
    """the image the bench loads, and the uncached transfers that the simulator expects"""
    words, _, registers, _ = gen.assemble(text)
    if any(number >= 16 for number in registers):
        fail(f"program {name} uses x16 to x31, which the small core lacks")
    machine = Device(words, 16)
    machine.run()
    image = out / f"{name}.hex"
    image.write_text("".join(f"@{gen.locate(address, 4) // 4:x}\n{word:08x}\n" for address, word in sorted(words.items())))
    return image, [key_of(*entry) for entry in machine.io]


def enabled(data, strobes):
    """the write data with the bytes that are not enabled shown as dots"""
    if not all(character in "0123456789abcdef" for character in strobes):
        return data
    mask = int(strobes, 16)
    return "".join(data[2 * lane:2 * lane + 2] if mask >> (3 - lane) & 1 else ".." for lane in range(4))


def key_of(write, strobes, address, data):
    return (str(write), f"{address:08x}", enabled(f"{data:08x}", f"{strobes:x}") if write else "-", f"{strobes:x}")


def transfer_key(fields):
    """a take line's fields, with the write data of a read left out"""
    write, address, data, strobes = fields
    return (write, address, enabled(data, strobes) if write != "0" else "-", strobes)


def pick(takes, what):
    """the transfer of the reference around which the reset is swept"""
    keys = [key for _, key in takes]
    cacheable = [not key[1].startswith(tuple("89abcdef")) for key in keys]
    choices = {
        "write-back word 1": [index for index, key in enumerate(keys) if key[0] == "1" and cacheable[index]][1:2],
        "refill word 2": [index for index, key in enumerate(keys) if key[1] == "00003008"],
        "refill word 0": [index for index, key in enumerate(keys) if key[1] == "00001000"],
        "refill word 3": [index for index, key in enumerate(keys) if key[1] == "0000100c"],
        "uncached store": [index for index, key in enumerate(keys) if key[0] == "1" and not cacheable[index]],
        "uncached load": [index for index, key in enumerate(keys) if key[0] == "0" and not cacheable[index]],
    }
    if what not in choices:
        fail(f"unknown transfer {what}")
    return choices[what][0] if choices[what] else None


def main():
    expected = {}

    def validate(name, trial):
        uncached = [key for _, key in trial.takes if key[1].startswith(tuple("89abcdef"))]
        if uncached != expected[name]:
            return "its uncached transfers differ from those of the instruction-set simulator"
        return None

    block = reset_sweep.Block(
        name="core", rtl=HERE.parent / "rtl", bench=HERE / "cpu_core_resets_tb.sv", bench_module="cpu_core_resets_tb",
        tops={"small": ("cpu_core_small", ["DUT=cpu_core_small"]), "full": ("cpu_core_full", ["DUT=cpu_core_full"])},
        clock_cells=["sg13g2_mux2_2", "sg13g2_buf_2"], starts={"u_core.u_bus_divider": 0}, take_fields=4,
        period_ps=10000, kinds={DOMAIN: "rst_n", PORT: "bus_rst_n"}, programs={},
        scenarios=[(DOMAIN, "mixed", "write-back word 1"), (DOMAIN, "mixed", "refill word 2"),
                   (DOMAIN, "mixed", "uncached store"), (PORT, "refill", "refill word 0"),
                   (PORT, "mixed", "write-back word 1"), (PORT, "mixed", "uncached load"),
                   (PORT, "line", "refill word 0", "asynchronous"), (PORT, "line", "refill word 3", "asynchronous"),
                   (PORT, "line", "uncached load", "asynchronous")],
        key=transfer_key, pick=pick, validate=validate, devices={"asynchronous": ["+asynchronous_reset"]})
    arguments = reset_sweep.arguments_of(block, "small:1,full:2")
    arguments.build.mkdir(parents=True, exist_ok=True)
    for name, text in (("refill", REFILL), ("mixed", MIXED), ("line", LINE)):
        try:
            image, expected[name] = program_image(name, text, arguments.build)
        except (gen.AssemblyError, gen.SimulationError) as error:
            fail(f"program {name}: {error}")
        block.programs[name] = [f"+image={image}"]
    sys.exit(0 if reset_sweep.sweep(block, arguments) else 1)


if __name__ == "__main__":
    main()
