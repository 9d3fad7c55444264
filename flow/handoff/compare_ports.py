"""Port slacks of a hand-off view against those of its reference in one mode and corner"""

import re
import sys
from pathlib import Path

kind, reference_file, view_file, label = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4]

# A model must never read better than the netlist, nor worse by more than
# 0.10 ns. The hand-off constraints on the netlist must give the project's
# constraints' slacks on the layout within 5 ps.
if kind == "model":
    lowest, highest = -0.00001, 0.10
elif kind == "constraints":
    lowest, highest = -0.005, 0.005
else:
    sys.exit(f"compare_ports: unknown kind {kind}")


# The assertion of trstn reaches the TAP's asynchronous resets, on which no
# clock captures it. The constraints bound that path by set_max_delay alone,
# and a Liberty model holds no arc for a path that ends on no clock, so the
# model cannot carry it. It is reported as open on every run.
unmodelled = {("trstn", "setup fall")}


def read(path):
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"compare_ports: unparsed line in {path}: {line}")
        found[fields[0]] = tuple(fields[1:])
    return found


reference, view = read(reference_file), read(view_file)
if not reference or set(reference) != set(view):
    sys.exit(f"compare_ports: {label}: ports differ: {sorted(set(reference) ^ set(view))}")

failures = []
spread = {}
for port, (direction, *reference_slacks) in sorted(reference.items()):
    for check, ours, theirs in zip(("setup rise", "setup fall", "hold rise", "hold fall"), view[port][1:], reference_slacks):
        if ours == "none" and theirs == "none":
            continue
        if kind == "model" and ours == "none" and (port, check) in unmodelled:
            print(f"readback: {kind} {label} OPEN {port} {check}: reference {theirs}, no arc in the model (assertion on no clock)")
            continue
        if "none" in (ours, theirs):
            failures.append(f"{port} {check}: {kind} {ours}, reference {theirs}")
            continue
        difference = float(theirs) - float(ours)
        group = (direction, check.split()[0])
        low, high = spread.get(group, ((port, difference), (port, difference)))
        spread[group] = (min(low, (port, difference), key=lambda item: item[1]),
                         max(high, (port, difference), key=lambda item: item[1]))
        if not lowest <= difference <= highest:
            failures.append(f"{port} {check}: {kind} {ours}, reference {theirs}")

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

# How much worse the view reads than its reference, least and most, for each kind of check
for (direction, check), ((low_port, low), (high_port, high)) in sorted(spread.items()):
    print(f"readback: {kind} {label} {direction} {check} below reference by {low:+.4f} ns ({low_port}) to {high:+.4f} ns ({high_port})")
for failure in failures:
    print(f"readback: {kind} {label} FAIL {failure}")
print(f"readback: {kind} {label} {len(reference)} ports, {len(failures)} failures")
sys.exit(1 if failures else 0)
