#!/usr/bin/env python3
"""Nets of the start netlist that ECO 2 taps, found by their logic function.

Synthesis leaves the register port's word decode and write strobes as
anonymous nets, so the patch finds them by simulation. The patterns run
through every value of the port's word and state registers, every other
register output and input takes random values, every gate is evaluated from
its Liberty function, and a net is taken where it equals the wanted function
on every pattern (16,384 of them). The equivalence check of the sign-off proves the patched
netlist afterwards.
"""

import argparse
import random
import re
import sys

# Four passes through the 4,096 values of word and state, each with other
# random values elsewhere
PATTERNS = 4 * 4096
WRITE_DATA = 3

# Wanted functions of the register port's word W, state S and write data
FUNCTIONS = {
    "word_id": lambda w, s, d: w == 0x000,
    "word_irq_status": lambda w, s, d: w == 0x003,
    "word_irq_enable": lambda w, s, d: w == 0x004,
    "write_irq_status": lambda w, s, d: s == WRITE_DATA and w == 0x003,
    "write_irq_enable": lambda w, s, d: s == WRITE_DATA and w == 0x004,
    "write_data_9": lambda w, s, d: d,
}

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}


def liberty_functions(path):
    functions = {}
    cell = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell and "IQ" not in match.group(1):
            expression = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
            expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", r'pins["\1"]', expression)
            functions[cell][pin] = compile(expression.strip(), cell, "eval")
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("output")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    cells = read_netlist(args.netlist)
    by_name = {name: pins for _, name, pins in cells}
    drivers = {}
    for master, name, pins in cells:
        for pin, code in functions.get(master, {}).items():
            if pin in pins:
                drivers[pins[pin]] = (pins, code)

    # Register port state at each pattern
    rng = random.Random(2026)
    words = [index % 1024 for index in range(PATTERNS)]
    states = [index // 1024 % 4 for index in range(PATTERNS)]
    data = [rng.randrange(2) for _ in range(PATTERNS)]

    def pack(bits):
        return sum(bit << index for index, bit in enumerate(bits))

    values = {}
    for bit in range(10):
        q = by_name[f"u_reg_port.word[{bit}]$_DFFE_PN0P_"]["Q"]
        values[q] = pack((word >> bit) & 1 for word in words)
    for bit in range(2):
        q = by_name[f"u_reg_port.state[{bit}]$_DFF_PN0_"]["Q"]
        values[q] = pack((state >> bit) & 1 for state in states)
    values["reg_hwdata[9]"] = pack(data)

    mask = (1 << PATTERNS) - 1
    free = random.Random(7)
    sys.setrecursionlimit(200000)

    def value(net):
        if net in values:
            return values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        if net not in drivers:
            values[net] = free.getrandbits(PATTERNS)
            return values[net]
        pins, code = drivers[net]
        inputs = {pin: value(other) for pin, other in pins.items() if pin not in OUTPUT_PINS}
        values[net] = eval(code, {}, {"pins": inputs}) & mask
        return values[net]

    wanted = {name: pack(int(bool(function(w, s, d))) for w, s, d in zip(words, states, data))
              for name, function in FUNCTIONS.items()}
    for name, target in wanted.items():
        if target in (0, mask):
            sys.exit(f"eco2 nets: {name} is constant on the patterns")
    nets = sorted({net for _, _, pins in cells for net in pins.values()})
    found = {name: [] for name in FUNCTIONS}
    for net in nets:
        signature = value(net)
        for name, target in wanted.items():
            if signature == target:
                found[name].append(net)

    missing = [name for name, matches in found.items() if not matches]
    with open(args.output, "w") as table:
        for name, matches in found.items():
            for net in matches:
                table.write(f"{name}\t{net}\n")
    for name, matches in found.items():
        print(f"eco2 nets: {name}: {' '.join(matches) if matches else 'none'}")
    if missing:
        sys.exit(f"eco2 nets: no net of the start netlist computes {', '.join(missing)}")


if __name__ == "__main__":
    main()
