#!/usr/bin/env python3
"""Reference model of the SRAM subsystem's function, from the interface specification."""

import argparse

NUM_BANKS = 14
WORDS = 256
COLUMNS = 41
LOGICAL_COLUMNS = 39
SPARE_COLUMNS = (39, 40)

# Parity rows of the (39,32) Hsiao code: check bit i covers the data bits set in ROWS[i]
ROWS = (
    0x00001FFF,
    0x007FE007,
    0x1F81E078,
    0xE38E2388,
    0x6CB24C91,
    0xB5549522,
    0xDA691A44,
)

# Check bits 0 to 3 are stored inverted, so that a word of zeros is no codeword
STORED_INVERT = 0b0001111
POISON = 0b0000011

FUSE_SIGNATURE = 0xA5
FUSE_WAIT_CYCLES = 256

# March C-, as the ELEMENT registers hold it after reset
MARCH_C_MINUS = (0x021, 0x0C5, 0x095, 0x0C7, 0x097, 0x001, 0x000, 0x000)


def parity(value):
    return bin(value).count("1") & 1


def data_syndrome(bit):
    return sum(((ROWS[i] >> bit) & 1) << i for i in range(7))


def encode(data):
    check = 0
    for i, row in enumerate(ROWS):
        check |= parity(data & row) << i
    return check ^ STORED_INVERT


def codeword(data):
    return (encode(data) << 32) | data


def decode(word):
    """Return (data, syndrome, status) with status 'clean', 'corrected' or 'uncorrectable'."""
    data = word & 0xFFFFFFFF
    check = (word >> 32) & 0x7F
    syndrome = encode(data) ^ check
    if syndrome == 0:
        return data, 0, "clean"
    if bin(syndrome).count("1") == 1:
        return data, syndrome, "corrected"
    for bit in range(32):
        if data_syndrome(bit) == syndrome:
            return data ^ (1 << bit), syndrome, "corrected"
    return data, syndrome, "uncorrectable"


def merge(old, new, address, size):
    """Byte lanes of a sub-word write merged into the old word."""
    lanes = {0: 0x1, 1: 0x3, 2: 0xF}[size] << (address & 3)
    mask = 0
    for lane in range(4):
        if lanes >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return (old & ~mask) | (new & mask)


class Memory:
    """Both data ports as one memory, with posted writes taking effect in acknowledge order."""

    def __init__(self, banks=NUM_BANKS):
        self.banks = banks
        self.words = {}

    def decode_address(self, address):
        bank = (address >> 10) & 0xF
        word = (address >> 2) & 0xFF
        return bank, word

    def response(self, address, size):
        bank, _ = self.decode_address(address)
        if bank >= self.banks or size > 2 or address % (1 << size):
            return "ERROR"
        return "OKAY"

    def write(self, address, data, size=2):
        if self.response(address, size) == "ERROR":
            return "ERROR", None
        key = self.decode_address(address)
        if size == 2:
            self.words[key] = codeword(data)
            return "OKAY", None
        old, syndrome, status = decode(self.words.get(key, 0))
        merged = merge(old, data, address, size)
        stored = codeword(merged)
        if status == "uncorrectable":
            stored ^= POISON << 32
        self.words[key] = stored
        return "OKAY", status

    def read(self, address, size=2):
        if self.response(address, size) == "ERROR":
            return "ERROR", None, None
        data, syndrome, status = decode(self.words.get(self.decode_address(address), 0))
        if status == "uncorrectable":
            return "ERROR", None, syndrome
        return "OKAY", data, syndrome

    def inject(self, address, flip):
        key = self.decode_address(address)
        self.words[key] = self.words.get(key, 0) ^ flip


def element_fields(element):
    valid = element & 1
    down = (element >> 1) & 1
    count = ((element >> 2) & 3) + 1
    operations = [(element >> (4 + 2 * n)) & 3 for n in range(count)]
    return valid, down, operations


