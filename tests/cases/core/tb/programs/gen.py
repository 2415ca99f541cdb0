#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

MASK = 0xFFFFFFFF

# bench memory map: two cacheable windows, the second with every upper address bit set
LOW_WINDOW = (0x00000000, 0x20000)
HIGH_WINDOW = (0x7FFF0000, 0x10000)
MEMORY_BYTES = LOW_WINDOW[1] + HIGH_WINDOW[1]
TOHOST = 0x80000000
SIGNATURE_BASE = 0x80001000
SIGNATURE_WORDS = 1024
SCRATCH_BASE = 0x80002000
SCRATCH_WORDS = 1024

# expectation file layout, in words
MAGIC = 0xC0DE5160
SIGNATURE_OFFSET = 16
IO_OFFSET = 2048
IO_ENTRIES = 4096

FLAG_MULDIV = 1
FLAG_HIGH_REGISTERS = 2

ABI = ["zero", "ra", "sp", "gp", "tp", "t0", "t1", "t2", "s0", "s1", "a0", "a1", "a2", "a3", "a4", "a5",
       "a6", "a7", "s2", "s3", "s4", "s5", "s6", "s7", "s8", "s9", "s10", "s11", "t3", "t4", "t5", "t6"]
REGISTERS = {f"x{number}": number for number in range(32)} | {name: number for number, name in enumerate(ABI)} | {"fp": 8}

BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
IMMEDIATES = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFTS = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
OPERATIONS = {"add": (0, 0x00), "sub": (0, 0x20), "sll": (1, 0x00), "slt": (2, 0x00), "sltu": (3, 0x00),
              "xor": (4, 0x00), "srl": (5, 0x00), "sra": (5, 0x20), "or": (6, 0x00), "and": (7, 0x00),
              "mul": (0, 0x01), "mulh": (1, 0x01), "mulhsu": (2, 0x01), "mulhu": (3, 0x01),
              "div": (4, 0x01), "divu": (5, 0x01), "rem": (6, 0x01), "remu": (7, 0x01)}
MULDIV = {"mul", "mulh", "mulhsu", "mulhu", "div", "divu", "rem", "remu"}
FIXED = {"ebreak": 0x00100073, "fence": 0x0FF0000F, "fence.i": 0x0000100F, "nop": 0x00000013}
COUNTERS = {"cycle": 0xC00, "instret": 0xC02, "cycleh": 0xC80, "instreth": 0xC82}


class AssemblyError(Exception):
    pass


def locate(address, size=1):
    """offset of a cacheable address in the bench memory, or None"""
    offset = 0
    for base, length in (LOW_WINDOW, HIGH_WINDOW):
        if base <= address and address + size <= base + length:
            return offset + address - base
        offset += length
    return None


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x80000000 else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def split_immediate(value):
    """upper and lower parts of a 32-bit constant for lui and addi"""
    value &= MASK
    low = value & 0xFFF
    if low & 0x800:
        low -= 0x1000
    return ((value - low) >> 12) & 0xFFFFF, low


class Program:
    """assembly text built line by line, with the minimum cache activity that the bench must see"""

    def __init__(self, name, small):
        self.name = name
        self.small = small
        self.lines = []
        self.labels = 0
        self.minimum = {"writebacks": 0, "rereads": 0, "code_refetches": 0}
        self.cycle_first = 0
        self.cycle_words = 0

    def __call__(self, *lines):
        self.lines.extend(lines)

    def label(self, stem="l"):
        self.labels += 1
        return f"_{stem}{self.labels}"

    def text(self):
        return "\n".join(self.lines) + "\n"


# assembler

def parse_register(word, line):
    word = word.strip()
    if word not in REGISTERS:
        raise AssemblyError(f"not a register: {word!r} in {line!r}")
    return REGISTERS[word]


def parse_value(word, symbols, line):
    word = word.strip()
    try:
        return int(eval(word, {"__builtins__": {}}, symbols))
    except Exception as error:
        raise AssemblyError(f"cannot evaluate {word!r} in {line!r}: {error}") from None


def parse_memory(word, symbols, line):
    match = re.fullmatch(r"\s*(.*)\(\s*(\w+)\s*\)\s*", word)
    if not match:
        raise AssemblyError(f"expected offset(register) in {line!r}")
    offset = parse_value(match[1], symbols, line) if match[1].strip() else 0
    return offset, parse_register(match[2], line)


