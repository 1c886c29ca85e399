#!/usr/bin/env python3
"""Expected memory image of the chip test programs from an RV32IM model"""

import argparse
import sys

MASK = 0xFFFFFFFF
BOOT_BASE = 0x0001_0000
BOOT_STRIDE = 0x1000
SHARED = (0x0002_0000, 0x8002_0000)
SHARED_SIZE = 0x4000
PRIVATE = (0x0004_0000, 0x8004_0000)
PRIVATE_STRIDE = 0x1000
STEP_LIMIT = 2_000_000
UNKNOWN = None


def background(address):
    """Contents of a word never written, the same rule as the testbench."""
    return ((address ^ 0xA5A5A5A5) * 0x9E3779B1) & MASK


def signed(value):
    return value - (1 << 32) if value & 0x8000_0000 else value


def boot_address(hart):
    return BOOT_BASE + hart * BOOT_STRIDE


class ProgramError(Exception):
    pass


class Hart:
    def __init__(self, hart, image, home=None, nslice=1):
        self.hart = hart
        self.image = image
        self.words = {}
        self.written = set()
        self.x = [0] * 32
        self.pc = boot_address(hart)
        # With a home slice the event counters exist. Every store is one word
        # write, so the count of own-line writes (hpmcounter5) is known here,
        # while the other three depend on cache state and are left unknown.
        self.home = home
        self.nslice = nslice
        self.own_writes = 0
        self.unknown = set()
        self.unknown_words = set()
        private = [(base + hart * PRIVATE_STRIDE, PRIVATE_STRIDE) for base in PRIVATE]
        self.readable = [(self.pc, BOOT_STRIDE)] + [(base, SHARED_SIZE) for base in SHARED] + private
        self.writable = private

    # Memory with access rules
    def inside(self, regions, address):
        return any(base <= address < base + size for base, size in regions)

    def word(self, address):
        address &= ~3
        if address in self.words:
            return self.words[address]
        return self.image.get(address, background(address))

    def load(self, address, size):
        if address % size:
            raise ProgramError(f"misaligned {size}-byte load at {address:08x}")
        if not self.inside(self.readable, address):
            raise ProgramError(f"load from {address:08x} outside the hart's regions")
        shift = 8 * (address & 3)
        return (self.word(address) >> shift) & ((1 << (8 * size)) - 1)

    def store(self, address, size, value, unknown=False):
        if address % size:
            raise ProgramError(f"misaligned {size}-byte store at {address:08x}")
        if not self.inside(self.writable, address):
            raise ProgramError(f"store to {address:08x} outside the hart's regions")
        shift = 8 * (address & 3)
        mask = ((1 << (8 * size)) - 1) << shift
        word = address & ~3
        self.words[word] = (self.word(word) & ~mask) | ((value << shift) & mask)
        self.written.add(word)
        if unknown:
            self.unknown_words.add(word)
        elif size == 4:
            self.unknown_words.discard(word)
        if self.home is not None and (address >> 4) % self.nslice == self.home:
            self.own_writes += 1

    def fetch(self):
        offset = self.pc - boot_address(self.hart)
        if offset < 0 or offset >= BOOT_STRIDE or self.pc & 3:
            raise ProgramError(f"fetch at {self.pc:08x} outside the hart's code")
        return self.word(self.pc)

    # Execution
    def run(self):
        for _ in range(STEP_LIMIT):
            if not self.step():
                return
        raise ProgramError(f"no ecall within {STEP_LIMIT} instructions")

    def step(self):
        instruction = self.fetch()
        opcode = instruction & 0x7F
        rd = (instruction >> 7) & 31
        funct3 = (instruction >> 12) & 7
        rs1 = self.x[(instruction >> 15) & 31]
        rs2 = self.x[(instruction >> 20) & 31]
        funct7 = instruction >> 25
        imm_i = signed(instruction) >> 20
        imm_s = (signed(instruction) >> 25 << 5) | ((instruction >> 7) & 31)
        imm_b = ((signed(instruction) >> 31 << 12) | ((instruction >> 7) & 1) << 11
                 | ((instruction >> 25) & 0x3F) << 5 | ((instruction >> 8) & 15) << 1)
        imm_u = instruction & 0xFFFFF000
        imm_j = ((signed(instruction) >> 31 << 20) | ((instruction >> 12) & 0xFF) << 12
                 | ((instruction >> 20) & 1) << 11 | ((instruction >> 21) & 0x3FF) << 1)
        next_pc = (self.pc + 4) & MASK
        result = None
        unknown_rs1 = (instruction >> 15) & 31 in self.unknown
        unknown_rs2 = (instruction >> 20) & 31 in self.unknown
        unknown = False
        if unknown_rs1 and opcode in (0x67, 0x63, 0x03, 0x23):
            raise ProgramError(f"event count used as an address or condition at {self.pc:08x}")
        if unknown_rs2 and opcode == 0x63:
            raise ProgramError(f"event count used as a condition at {self.pc:08x}")

        if opcode == 0x37:
            result = imm_u
        elif opcode == 0x17:
            result = (self.pc + imm_u) & MASK
        elif opcode == 0x6F:
            result = next_pc
            next_pc = (self.pc + imm_j) & MASK
        elif opcode == 0x67 and funct3 == 0:
            result = next_pc
            next_pc = (rs1 + imm_i) & ~1 & MASK
        elif opcode == 0x63:
            taken = {
                0: rs1 == rs2,
                1: rs1 != rs2,
                4: signed(rs1) < signed(rs2),
                5: signed(rs1) >= signed(rs2),
                6: rs1 < rs2,
                7: rs1 >= rs2,
            }.get(funct3)
            if taken is None:
                raise ProgramError(f"illegal branch {instruction:08x} at {self.pc:08x}")
            if taken:
                next_pc = (self.pc + imm_b) & MASK
        elif opcode == 0x03:
            address = (rs1 + imm_i) & MASK
            size = {0: 1, 1: 2, 2: 4, 4: 1, 5: 2}.get(funct3)
            if size is None:
                raise ProgramError(f"illegal load {instruction:08x} at {self.pc:08x}")
            result = self.load(address, size)
            if funct3 < 4 and size < 4 and result >> (8 * size - 1):
                result = (result - (1 << (8 * size))) & MASK
            unknown = address & ~3 in self.unknown_words
        elif opcode == 0x23:
            size = {0: 1, 1: 2, 2: 4}.get(funct3)
            if size is None:
                raise ProgramError(f"illegal store {instruction:08x} at {self.pc:08x}")
            self.store((rs1 + imm_s) & MASK, size, rs2, unknown_rs2)
        elif opcode == 0x13:
            shamt = (instruction >> 20) & 31
            if funct3 == 1 and funct7 == 0:
                result = (rs1 << shamt) & MASK
            elif funct3 == 5 and funct7 == 0:
                result = rs1 >> shamt
            elif funct3 == 5 and funct7 == 0x20:
                result = (signed(rs1) >> shamt) & MASK
            elif funct3 in (1, 5):
                raise ProgramError(f"illegal shift {instruction:08x} at {self.pc:08x}")
            else:
                result = self.alu(funct3, 0, rs1, imm_i & MASK)
            unknown = unknown_rs1
        elif opcode == 0x33 and funct7 in (0, 0x20):
            if funct7 == 0x20 and funct3 not in (0, 5):
                raise ProgramError(f"illegal operation {instruction:08x} at {self.pc:08x}")
            result = self.alu(funct3, funct7, rs1, rs2)
            unknown = unknown_rs1 or unknown_rs2
        elif opcode == 0x33 and funct7 == 1:
            result = self.muldiv(funct3, rs1, rs2)
            unknown = unknown_rs1 or unknown_rs2
        elif opcode == 0x0F:
            pass
        elif opcode == 0x73 and funct3 == 2 and (instruction >> 15) & 31 == 0 and self.home is not None:
            # csrr of an event counter
            csr = instruction >> 20
            if csr == 0xC05:
                result = self.own_writes & MASK
            elif csr in (0xC03, 0xC04, 0xC06):
                result = 0
                unknown = True
            else:
                raise ProgramError(f"unsupported CSR {csr:03x} at {self.pc:08x}")
        elif instruction in (0x00000073, 0x00100073):
            return False
        else:
            raise ProgramError(f"unsupported instruction {instruction:08x} at {self.pc:08x}")

        if rd and result is not None:
            self.x[rd] = result & MASK
            if unknown:
                self.unknown.add(rd)
            else:
                self.unknown.discard(rd)
        self.pc = next_pc
        return True

    @staticmethod
    def alu(funct3, funct7, a, b):
        if funct3 == 0:
            return a - b if funct7 == 0x20 else a + b
        if funct3 == 1:
            return a << (b & 31)
        if funct3 == 2:
            return int(signed(a) < signed(b))
        if funct3 == 3:
            return int(a < b)
        if funct3 == 4:
            return a ^ b
        if funct3 == 5:
            return (signed(a) >> (b & 31)) if funct7 == 0x20 else a >> (b & 31)
        if funct3 == 6:
            return a | b
        return a & b

    @staticmethod
    def muldiv(funct3, a, b):
        if funct3 == 0:
            return a * b
        if funct3 == 1:
            return (signed(a) * signed(b)) >> 32
        if funct3 == 2:
            return (signed(a) * b) >> 32
        if funct3 == 3:
            return (a * b) >> 32
        if funct3 in (4, 6):
            if b == 0:
                return MASK if funct3 == 4 else a
            if a == 0x8000_0000 and b == MASK:
                return a if funct3 == 4 else 0
            quotient = abs(signed(a)) // abs(signed(b))
            if (signed(a) < 0) != (signed(b) < 0):
                quotient = -quotient
            return quotient if funct3 == 4 else signed(a) - quotient * signed(b)
        if b == 0:
            return MASK if funct3 == 5 else a
        return a // b if funct3 == 5 else a % b


