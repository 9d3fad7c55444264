"""Port slacks of a hand-off view against those of its reference in one mode and corner

Usage: compare_ports.py model|constraints REFERENCE VIEW LABEL [REFERENCE_LOG VIEW_LOG]

REFERENCE and VIEW may each name several files, separated by commas. A line
gives a port's slacks at the constraints' own clock driver and load, or,
with two more fields in front, at the load and clock point that they name.
A clock point CLOCK/DATA also names the data inputs' driver.
"""

import os
import re
import sys
from pathlib import Path

if len(sys.argv) not in (5, 7):
    sys.exit(__doc__)
kind, reference_files, view_files, label = sys.argv[1:5]

# A model must never read better than the netlist, nor worse by more than
# 0.10 ns. The model's tables and the timer's interpolation of them round
# apart by some femtoseconds (18 fs on scan_in[4] of release 1.10), so a model
# may read better by 0.1 ps at most. The hand-off constraints on the netlist
# must give the project's constraints' slacks on the layout within 5 ps.
if kind == "model":
    lowest, highest = -0.0001, 0.10
elif kind == "constraints":
    lowest, highest = -0.005, 0.005
else:
    sys.exit(f"compare_ports: unknown kind {kind}")


# The assertion of trstn reaches the TAP's asynchronous resets, on which no
# clock captures it. The constraints bound that path by set_max_delay alone,
# and the writer gives no arc for a path that ends on no clock. Where the
# models carry it as an arc of their own (HANDOFF_ASSERTION), a model without
# it fails. Elsewhere it is reported as open on every run.
unmodelled = set() if os.environ.get("HANDOFF_ASSERTION") else {("trstn", "setup fall")}

# Inputs that reach outputs through combinational arcs (HANDOFF_UNTABLED). Those
# arcs keep the constraints' driver on the inputs, so at another data point
# (CLOCK/DATA) the setup of such an input can read better than the netlist.
# That is reported as open with its worst figure on every run, and it still
# fails if it reads worse than the limit.
untabled = set(os.environ.get("HANDOFF_UNTABLED", "").split())


def read(names):
    found = {}
    for name in names.split(","):
        path = Path(name)
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 6:
                fields = ["sdc", "sdc"] + fields
            if len(fields) != 8:
                sys.exit(f"compare_ports: unparsed line in {path}: {line}")
            found[(fields[0], fields[1], fields[2])] = tuple(fields[3:])
    return found


reference, view = read(reference_files), read(view_files)
if not reference or set(reference) != set(view):
    sys.exit(f"compare_ports: {label}: ports differ: {sorted(set(reference) ^ set(view))[:10]}")
conditions = sorted({key[:2] for key in reference})
several = conditions != [("sdc", "sdc")]


def where(load, point):
    return f" at {point}, load {load}" if several else ""


failures = []
opened = {}
spread = {}
for (load, point, port), (direction, *reference_slacks) in sorted(reference.items()):
    for check, ours, theirs in zip(("setup rise", "setup fall", "hold rise", "hold fall"), view[(load, point, port)][1:],
                                   reference_slacks):
        if ours == "none" and theirs == "none":
            continue
        if kind == "model" and ours == "none" and (port, check) in unmodelled:
            opened.setdefault((port, check), []).append(float(theirs))
            continue
        if "none" in (ours, theirs):
            failures.append(f"{port} {check}{where(load, point)}: {kind} {ours}, reference {theirs}")
            continue
        difference = float(theirs) - float(ours)
        if kind == "model" and port in untabled and "/" in point and check.startswith("setup") and difference < lowest:
            opened.setdefault((port, check), []).append((difference, point))
            continue
        for group in [(direction, check.split()[0], "all")] + [(direction, check.split()[0], (load, point))] * several:
            low, high = spread.get(group, ((port, difference, load, point),) * 2)
            spread[group] = (min(low, (port, difference, load, point), key=lambda item: item[1]),
                             max(high, (port, difference, load, point), key=lambda item: item[1]))
        if not lowest <= difference <= highest:
            failures.append(f"{port} {check}{where(load, point)}: {kind} {ours}, reference {theirs}")

# The worst slacks of the whole layout, where both logs give them
for log_pair in [sys.argv[5:7]] if len(sys.argv) == 7 else []:
    worst = []
    for log in log_pair:
        match = re.search(r"worst setup (\S+) hold (\S+)$", Path(log).read_text(), re.M)
        if not match:
            sys.exit(f"compare_ports: no worst slack in {log}")
        worst.append([float(value) for value in match.groups()])
    for check, theirs, ours in zip(("setup", "hold"), *worst):
        print(f"readback: {kind} {label} worst {check} {ours:.4f} ns, reference {theirs:.4f} ns")
        if not lowest <= theirs - ours <= highest:
            failures.append(f"worst {check}: {kind} {ours:.4f}, reference {theirs:.4f}")

# How much worse the view reads than its reference, least and most, for each
# kind of check, over all conditions and then at each
for (direction, check, condition), (low, high) in sorted(item for item in spread.items() if item[0][2] == "all"):
    if condition == "all":
        print(f"readback: {kind} {label} {direction} {check} below reference by {low[1]:+.4f} ns "
              f"({low[0]}{where(*low[2:])}) to {high[1]:+.4f} ns ({high[0]}{where(*high[2:])})")
details = [(condition, direction, check, low, high) for (direction, check, condition), (low, high) in spread.items()
           if condition != "all"]
for (load, point), direction, check, low, high in sorted(details):
    print(f"  load {load}, {point}: {direction} {check} below reference by {low[1]:+.4f} ns ({low[0]}) "
          f"to {high[1]:+.4f} ns ({high[0]})")
for (port, check), slacks in sorted(opened.items()):
    if isinstance(slacks[0], tuple):
        difference, point = min(slacks)
        print(f"readback: {kind} {label} OPEN {port} {check}: better than the reference by up to {-difference:.4f} ns "
              f"({point}) at {len(slacks)} points, combinational arcs at the constraints' driver")
        continue
    print(f"readback: {kind} {label} OPEN {port} {check}: reference {min(slacks):.6f} ns or more, "
          f"no arc in the model (assertion on no clock)")
for failure in failures:
    print(f"readback: {kind} {label} FAIL {failure}")
ports = len({key[2] for key in reference})
if several:
    points = sorted({key[1].split("/")[0] for key in reference})
    data = sorted({key[1].split("/")[1] for key in reference if "/" in key[1]})
    loads = sorted({key[0] for key in reference})
    data_text = f"{len(data) + 1} data points: sdc {' '.join(data)}; " if data else ""
    print(f"readback: {kind} {label} {len(conditions)} conditions ({len(points)} clock points: {' '.join(points)}; "
          f"{data_text}{len(loads)} loads: {' '.join(loads)}), {ports} ports, {len(failures)} failures")
else:
    print(f"readback: {kind} {label} {ports} ports, {len(failures)} failures")
sys.exit(1 if failures else 0)