def encode_r(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(immediate, rs1, funct3, rd, opcode, line):
    if not fits(immediate, 12):
        raise AssemblyError(f"immediate {immediate} out of range in {line!r}")
    return ((immediate & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(immediate, rs2, rs1, funct3, line):
    if not fits(immediate, 12):
        raise AssemblyError(f"offset {immediate} out of range in {line!r}")
    immediate &= 0xFFF
    return ((immediate >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((immediate & 0x1F) << 7) | 0x23


def encode_b(offset, rs2, rs1, funct3, line):
    if offset & 1 or not fits(offset, 13):
        raise AssemblyError(f"branch offset {offset} out of range in {line!r}")
    offset &= 0x1FFF
    return (((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) | \
        (funct3 << 12) | (((offset >> 1) & 0xF) << 8) | (((offset >> 11) & 1) << 7) | 0x63


def encode_j(offset, rd, line):
    if offset & 1 or not fits(offset, 21):
        raise AssemblyError(f"jump offset {offset} out of range in {line!r}")
    offset &= 0x1FFFFF
    return (((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21) | (((offset >> 11) & 1) << 20) | \
        (((offset >> 12) & 0xFF) << 12) | (rd << 7) | 0x6F


def expand(mnemonic, operands, line, symbols):
    """pseudo-instructions as base instructions, with symbols that may be incomplete in the first pass"""
    if mnemonic == "li":
        rd, value = operands[0], parse_value(operands[1], symbols, line) & MASK
        upper, lower = split_immediate(value)
        if fits(signed(value), 12):
            return [("addi", [rd, "zero", str(signed(value))])]
        if lower == 0:
            return [("lui", [rd, str(upper)])]
        return [("lui", [rd, str(upper)]), ("addi", [rd, rd, str(lower)])]
    if mnemonic == "la":
        return [("auipc", [operands[0], f"%hi:{operands[1]}"]), ("addi", [operands[0], operands[0], f"%lo:{operands[1]}"])]
    simple = {
        "mv": lambda o: [("addi", [o[0], o[1], "0"])],
        "not": lambda o: [("xori", [o[0], o[1], "-1"])],
        "neg": lambda o: [("sub", [o[0], "zero", o[1]])],
        "seqz": lambda o: [("sltiu", [o[0], o[1], "1"])],
        "snez": lambda o: [("sltu", [o[0], "zero", o[1]])],
        "j": lambda o: [("jal", ["zero", o[0]])],
        "call": lambda o: [("jal", ["ra", o[0]])],
        "ret": lambda o: [("jalr", ["zero", "0(ra)"])],
        "jr": lambda o: [("jalr", ["zero", f"0({o[0]})"])],
        "beqz": lambda o: [("beq", [o[0], "zero", o[1]])],
        "bnez": lambda o: [("bne", [o[0], "zero", o[1]])],
        "bgt": lambda o: [("blt", [o[1], o[0], o[2]])],
        "ble": lambda o: [("bge", [o[1], o[0], o[2]])],
        "bgtu": lambda o: [("bltu", [o[1], o[0], o[2]])],
        "bleu": lambda o: [("bgeu", [o[1], o[0], o[2]])],
        "rdcycle": lambda o: [("csrr", [o[0], "cycle"])],
        "rdcycleh": lambda o: [("csrr", [o[0], "cycleh"])],
        "rdinstret": lambda o: [("csrr", [o[0], "instret"])],
        "rdinstreth": lambda o: [("csrr", [o[0], "instreth"])],
    }
    if mnemonic == "jal" and len(operands) == 1:
        return [("jal", ["ra", operands[0]])]
    if mnemonic in simple:
        return simple[mnemonic](operands)
    return [(mnemonic, operands)]


def encode(mnemonic, operands, address, symbols, line):
    """one base instruction as a word, and the registers it names"""

    def value(word):
        if word.startswith("%hi:") or word.startswith("%lo:"):
            target = parse_value(word[4:], symbols, line) - (address if word.startswith("%hi:") else address - 4)
            upper, lower = split_immediate(target)
            return upper if word.startswith("%hi:") else lower
        return parse_value(word, symbols, line)

    if mnemonic in FIXED:
        return FIXED[mnemonic], []
    if mnemonic in ("lui", "auipc"):
        rd, immediate = parse_register(operands[0], line), value(operands[1])
        if not 0 <= immediate < (1 << 20):
            raise AssemblyError(f"upper immediate out of range in {line!r}")
        return (immediate << 12) | (rd << 7) | (0x37 if mnemonic == "lui" else 0x17), [rd]
    if mnemonic == "jal":
        rd = parse_register(operands[0], line)
        return encode_j(value(operands[1]) - address, rd, line), [rd]
    if mnemonic == "jalr":
        rd = parse_register(operands[0], line)
        offset, rs1 = parse_memory(operands[1], symbols, line)
        return encode_i(offset, rs1, 0, rd, 0x67, line), [rd, rs1]
    if mnemonic in BRANCHES:
        rs1, rs2 = parse_register(operands[0], line), parse_register(operands[1], line)
        return encode_b(value(operands[2]) - address, rs2, rs1, BRANCHES[mnemonic], line), [rs1, rs2]
    if mnemonic in LOADS:
        rd = parse_register(operands[0], line)
        offset, rs1 = parse_memory(operands[1], symbols, line)
        return encode_i(offset, rs1, LOADS[mnemonic], rd, 0x03, line), [rd, rs1]
    if mnemonic in STORES:
        rs2 = parse_register(operands[0], line)
        offset, rs1 = parse_memory(operands[1], symbols, line)
        return encode_s(offset, rs2, rs1, STORES[mnemonic], line), [rs2, rs1]
    if mnemonic in IMMEDIATES:
        rd, rs1 = parse_register(operands[0], line), parse_register(operands[1], line)
        return encode_i(value(operands[2]), rs1, IMMEDIATES[mnemonic], rd, 0x13, line), [rd, rs1]
    if mnemonic in SHIFTS:
        rd, rs1 = parse_register(operands[0], line), parse_register(operands[1], line)
        amount = value(operands[2])
        if not 0 <= amount < 32:
            raise AssemblyError(f"shift amount out of range in {line!r}")
        funct3, funct7 = SHIFTS[mnemonic]
        return encode_r(funct7, amount, rs1, funct3, rd, 0x13), [rd, rs1]
    if mnemonic == "csrr":
        rd = parse_register(operands[0], line)
        if operands[1] not in COUNTERS:
            raise AssemblyError(f"unknown counter in {line!r}")
        return encode_i(signed(COUNTERS[operands[1]] << 20) >> 20, 0, 2, rd, 0x73, line), [rd]
    if mnemonic in OPERATIONS:
        rd, rs1, rs2 = (parse_register(word, line) for word in operands)
        funct3, funct7 = OPERATIONS[mnemonic]
        return encode_r(funct7, rs2, rs1, funct3, rd, 0x33), [rd, rs1, rs2]
    raise AssemblyError(f"unknown instruction {mnemonic!r} in {line!r}")


def statements(text):
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.split("#")[0].strip()
        while (match := re.match(r"^([.\w]+):\s*(.*)$", line)):
            yield number, "label", match[1], raw
            line = match[2]
        if line:
            parts = line.split(None, 1)
            operands = [word.strip() for word in re.split(r",(?![^()]*\))", parts[1])] if len(parts) > 1 else []
            yield number, parts[0].lower(), operands, raw


def assemble(text):
    """{byte address: word}, symbols, the registers named and whether M instructions occur"""
    symbols = {}
    for final in (False, True):
        address, words, registers, muldiv = 0, {}, set(), False
        for number, mnemonic, operands, raw in statements(text):
            where = f"line {number}: {raw.strip()}"
            if mnemonic == "label":
                if not final and operands in symbols:
                    raise AssemblyError(f"label {operands} defined twice ({where})")
                symbols[operands] = address
                continue
            if mnemonic == ".org":
                target = parse_value(operands[0], symbols, where)
                if target < address:
                    raise AssemblyError(f".org moves backwards ({where})")
                address = target
                continue
            if mnemonic == ".align":
                step = 1 << parse_value(operands[0], symbols, where)
                while address % step:
                    words[address] = FIXED["nop"]
                    address += 4
                continue
            if mnemonic == ".word":
                for operand in operands:
                    words[address] = parse_value(operand, symbols, where) & MASK if final else 0
                    address += 4
                continue
            if mnemonic == ".fill":
                count, value = (parse_value(word, symbols, where) for word in operands)
                for _ in range(count):
                    words[address] = value & MASK
                    address += 4
                continue
            lookup = symbols if final else _Lenient(symbols)
            for base, base_operands in expand(mnemonic, operands, where, lookup):
                if final:
                    word, used = encode(base, base_operands, address, symbols, where)
                    words[address] = word
                    registers |= set(used)
                    muldiv |= base in MULDIV
                address += 4
    outside = [address for address in words if locate(address, 4) is None]
    if outside:
        raise AssemblyError(f"image word at {outside[0]:#x} lies outside the bench memory")
    return words, symbols, registers, muldiv


class _Lenient(dict):
    """first-pass symbol table: unknown labels read as zero, which never changes an instruction's size"""

    def __missing__(self, key):
        return 0


# instruction set simulator

class SimulationError(Exception):
    pass


class Machine:
    def __init__(self, words, limit_registers):
        self.memory = bytearray(MEMORY_BYTES)
        for address, word in words.items():
            offset = locate(address, 4)
            self.memory[offset:offset + 4] = word.to_bytes(4, "little")
        self.image = set(words)
        self.registers = [0] + [None] * 31
        self.limit_registers = limit_registers
        self.pc = 0
        self.scratch = [(index * 0x9E3779B1 + 0x7F0080FF) & MASK for index in range(SCRATCH_WORDS)]
        self.signature = {}
        self.io = []
        self.tohost = None
        self.retired = 0
        self.written = set()
        self.read_first = set()

    def read_register(self, number):
        if number >= self.limit_registers:
            raise SimulationError(f"x{number} used at {self.pc:#x}, beyond the core's registers")
        if self.registers[number] is None:
            raise SimulationError(f"x{number} read before written at {self.pc:#x}")
        return self.registers[number]

    def write_register(self, number, value):
        if number >= self.limit_registers:
            raise SimulationError(f"x{number} written at {self.pc:#x}, beyond the core's registers")
        if number:
            self.registers[number] = value & MASK

    def note_read(self, key):
        if key not in self.written:
            self.read_first.add(key)

    def load(self, address, size):
        if address % size:
            raise SimulationError(f"misaligned load at {address:#x} (pc {self.pc:#x})")
        if address & 0x80000000:
            return self.uncached(address, size, None)
        offset = locate(address, size)
        if offset is None:
            raise SimulationError(f"load outside memory at {address:#x} (pc {self.pc:#x})")
        for byte in range(address, address + size):
            self.note_read(("memory", byte))
        return int.from_bytes(self.memory[offset:offset + size], "little")

    def store(self, address, size, value):
        if address % size:
            raise SimulationError(f"misaligned store at {address:#x} (pc {self.pc:#x})")
        if address & 0x80000000:
            return self.uncached(address, size, value)
        offset = locate(address, size)
        if offset is None:
            raise SimulationError(f"store outside memory at {address:#x} (pc {self.pc:#x})")
        for byte in range(address, address + size):
            self.written.add(("memory", byte))
        self.memory[offset:offset + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")

    def uncached(self, address, size, value):
        word_address = address & ~3
        lane = address & 3
        strobes = ((1 << size) - 1) << lane
        if value is not None:
            data = ((value & ((1 << (8 * size)) - 1)) << (8 * lane)) & MASK
            self.io.append((1, strobes, word_address, data))
        else:
            self.io.append((0, 0, word_address, 0))
        if len(self.io) > IO_ENTRIES:
            raise SimulationError("too many uncached accesses for the expectation file")
        if word_address == TOHOST:
            if value is None:
                raise SimulationError("program reads tohost")
            if size != 4:
                raise SimulationError("tohost takes word stores only")
            self.tohost = value & MASK
            return None
        for base, count, kind in ((SIGNATURE_BASE, SIGNATURE_WORDS, "signature"), (SCRATCH_BASE, SCRATCH_WORDS, "scratch")):
            if base <= word_address < base + 4 * count:
                index = (word_address - base) // 4
                if kind == "signature":
                    old = self.signature.get(index, 0)
                else:
                    old = self.scratch[index]
                if value is None:
                    for byte in range(lane, lane + size):
                        self.note_read((kind, index, byte))
                    return (old >> (8 * lane)) & ((1 << (8 * size)) - 1)
                mask = 0
                for byte in range(4):
                    if strobes >> byte & 1:
                        mask |= 0xFF << (8 * byte)
                        self.written.add((kind, index, byte))
                new = (old & ~mask) | (data & mask)
                if kind == "signature":
                    self.signature[index] = new
                else:
                    self.scratch[index] = new
                return None
        raise SimulationError(f"uncached access to unmapped {address:#x} (pc {self.pc:#x})")

    def step(self):
        pc = self.pc
        if pc & 0x80000000 or locate(pc, 4) is None or pc % 4:
            raise SimulationError(f"fetch from {pc:#x}")
        for byte in range(pc, pc + 4):
            if ("memory", byte) in self.written:
                raise SimulationError(f"fetch from {pc:#x}, which the program wrote")
        if pc not in self.image:
            raise SimulationError(f"fetch from {pc:#x}, outside the image")
        word = int.from_bytes(self.memory[locate(pc, 4):locate(pc, 4) + 4], "little")
        opcode, rd, funct3 = word & 0x7F, (word >> 7) & 0x1F, (word >> 12) & 7
        rs1, rs2, funct7 = (word >> 15) & 0x1F, (word >> 20) & 0x1F, word >> 25
        immediate_i = signed(word) >> 20
        next_pc = pc + 4
        if word == FIXED["ebreak"]:
            self.retired += 1
            return False
        if opcode == 0x37:
            self.write_register(rd, word & 0xFFFFF000)
        elif opcode == 0x17:
            self.write_register(rd, pc + (word & 0xFFFFF000))
        elif opcode == 0x6F:
            offset = (((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1)
            offset = offset - (1 << 21) if offset & (1 << 20) else offset
            self.write_register(rd, pc + 4)
            next_pc = (pc + offset) & MASK
        elif opcode == 0x67 and funct3 == 0:
            target = (self.read_register(rs1) + immediate_i) & MASK & ~1
            self.write_register(rd, pc + 4)
            next_pc = target
        elif opcode == 0x63:
            offset = (((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1)
            offset = offset - (1 << 13) if offset & (1 << 12) else offset
            a, b = self.read_register(rs1), self.read_register(rs2)
            taken = {0: a == b, 1: a != b, 4: signed(a) < signed(b), 5: signed(a) >= signed(b), 6: a < b, 7: a >= b}.get(funct3)
            if taken is None:
                raise SimulationError(f"illegal branch at {pc:#x}")
            if taken:
                next_pc = (pc + offset) & MASK
        elif opcode == 0x03:
            address = (self.read_register(rs1) + immediate_i) & MASK
            size = {0: 1, 1: 2, 2: 4, 4: 1, 5: 2}.get(funct3)
            if size is None:
                raise SimulationError(f"illegal load at {pc:#x}")
            value = self.load(address, size)
            if funct3 in (0, 1) and value >> (8 * size - 1):
                value -= 1 << (8 * size)
            self.write_register(rd, value)
        elif opcode == 0x23:
            immediate_s = (signed(word) >> 25 << 5) | ((word >> 7) & 0x1F)
            address = (self.read_register(rs1) + immediate_s) & MASK
            size = {0: 1, 1: 2, 2: 4}.get(funct3)
            if size is None:
                raise SimulationError(f"illegal store at {pc:#x}")
            self.store(address, size, self.read_register(rs2))
        elif opcode == 0x13:
            a = self.read_register(rs1)
            shift = rs2
            if funct3 == 1 and funct7 == 0:
                value = a << shift
            elif funct3 == 5 and funct7 in (0, 0x20):
                value = (signed(a) >> shift) if funct7 else (a >> shift)
            elif funct3 in (1, 5):
                raise SimulationError(f"illegal shift at {pc:#x}")
            else:
                value = {0: a + immediate_i, 2: int(signed(a) < immediate_i), 3: int(a < (immediate_i & MASK)),
                         4: a ^ immediate_i, 6: a | immediate_i, 7: a & immediate_i}[funct3]
            self.write_register(rd, value)
        elif opcode == 0x33 and funct7 in (0, 0x20):
            a, b = self.read_register(rs1), self.read_register(rs2)
            key = (funct3, funct7)
            results = {(0, 0): a + b, (0, 0x20): a - b, (1, 0): a << (b & 31), (2, 0): int(signed(a) < signed(b)),
                       (3, 0): int(a < b), (4, 0): a ^ b, (5, 0): a >> (b & 31), (5, 0x20): signed(a) >> (b & 31),
                       (6, 0): a | b, (7, 0): a & b}
            if key not in results:
                raise SimulationError(f"illegal operation at {pc:#x}")
            self.write_register(rd, results[key])
        elif opcode == 0x33 and funct7 == 1:
            if self.limit_registers < 32:
                raise SimulationError(f"M instruction at {pc:#x} in a program for the small core")
            a, b = self.read_register(rs1), self.read_register(rs2)
            self.write_register(rd, muldiv(funct3, a, b))
        elif word in (FIXED["fence"], FIXED["fence.i"]):
            pass
        elif opcode == 0x73 and funct3 == 2 and rs1 == 0 and (word >> 20) in COUNTERS.values():
            # the cycle count is not known here: the program only stores it into the cycle words,
            # which the bench checks against its own count
            counter = word >> 20
            value = {0xC02: self.retired, 0xC82: self.retired >> 32}.get(counter, 0)
            self.write_register(rd, value)
        else:
            raise SimulationError(f"unsupported instruction {word:#010x} at {pc:#x}")
        self.retired += 1
        self.pc = next_pc
        return True

    def run(self, limit=2_000_000):
        while self.step():
            if self.retired > limit:
                raise SimulationError("program does not reach ebreak")
        stale = self.read_first & self.written
        if stale:
            raise SimulationError(f"program reads {len(stale)} bytes that it writes later, so a rerun after reset differs "
                                  f"(first: {sorted(stale, key=str)[0]})")


def muldiv(funct3, a, b):
    sa, sb = signed(a), signed(b)
    if funct3 == 0:
        return a * b
    if funct3 == 1:
        return (sa * sb) >> 32
    if funct3 == 2:
        return (sa * b) >> 32
    if funct3 == 3:
        return (a * b) >> 32
    if funct3 == 4:
        if b == 0:
            return MASK
        if sa == -(1 << 31) and sb == -1:
            return a
        quotient = abs(sa) // abs(sb)
        return -quotient if (sa < 0) != (sb < 0) else quotient
    if funct3 == 5:
        return MASK if b == 0 else a // b
    if funct3 == 6:
        if b == 0:
            return a
        if sa == -(1 << 31) and sb == -1:
            return 0
        remainder = abs(sa) % abs(sb)
        return -remainder if sa < 0 else remainder
    return a if b == 0 else a % b


# programs

SIGNATURE_REGISTER = "gp"


class Signature:
    """stores results to consecutive signature words through gp"""

    def __init__(self, program):
        self.program = program
        self.offset = 0
        self.count = 0
        program(f"li {SIGNATURE_REGISTER}, {SIGNATURE_BASE:#x}")

    def __call__(self, register):
        if self.offset > 2040:
            self.program(f"addi {SIGNATURE_REGISTER}, {SIGNATURE_REGISTER}, {self.offset}")
            self.offset = 0
        self.program(f"sw {register}, {self.offset}({SIGNATURE_REGISTER})")
        self.offset += 4
        self.count += 1


def finish(program):
    program("li a0, 1", f"li a1, {TOHOST:#x}", "sw a0, 0(a1)", "ebreak")


ALU_PAIRS = [(0, 0), (1, 1), (1, MASK), (MASK, 1), (0x7FFFFFFF, 1), (0x80000000, MASK), (0x80000000, 0x7FFFFFFF),
             (0x7FFFFFFF, 0x80000000), (0x12345678, 4), (0xFEDCBA98, 31), (0x80000001, 33), (0xDEADBEEF, 0xDEADBEEF),
             (5, 0xFFFFFFFB)]
IMMEDIATE_VALUES = [0, 1, MASK, 0x7FFFFFFF, 0x80000000, 0x12345678, 0xFFFFF800]
IMMEDIATE_CASES = [0, 1, -1, 2047, -2048, 0x555, -0x556]
MULDIV_PAIRS = [(0, 0), (7, 3), (-7 & MASK, 3), (7, -3 & MASK), (-7 & MASK, -3 & MASK), (0x80000000, MASK),
                (0x80000000, 1), (5, 0), (-5 & MASK, 0), (0x80000000, 0), (MASK, MASK), (0x7FFFFFFF, 0x7FFFFFFF),
                (0x12345678, 0x9ABCDEF0), (0x80000000, 0x80000000), (0xFFFF0000, 0x0000FFFF)]

DATA_BASE = 0x6000
TABLE_BASE = 0x4000


def arithmetic(small):
    program = Program("arithmetic_small" if small else "arithmetic", small)
    count = 16 if small else 32
    program(".org 0", "start:")
    signature = Signature(program)
    program(f"li tp, {SCRATCH_BASE:#x}", f"li s0, {DATA_BASE:#x}")

    # register file walk
    walk = [number for number in range(1, count) if number != 3]
    for flip in (0, MASK):
        for number in walk:
            program(f"li x{number}, {(0x01010101 * number ^ 0x5A000000 ^ flip) & MASK:#x}")
        for number in walk:
            signature(f"x{number}")
    signature("gp")
    program("addi zero, zero, 123", "lui zero, 0xABCDE")
    signature("zero")
    program(f"li tp, {SCRATCH_BASE:#x}", f"li s0, {DATA_BASE:#x}")

    # register-register operations
    for operation in ("add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and"):
        for a, b in ALU_PAIRS:
            program(f"li a0, {a:#x}", f"li a1, {b:#x}", f"{operation} a2, a0, a1")
            signature("a2")
        program(f"li a0, {0x87654321:#x}", f"{operation} a0, a0, a0")
        signature("a0")

    # immediate operations
    for operation in ("addi", "slti", "sltiu", "xori", "ori", "andi"):
        for index, immediate in enumerate(IMMEDIATE_CASES):
            value = IMMEDIATE_VALUES[(index + len(operation)) % len(IMMEDIATE_VALUES)]
            program(f"li a0, {value:#x}", f"{operation} a2, a0, {immediate}")
            signature("a2")
    for operation in ("slli", "srli", "srai"):
        for value in (0x80000001, 0x7FFFFFF0, MASK):
            for amount in (0, 1, 4, 31):
                program(f"li a0, {value:#x}", f"{operation} a2, a0, {amount}")
                signature("a2")
    for upper in (0, 1, 0x12345, 0x80000, 0xFFFFF):
        program(f"lui a2, {upper:#x}")
        signature("a2")
    for upper in (0, 1, 0xFFFFF):
        program(f"auipc a2, {upper:#x}")
        signature("a2")

    # back-to-back dependencies
    program("li a0, 3", "add a1, a0, a0", "add a2, a1, a0", "sub a3, a2, a1", "xor a4, a3, a2", "sll a5, a4, a0")
    for register in ("a1", "a2", "a3", "a4", "a5"):
        signature(register)

    # branches, taken and not taken
    for operation in BRANCHES:
        for a, b in [(0, 0), (1, MASK), (MASK, 1), (0x80000000, 0x7FFFFFFF), (5, 5), (0x7FFFFFFF, 0x80000000), (2, 3)]:
            taken = program.label("taken")
            program(f"li a0, {a:#x}", f"li a1, {b:#x}", "li a2, 1", f"{operation} a0, a1, {taken}", "li a2, 2", f"{taken}:")
            signature("a2")
    loop = program.label("loop")
    program("li a0, 10", "li a1, 0", f"{loop}:", "add a1, a1, a0", "addi a0, a0, -1", f"bnez a0, {loop}")
    signature("a1")
    far, back, onward = program.label("far"), program.label("back"), program.label("onward")
    program("li a2, 7", f"beq zero, zero, {far}", "li a2, 8", f"{back}:")
    signature("a2")
    program(f"j {onward}", f".fill 900, {FIXED['ebreak']:#x}", f"{far}:", "li a2, 9", f"beq zero, zero, {back}", f"{onward}:")

    # jumps and links
    target = program.label("target")
    after = program.label("after")
    program(f"jal ra, {target}", f"{after}:")
    signature("ra")
    signature("a3")
    jalr_target = program.label("jalr_target")
    program(f"la a4, {jalr_target}", "addi a4, a4, 1", "li a3, 0", "jalr a5, 0(a4)", "li a3, 99", f"{jalr_target}:")
    signature("a5")
    signature("a3")
    same = program.label("same")
    program(f"la a4, {same}", "jalr a4, 0(a4)", "li a3, 98", f"{same}:")
    signature("a4")
    program("jal distant", "mv a2, a0")
    signature("a2")

    # loads and stores, cacheable and uncached
    for base in ("s0", "tp"):
        program(f"li a0, {0x8070FF01:#x}", f"sw a0, 0({base})", f"li a0, {0x7F80017F:#x}", f"sw a0, 4({base})")
        for offset in range(8):
            for operation in ("lb", "lbu"):
                program(f"{operation} a2, {offset}({base})")
                signature("a2")
        for offset in (0, 2, 4, 6):
            for operation in ("lh", "lhu"):
                program(f"{operation} a2, {offset}({base})")
                signature("a2")
        program(f"lw a2, 4({base})", f"addi {base}, {base}, 16", f"lw a3, -12({base})", f"addi {base}, {base}, -16")
        signature("a2")
        signature("a3")
        program(f"sw zero, 8({base})", f"li a0, {0x11223344:#x}")
        for offset in range(4):
            program(f"sb a0, {8 + offset}({base})", "srli a0, a0, 8")
        program(f"lw a2, 8({base})")
        signature("a2")
        program(f"li a0, {0xCAFEF00D:#x}", f"sh a0, 12({base})", "srli a0, a0, 16", f"sh a0, 14({base})", f"lw a2, 12({base})")
        signature("a2")
        program(f"li a0, {0xA5:#x}", f"sb a0, 13({base})", f"li a0, {0xBEEF:#x}", f"sh a0, 14({base})", f"lw a2, 12({base})")
        signature("a2")
        program(f"lw a2, 0({base})", "add a3, a2, a2", f"sw a3, 20({base})", f"lhu a4, 22({base})", "addi a4, a4, 1")
        signature("a3")
        signature("a4")

    # results used at once as base, branch operand or jump target
    program("la s1, pointer_first", "lw a0, 0(s1)", "lw a0, 0(a0)", "lw a0, 0(a0)")
    signature("a0")
    program("lw a0, 12(s1)", "sw a0, 0(a0)", "lw a2, 0(a0)")
    signature("a2")
    for operation, register in (("bnez", "a0"), ("beqz", "a0")):
        taken = program.label("taken")
        program("lw a0, 16(s1)", "li a2, 1", f"{operation} {register}, {taken}", "li a2, 2", f"{taken}:")
        signature("a2")
    taken = program.label("taken")
    program("lw a0, 16(s1)", "lw a1, 16(s1)", "li a2, 1", f"beq a0, a1, {taken}", "li a2, 2", f"{taken}:")
    signature("a2")
    program("lw t0, 20(s1)", "jalr ra, 0(t0)")
    signature("a3")
    program("addi t0, s1, 16", "lw t0, 4(t0)", "jalr ra, 0(t0)")
    signature("a3")
    program("li a3, 0", "lw t1, 20(s1)", "addi t0, t1, 8", "jalr ra, -8(t0)")
    signature("a3")
    taken = program.label("taken")
    program("lw a0, 32(tp)", "li a2, 1", f"bnez a0, {taken}", "li a2, 2", f"{taken}:")
    signature("a2")
    program("fence", "fence.i")

    if not small:
        for operation in ("mul", "mulh", "mulhsu", "mulhu", "div", "divu", "rem", "remu"):
            for a, b in MULDIV_PAIRS:
                program(f"li a0, {a:#x}", f"li a1, {b:#x}", f"{operation} a2, a0, a1")
                signature("a2")
        program("li t3, 1234567", "li t4, -89", "mul t5, t3, t4", "div t6, t5, t4", "rem s2, t5, t3", "mulhu s3, t5, t5",
                "add s4, t6, s2", "divu s5, s3, t4", "mul s6, s5, s5")
        for register in ("t5", "t6", "s2", "s3", "s4", "s5", "s6"):
            signature(register)
        taken = program.label("taken")
        program("la s1, pointer_first", "li a1, 4", "mul a0, a1, a1", "add a0, a0, s1", "lw a2, -4(a0)",
                "li a1, 20", "divu a0, a1, a1", "slli a0, a0, 2", "add a0, a0, s1", "lw t0, 16(a0)", "jalr ra, 0(t0)",
                "li a1, 3", "rem a0, a1, a1", "li a2, 1", f"beqz a0, {taken}", "li a2, 2", f"{taken}:")
        signature("a2")
        signature("a3")

    finish(program)

    program(f"{target}:", "li a3, 77", "ret")
    program("pointer_target:", "li a3, 0x3C3", "ret")
    program(f".org {TABLE_BASE:#x}", "pointer_first:", ".word pointer_second", "pointer_second:", ".word pointer_third",
            "pointer_third:", f".word {0x12345678:#x}", f".word {DATA_BASE + 0x100:#x}", ".word 0", ".word pointer_target")
    program(".org 0x1F000", "distant:", "li a0, 0x5A5", "ret")
    return program


CONFLICT_LINES = [0x8000, 0x7FFF9000, 0xA000, 0x7FFFB000]
WALK_BASE = 0x10000
WALK_LINES = 768


def caches(small):
    program = Program("caches", small)
    program(".org 0", "start:")
    signature = Signature(program)
    program(f"li tp, {SCRATCH_BASE:#x}")

    # instruction fetch conflicts in one set
    loop = program.label("fetch")
    program("li a0, 0", "li s1, 6", f"{loop}:", "call conflict_a", "call conflict_b", "la t0, conflict_c",
            "jalr ra, 0(t0)", "addi s1, s1, -1", f"bnez s1, {loop}")
    signature("a0")

    # four lines in one set, dirty evictions and re-reads
    for line_index, line in enumerate(CONFLICT_LINES):
        program(f"li s0, {line:#x}")
        for word in range(4):
            program(f"li a1, {(0x10000000 * (line_index + 1) + 0x01010101 * word) & MASK:#x}", f"sw a1, {4 * word}(s0)")
    for line in CONFLICT_LINES:
        program(f"li s0, {line:#x}")
        for word in range(4):
            program(f"lw a2, {4 * word}(s0)")
            signature("a2")

    # partial writes merged into a line that is then evicted
    program(f"li s0, {CONFLICT_LINES[0]:#x}", "li a1, 0xEE", "sb a1, 1(s0)", "li a1, 0x7788", "sh a1, 6(s0)",
            "li a1, -1", "sb a1, 11(s0)", "sh a1, 12(s0)")
    for line in CONFLICT_LINES[2:]:
        program(f"li s1, {line:#x}", "lw a2, 0(s1)", "sw a2, 4(s1)")
    for word in range(4):
        program(f"lw a2, {4 * word}(s0)")
        signature("a2")

    # data walk over more lines than the cache holds
    first = program.label("walk_write")
    second = program.label("walk_read")
    program(f"li s0, {WALK_BASE:#x}", f"li s1, {WALK_LINES}", "li a1, 0x13579BDF", f"{first}:",
            "sw a1, 0(s0)", "sw s1, 8(s0)", "slli a2, a1, 1", "srli a3, a1, 31", "or a1, a2, a3", "xori a1, a1, 0x5A5",
            "addi s0, s0, 16", "addi s1, s1, -1", f"bnez s1, {first}")
    program(f"li s0, {WALK_BASE:#x}", f"li s1, {WALK_LINES}", "li a4, 0", "li a5, 0", f"{second}:",
            "lw a2, 0(s0)", "lw a3, 8(s0)", "add a4, a4, a2", "xor a5, a5, a3", "slli a3, a4, 3", "srli a2, a4, 29",
            "or a4, a2, a3", "addi s0, s0, 16", "addi s1, s1, -1", f"bnez s1, {second}")
    signature("a4")
    signature("a5")
    program(f"li s0, {WALK_BASE:#x}", "lw a2, 0(s0)", f"li s1, {WALK_BASE + 16 * (WALK_LINES - 1):#x}", "lw a3, 8(s1)")
    signature("a2")
    signature("a3")

    # uncached loads and stores around cached traffic
    program(f"li s0, {CONFLICT_LINES[1]:#x}", "li a1, 0x2468", "sw a1, 32(tp)", "lw a2, 32(tp)", "sh a1, 38(tp)",
            "lb a3, 36(tp)", "lhu a4, 38(tp)", "lw a5, 0(s0)", "sb a5, 40(tp)", "lw a1, 40(tp)")
    for register in ("a2", "a3", "a4", "a5", "a1"):
        signature(register)
    program("lw a2, 2000(tp)", "lbu a3, 2001(tp)", "lh a4, 2002(tp)")
    for register in ("a2", "a3", "a4"):
        signature(register)

    program("fence", "fence.i")
    finish(program)

    for name, address, step in (("conflict_a", 0x1000, 1), ("conflict_b", 0x2000, 16), ("conflict_c", 0x7FFFF000, 256)):
        program(f".org {address:#x}", f"{name}:", f"addi a0, a0, {step}", "ret")
    program.minimum = {"writebacks": 4, "rereads": 2, "code_refetches": 2}
    return program


SORT_WORDS = 48
CRC_BYTES = 4 * SORT_WORDS
MATRIX = 5


def workload(small):
    program = Program("workload_small" if small else "workload", small)
    program(".org 0", "start:")
    signature = Signature(program)
    program(f"li sp, {0x7FF0:#x}", "li t1, 0", "li t2, 0")

    # array from a linear congruential sequence
    fill = program.label("fill")
    program(f"li s0, {DATA_BASE:#x}", f"li s1, {SORT_WORDS}", "li a0, 12345", f"li a2, {1103515245:#x}",
            f"{fill}:", "mv a1, a2", "call multiply", "addi a0, a0, 1013", "sw a0, 0(s0)", "addi s0, s0, 4",
            "addi s1, s1, -1", f"bnez s1, {fill}")

    # insertion sort, signed
    outer, inner, place, done = (program.label(stem) for stem in ("outer", "inner", "place", "sorted"))
    program(f"li s0, {DATA_BASE:#x}", "li s1, 1", f"li t0, {SORT_WORDS}",
            f"{outer}:", f"bge s1, t0, {done}", "slli a3, s1, 2", "add a3, a3, s0", "lw a4, 0(a3)",
            f"{inner}:", f"beq a3, s0, {place}", "lw a5, -4(a3)", f"bge a4, a5, {place}", "sw a5, 0(a3)",
            "addi a3, a3, -4", f"j {inner}",
            f"{place}:", "sw a4, 0(a3)", "addi s1, s1, 1", f"j {outer}", f"{done}:")
    checksum = program.label("checksum")
    program(f"li s0, {DATA_BASE:#x}", f"li s1, {SORT_WORDS}", "li a4, 0", f"{checksum}:", "lw a5, 0(s0)",
            "xor a4, a4, a5", "slli a5, a4, 5", "srli a4, a4, 27", "or a4, a4, a5", "addi s0, s0, 4",
            "addi s1, s1, -1", f"bnez s1, {checksum}")
    signature("a4")
    program(f"li s0, {DATA_BASE:#x}", "lw a2, 0(s0)", f"lw a3, {4 * (SORT_WORDS - 1)}(s0)")
    signature("a2")
    signature("a3")

    # bitwise crc-32 over the sorted bytes
    byte_loop, bit_loop, no_xor = (program.label(stem) for stem in ("byte", "bit", "noxor"))
    program(f"li s0, {DATA_BASE:#x}", f"li s1, {CRC_BYTES}", "li a4, -1", f"li t1, {0xEDB88320:#x}",
            f"{byte_loop}:", "lbu a5, 0(s0)", "xor a4, a4, a5", "li t2, 8",
            f"{bit_loop}:", "andi a5, a4, 1", "srli a4, a4, 1", f"beqz a5, {no_xor}", "xor a4, a4, t1",
            f"{no_xor}:", "addi t2, t2, -1", f"bnez t2, {bit_loop}",
            "addi s0, s0, 1", "addi s1, s1, -1", f"bnez s1, {byte_loop}", "not a4, a4")
    signature("a4")

    # small matrix product
    matrix_a, matrix_b, matrix_c = DATA_BASE + 0x400, DATA_BASE + 0x500, DATA_BASE + 0x600
    init = program.label("init")
    program(f"li s0, {matrix_a:#x}", f"li s1, {2 * MATRIX * MATRIX}", "li a0, 3", f"{init}:", "sw a0, 0(s0)",
            "slli a1, a0, 2", "xor a0, a0, a1", "andi a0, a0, 255", "addi a0, a0, -100", "addi s0, s0, 4",
            "addi s1, s1, -1", f"bnez s1, {init}")
    row, column, term = (program.label(stem) for stem in ("row", "column", "term"))
    program("li t0, 0", f"{row}:", "li s1, 0", f"{column}:", "li a4, 0", "li t2, 0", f"{term}:")
    row_register = "t0"
    program(f"li a5, {MATRIX}", f"mv a0, {row_register}", "mv a1, a5", "call multiply", "add a0, a0, t2", "slli a0, a0, 2",
            f"li a3, {matrix_a:#x}", "add a3, a3, a0", "lw a0, 0(a3)",
            f"li a1, {MATRIX}", "mv a3, a0", "mv a0, t2", "call multiply", "add a0, a0, s1", "slli a0, a0, 2",
            f"li a5, {matrix_b:#x}", "add a5, a5, a0", "lw a1, 0(a5)", "mv a0, a3", "call multiply", "add a4, a4, a0",
            "addi t2, t2, 1", f"li a5, {MATRIX}", f"bne t2, a5, {term}",
            f"mv a0, {row_register}", f"li a1, {MATRIX}", "call multiply", "add a0, a0, s1", "slli a0, a0, 2",
            f"li a5, {matrix_c:#x}", "add a5, a5, a0", "sw a4, 0(a5)",
            "addi s1, s1, 1", f"li a5, {MATRIX}", f"bne s1, a5, {column}",
            f"addi {row_register}, {row_register}, 1", f"bne {row_register}, a5, {row}")
    total = program.label("total")
    program(f"li s0, {matrix_c:#x}", f"li s1, {MATRIX * MATRIX}", "li a4, 0", f"{total}:", "lw a5, 0(s0)",
            "add a4, a4, a5", "slli a5, a4, 7", "srli a4, a4, 25", "or a4, a4, a5", "addi s0, s0, 4",
            "addi s1, s1, -1", f"bnez s1, {total}")
    signature("a4")
    program(f"li s0, {matrix_c:#x}", "lw a2, 0(s0)", f"lw a3, {4 * (MATRIX * MATRIX - 1)}(s0)")
    signature("a2")
    signature("a3")

    # recursion through the stack
    program("li a0, 11", "call fibonacci")
    signature("a0")
    finish(program)

    # a0 = a0 * a1 (low word)
    if small:
        loop, skip = program.label("multiply"), program.label("skip")
        program("multiply:", "addi sp, sp, -8", "sw t1, 0(sp)", "sw t2, 4(sp)", "li t1, 0",
                f"{loop}:", "andi t2, a1, 1", f"beqz t2, {skip}", "add t1, t1, a0",
                f"{skip}:", "slli a0, a0, 1", "srli a1, a1, 1", f"bnez a1, {loop}",
                "mv a0, t1", "lw t1, 0(sp)", "lw t2, 4(sp)", "addi sp, sp, 8", "ret")
    else:
        program("multiply:", "mul a0, a0, a1", "ret")

    base_case = program.label("base")
    program("fibonacci:", "li a5, 2", f"blt a0, a5, {base_case}", "addi sp, sp, -12", "sw ra, 0(sp)", "sw a0, 4(sp)",
            "addi a0, a0, -1", "call fibonacci", "sw a0, 8(sp)", "lw a0, 4(sp)", "addi a0, a0, -2", "call fibonacci",
            "lw a5, 8(sp)", "add a0, a0, a5", "lw ra, 0(sp)", "addi sp, sp, 12", f"{base_case}:", "ret")
    return program


def counters():
    """instret after every kind of instruction and stall, and cycle reads for the bench to bound"""
    program = Program("counters", False)
    program(".org 0", "start:")
    signature = Signature(program)
    program("rdinstret a0", "rdinstreth a1", "rdcycleh a2", "rdcycle s2")
    for register in ("a0", "a1", "a2"):
        signature(register)

    # back to back, and the result used at once and one instruction later
    program("rdinstret a0", "rdinstret a1", "rdinstret a2", "addi a3, a2, 100", "add a4, a3, a2", "rdinstret a5",
            "nop", "sub a6, a5, a0")
    for register in ("a0", "a1", "a2", "a3", "a4", "a5", "a6"):
        signature(register)

    # a taken loop, a call into a line that misses, and a result as a branch operand
    program("li t0, 21", "rdcycle s3", "count:", "addi t0, t0, -1", "bnez t0, count", "rdinstret a0",
            "call far", "rdinstret a2", "rdinstret t1", "beq t1, a2, skip", "addi a2, a2, 1", "skip:")
    for register in ("a0", "a1", "a2"):
        signature(register)

    # multiply, divide, a data cache miss, an uncached load and a fence
    program(f"li s0, {DATA_BASE:#x}", f"li tp, {SCRATCH_BASE:#x}", "li t0, 12345", "li t1, 678",
            "mul t2, t0, t1", "rdinstret a0", "div t2, t2, t1", "rdinstret a1", "lw t3, 0(s0)", "rdinstret a2",
            "lw t4, 4(tp)", "rdinstret a3", "fence", "rdinstret a4", "rdcycle s4", "rdinstreth a5", "rdcycleh a6")
    for register in ("t2", "a0", "a1", "a2", "a3", "a4", "a5", "a6"):
        signature(register)

    # cycle reads last, in the order they were taken
    program.cycle_first = signature.count
    for register in ("s2", "s3", "s4"):
        signature(register)
    program("rdcycle s5")
    signature("s5")
    program.cycle_words = signature.count - program.cycle_first
    finish(program)

    program(".org 0x3000", "far:", "rdinstret a1", "ret")
    program(f".org {DATA_BASE:#x}", ".word 0x600DF00D, 0x0BADCAFE")
    return program


PROGRAMS = [arithmetic(False), arithmetic(True), caches(True), workload(False), workload(True), counters()]


def build(program):
    words, symbols, registers, uses_muldiv = assemble(program.text())
    high = any(number >= 16 for number in registers)
    if program.small and (high or uses_muldiv):
        raise AssemblyError(f"{program.name} is meant for the small core but uses x16-x31 or M instructions")
    machine = Machine(words, 16 if program.small else 32)
    machine.run()
    if machine.tohost != 1:
        raise SimulationError(f"{program.name} ends with tohost {machine.tohost}")
    count = max(machine.signature, default=-1) + 1
    if sorted(machine.signature) != list(range(count)):
        raise SimulationError(f"{program.name} leaves holes in its signature")
    if count > IO_OFFSET - SIGNATURE_OFFSET:
        raise SimulationError(f"{program.name} has too many signature words")
    text_end = max(address for address in words if address < HIGH_WINDOW[0]) + 4
    header = [MAGIC, (FLAG_MULDIV if uses_muldiv else 0) | (FLAG_HIGH_REGISTERS if high else 0), count, len(machine.io),
              machine.retired, machine.tohost, 0, text_end, program.minimum["writebacks"], program.minimum["rereads"],
              program.minimum["code_refetches"]]
    expect = {index: value for index, value in enumerate(header)}
    if program.cycle_words:
        expect |= {11: program.cycle_first, 12: program.cycle_words}
    expect |= {SIGNATURE_OFFSET + index: value for index, value in machine.signature.items()}
    for index, (write, strobes, address, data) in enumerate(machine.io):
        base = IO_OFFSET + 3 * index
        expect |= {base: write | (strobes << 4), base + 1: address, base + 2: data}
    return words, expect, symbols, machine


def hex_text(program, what, words_by_index):
    lines = [f"// generated by tests/cases/core/tb/programs/gen.py: {what} of program {program.name}; do not edit"]
    expected = None
    for index in sorted(words_by_index):
        if index != expected:
            lines.append(f"@{index:x}")
        lines.append(f"{words_by_index[index]:08x}")
        expected = index + 1
    return "\n".join(lines) + "\n"


def listing(words, symbols):
    names = {}
    for name, address in symbols.items():
        names.setdefault(address, []).append(name)
    return "\n".join(f"{address:08x}: {words[address]:08x}  {' '.join(names.get(address, []))}" for address in sorted(words)) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent)
    parser.add_argument("--listing", type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for program in PROGRAMS:
        try:
            words, expect, symbols, machine = build(program)
        except (AssemblyError, SimulationError) as error:
            sys.exit(f"{program.name}: {error}")
        image = {locate(address, 4) // 4: word for address, word in words.items()}
        (arguments.out / f"{program.name}.hex").write_text(hex_text(program, "memory image", image))
        (arguments.out / f"{program.name}.expect.hex").write_text(hex_text(program, "expected results", expect))
        if arguments.listing:
            arguments.listing.mkdir(parents=True, exist_ok=True)
            (arguments.listing / f"{program.name}.lst").write_text(listing(words, symbols))
        print(f"{program.name}: {len(words)} words, {machine.retired} instructions, {len(machine.signature)} signature words, "
              f"{len(machine.io)} uncached accesses")


if __name__ == "__main__":
    main()