def read_words(path):
    """Address and word pairs; a word of x's may hold any value."""
    words = {}
    try:
        stream = open(path)
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise SystemExit(f"{path}:{number}: expected an address and a word")
            if fields[1] == "xxxxxxxx":
                words[int(fields[0], 16)] = UNKNOWN
            else:
                words[int(fields[0], 16)] = int(fields[1], 16)
    return words


def write_words(path, words):
    with open(path, "w") as stream:
        for address in sorted(words):
            value = words[address]
            stream.write(f"{address:08x} {'xxxxxxxx' if value is UNKNOWN else f'{value:08x}'}\n")


def command_image(arguments):
    """Memory image and boot addresses from the assembled programs."""
    image = {}
    with open(arguments.boot, "w") as boot:
        for hart, binary in enumerate(arguments.programs):
            data = open(binary, "rb").read()
            if len(data) > BOOT_STRIDE:
                raise SystemExit(f"{binary} is {len(data)} bytes, more than {BOOT_STRIDE}")
            data += bytes(-len(data) % 4)
            base = boot_address(hart)
            for offset in range(0, len(data), 4):
                image[base + offset] = int.from_bytes(data[offset:offset + 4], "little")
            boot.write(f"{base:08x}\n")
    write_words(arguments.out, image)


def command_expect(arguments):
    """Run every hart alone and write the words it leaves written."""
    image = read_words(arguments.image)
    expected = {}
    homes = [None] * arguments.harts
    if arguments.home:
        homes = [int(slice_id) for slice_id in arguments.home.split(",")]
        if len(homes) != arguments.harts or not arguments.nslice:
            raise SystemExit("--home needs one slice for every hart, and --nslice")
    for hart in range(arguments.harts):
        machine = Hart(hart, image, homes[hart], arguments.nslice or 1)
        try:
            machine.run()
        except ProgramError as error:
            raise SystemExit(f"hart {hart}: {error}")
        if not machine.written:
            raise SystemExit(f"hart {hart} writes nothing")
        for address in machine.written:
            expected[address] = UNKNOWN if address in machine.unknown_words else machine.words[address]
    write_words(arguments.out, expected)