def background(kind, address, column):
    """Bit of a data background: 0 solid, 1 checkerboard, 2 column stripes, 3 row stripes."""
    if kind == 0:
        return 0
    if kind == 1:
        return (column ^ address) & 1
    if kind == 2:
        return column & 1
    return address & 1


def pattern(kind, address, complement):
    value = 0
    for column in range(COLUMNS):
        value |= (background(kind, address, column) ^ complement) << column
    return value


def march_operations(elements=MARCH_C_MINUS, kind=0, words=WORDS):
    """The March as a list of (address, write, data) in issue order."""
    operations = []
    for element in elements:
        valid, down, codes = element_fields(element)
        if not valid:
            break
        order = range(words - 1, -1, -1) if down else range(words)
        for address in order:
            for code in codes:
                operations.append((address, bool(code & 2), pattern(kind, address, code & 1)))
    return operations


def run_march(stuck, elements=MARCH_C_MINUS, kind=0, words=WORDS):
    """Fail map of one bank whose columns in stuck ({column: value}) are stuck at a value."""
    memory = [0] * words
    fail_map = 0
    for address, write, data in march_operations(elements, kind, words):
        if write:
            memory[address] = data
        else:
            read = memory[address]
            for column, value in stuck.items():
                read = (read & ~(1 << column)) | (value << column)
            fail_map |= read ^ data
    return fail_map


def repair_word(fail_map):
    """Repair word of one bank from its 41-bit fail map: (word, repairable, spare failed)."""
    failing = [c for c in range(LOGICAL_COLUMNS) if fail_map >> c & 1]
    working = [n for n, c in enumerate(SPARE_COLUMNS) if not fail_map >> c & 1]
    spare_failed = len(working) < 2
    halves = [0, 0]
    for spare, column in zip(working, failing):
        field = column | 0x40
        halves[spare] = field | (parity(field) << 7)
    repairable = len(failing) + (2 - len(working)) <= 2
    return halves[0] | (halves[1] << 8), repairable, spare_failed


def check_repair_word(word):
    return all(parity((word >> (8 * n)) & 0xFF) == 0 for n in range(2))


def fuse_stream(words):
    return [(FUSE_SIGNATURE << 8) | len(words)] + list(words)


def load_fuses(stream, banks=NUM_BANKS, gaps=None):
    """Repair words loaded from a fuse stream and the load's outcome.

    gaps gives the idle cycles before each word; a gap of FUSE_WAIT_CYCLES or
    more is a time-out.
    """
    gaps = gaps or [0] * len(stream)
    loaded = [0] * banks
    if not stream or gaps[0] >= FUSE_WAIT_CYCLES:
        return loaded, "timeout"
    header = stream[0]
    count = header & 0xFF
    if header >> 8 != FUSE_SIGNATURE or count > banks:
        return loaded, "bad_header"
    for bank in range(count):
        index = bank + 1
        if index >= len(stream) or gaps[index] >= FUSE_WAIT_CYCLES:
            return loaded, "timeout"
        if not check_repair_word(stream[index]):
            return loaded, "bad_parity"
        loaded[bank] = stream[index]
    return loaded, "done"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--matrix", action="store_true", help="print the syndrome of each data bit")
    parser.add_argument("--codeword", type=lambda text: int(text, 0), help="print the check bits of a data word")
    parser.add_argument("--repair", type=lambda text: int(text, 0), help="print the repair word of a fail map")
    parser.add_argument("--march", action="store_true", help="print the March C- operation count")
    arguments = parser.parse_args()
    if arguments.matrix:
        for bit in range(32):
            print(f"{bit:2d} 0x{data_syndrome(bit):02X}")
    if arguments.codeword is not None:
        print(f"check 0x{encode(arguments.codeword):02X}")
    if arguments.repair is not None:
        word, repairable, spare_failed = repair_word(arguments.repair)
        print(f"repair 0x{word:04X} repairable {int(repairable)} spare_failed {int(spare_failed)}")
    if arguments.march:
        print(f"operations {len(march_operations())}")


if __name__ == "__main__":
    main()