def command_compare(arguments):
    expected = read_words(arguments.expected)
    actual = read_words(arguments.dump)
    if not expected or not actual:
        print("FAIL memory image: empty expected image or dump")
        return 1
    differences = []
    for address in sorted(set(expected) | set(actual)):
        want = expected.get(address, "unwritten")
        got = actual.get(address, "unwritten")
        if want != got and not (want is UNKNOWN and got != "unwritten"):
            differences.append((address, want, got))
    for address, want, got in differences[:20]:
        show = lambda value: value if isinstance(value, str) else "any value" if value is UNKNOWN else f"{value:08x}"
        print(f"  {address:08x}: expected {show(want)}, memory {show(got)}")
    if differences:
        print(f"FAIL memory image: {len(differences)} of {len(expected)} words differ")
        return 1
    print(f"ok   memory image: {len(expected)} written words match the reference")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    image = commands.add_parser("image")
    image.add_argument("--out", required=True)
    image.add_argument("--boot", required=True)
    image.add_argument("programs", nargs="+", help="flat binary of each hart in order")

    expect = commands.add_parser("expect")
    expect.add_argument("--image", required=True)
    expect.add_argument("--harts", type=int, required=True)
    expect.add_argument("--out", required=True)
    expect.add_argument("--home", help="home slice of every hart, comma separated, for the event counters")
    expect.add_argument("--nslice", type=int, help="number of slices, with --home")

    compare = commands.add_parser("compare")
    compare.add_argument("expected")
    compare.add_argument("dump")

    arguments = parser.parse_args()
    if arguments.command == "image":
        command_image(arguments)
    elif arguments.command == "expect":
        command_expect(arguments)
    else:
        sys.exit(command_compare(arguments))


if __name__ == "__main__":
    main()
