"""Early and late Liberty models of one mode and corner, from the writer's model and the timer's derate figures"""

import re
import sys
from collections import defaultdict
from pathlib import Path

mode, corner, folder, layout = sys.argv[1], sys.argv[2], Path(sys.argv[3]), sys.argv[4]
stem = folder / "model" / f"{mode}_{corner}"
raw = (stem.parent / f"{mode}_{corner}.raw.lib").read_text()
sdc = (stem.parent / f"{mode}_{corner}.sdc").read_text()
area = (stem.parent / f"{mode}_{corner}.area").read_text().strip()


def fail(message):
    sys.exit(f"liberty_model: {mode} {corner}: {message}")


loads = {}
for match in re.finditer(r"^set_load (?:-pin_load )?(\S+) \[get_ports \{([^}]+)\}\]", sdc, re.M):
    for port in match.group(2).split():
        loads[port] = float(match.group(1))


# Figures of each arc under the hand-off constraints, with the board's
# driving cells and loads: the netlist's with its derates, and the plain
# model's on a top of its own
slack = defaultdict(dict)
arrival = defaultdict(dict)
figures = [folder / "readback" / f"netlist_{mode}.{corner}.figures", stem.parent / f"{mode}_{corner}.plain.figures"]
figures += sorted((folder / "readback").glob(f"netlist_{mode}.{corner}.load_*.figures"))
figures += sorted(stem.parent.glob(f"{mode}_{corner}.plain.load_*.figures"))
for line in "\n".join(path.read_text() for path in figures).splitlines():
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 8:
        fail(f"unparsed derate line: {line}")
    state, port, direction, edge, delay, clock, kind, value = fields
    if kind == "slack":
        key = (port, edge, delay, clock)
        slack[state][key] = min(float(value), slack[state].get(key, float("inf")))
    elif kind.startswith("arrival@"):
        key = (port, edge, delay, clock)
        label = kind[8:]
        load = loads.get(port) if label == "sdc" else float(label)
        if load is None:
            fail(f"no load on {port} in the constraints")
        arrival[state].setdefault(key, {})[load] = float(value)
    else:
        fail(f"unparsed derate line: {line}")

derate = {}
for side in ("early", "late"):
    match = re.search(rf"^set_timing_derate -{side} (\S+)$", sdc, re.M)
    if not match:
        fail(f"no {side} derate in the constraints")
    derate[side] = float(match.group(1))

def interpolate(points, x):
    loads = sorted(points)
    for left in range(len(loads) - 1):
        if x <= loads[left + 1] or left == len(loads) - 2:
            low, high = loads[left], loads[left + 1]
            return points[low] + (points[high] - points[low]) * (x - low) / (high - low)


def numbers(text):
    return [float(value) for value in re.search(r'\("([^"]*)"\)', text).group(1).split(",")]


def write_values(line, values):
    return re.sub(r'\("[^"]*"\)', '("' + ",".join(f"{value:.5f}" for value in values) + '")', line)


# Arc edits
# The writer leaves the derates out and takes no board driver, so each arc
# is moved onto the derated netlist. A setup or recovery arc takes what the
# plain model's worst setup slack has over the netlist's, a hold or removal
# arc the same for hold. Each entry of a clock-to-output table is moved by
# the netlist's late (or early) arrival less the plain model's at that load,
# so the early table also follows the early path where it is shorter than
# the late one.
def edit(view):
    lines = raw.split("\n")
    pin = related = timing_type = group = index = None
    capacitance = {}
    changed = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        if match := re.fullmatch(r'pin\("(.+)"\) \{', stripped):
            pin = match.group(1)
            related = timing_type = None
        elif match := re.fullmatch(r"capacitance : (\S+);", stripped):
            capacitance[pin] = float(match.group(1))
        elif stripped == "timing() {":
            related = timing_type = None
        elif match := re.fullmatch(r'related_pin : "(\S+)";', stripped):
            related = match.group(1)
        elif match := re.fullmatch(r"timing_type : (\S+);", stripped):
            timing_type = match.group(1)
        elif match := re.fullmatch(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(\S+\) \{", stripped):
            group = match.group(1)
            index = None
        elif stripped.startswith("index_1("):
            index = numbers(stripped)
        elif stripped.startswith("values("):
            values = numbers(stripped)
            edge = "rise" if group.startswith(("rise", "cell_rise")) else "fall"
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                factor = derate["late" if timing_type.startswith("max") else "early"]
                values = [value * factor for value in values]
            elif group.endswith("_constraint"):
                delay = "max" if timing_type.startswith(("setup", "recovery")) else "min"
                key = (pin, edge, delay, related)
                if key in slack["derated"] and key in slack["plain"]:
                    loss = slack["plain"][key] - slack["derated"][key]
                else:
                    # The constraints cut every path behind this arc (a hold check across the
                    # clock domains, for example), so it takes the port's largest loss on that side.
                    losses = [slack["plain"][other] - slack["derated"][other] for other in slack["derated"]
                              if other[0] == pin and other[2] == delay and other in slack["plain"]]
                    if not losses:
                        fail(f"no timed path behind the {timing_type} arc of {pin} ({edge}, {related})")
                    loss = max(losses)
                    print(f"liberty_model: {mode} {corner} {view}: {pin} {timing_type} {edge} to {related} is not timed, "
                          f"and takes the port's largest loss, {loss:.4f} ns")
                values = [value + loss for value in values]
            elif group.startswith("cell_"):
                delay = "max" if view == "late" else "min"
                # A combinational arc is timed only by set_max_delay, in the timer's group "path delay".
                clock = "path_delay" if timing_type == "combinational" else related
                key = (pin, edge, delay, clock)
                if pin not in loads:
                    fail(f"no load on {pin} in the constraints")
                if key in arrival["derated"] and key in arrival["plain"]:
                    netlist, plain = arrival["derated"][key], arrival["plain"][key]
                    if set(netlist) != set(plain) or len(netlist) < 2:
                        fail(f"the loads behind the {timing_type} arc of {pin} differ")
                    move = {load: netlist[load] - plain[load] for load in netlist}
                    # The table counts the model pin's own capacitance into its load. The
                    # timer's arrivals are not linear in the load between the table's
                    # entries, so the table is then moved as a whole to be exact at the
                    # constraints' own load.
                    moved = [value + interpolate(move, max(total - capacitance[pin], 0.0))
                             for value, total in zip(values, index)]
                    reference = loads[pin] + capacitance[pin]
                    residual = (interpolate(dict(zip(index, values)), reference) + move[loads[pin]]
                                - interpolate(dict(zip(index, moved)), reference))
                    values = [value + residual for value in moved]
                elif timing_type == "combinational" and delay == "min":
                    # No hold check reaches these paths, so the early table takes the plain early derate.
                    values = [value * derate["early"] for value in values]
                else:
                    fail(f"no arrival behind the {timing_type} arc of {pin} ({edge}, {related})")
            else:
                continue
            lines[number] = write_values(line, values)
            changed += 1
    return "\n".join(lines), changed


def finish(text, view):
    # The timer gives the model the area of its cells. The top places the
    # block by its outline, so the model takes the die's area instead.
    text, count = re.subn(r"\n    area : [0-9.]+ ", f"\n    area : {area} ", text, count=1)
    if count != 1:
        fail("no cell area in the model")

    # The supplies come out as plain inputs. They become supply pins on their
    # own rails, so that the top leaves them out of its timing.
    volts = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text).group(1)
    rails = {"VDD": "primary_power", "VDD_SW": "primary_power", "VSS": "primary_ground"}
    voltage_map = ""
    for rail, kind in rails.items():
        plain = f'    pin("{rail}") {{\n      direction : input;\n      capacitance : 0.0000;\n    }}\n'
        supply = f'    pg_pin("{rail}") {{\n      voltage_name : {rail};\n      pg_type : {kind};\n    }}\n'
        if plain not in text:
            fail(f"the model has no plain pin {rail} to turn into a supply pin")
        text = text.replace(plain, supply)
        voltage_map += f"  voltage_map ({rail}, {0.0 if kind == 'primary_ground' else volts});\n"
    text = text.replace("\n  lu_table_template", f"\n{voltage_map}\n  lu_table_template", 1)
    text = text.replace(f"library (sram_subsystem_{mode}_{corner})", f"library (sram_subsystem_{mode}_{corner}_{view})", 1)

    # The timer lists a pin's arcs in an order that can change between
    # sessions, so each run of timing groups is sorted.
    out, run, block, indent = [], [], None, ""
    for line in text.split("\n"):
        if block is not None:
            block.append(line)
            if line == indent + "}":
                run.append("\n".join(block))
                block = None
            continue
        if match := re.fullmatch(r"(\s*)timing\(\) \{", line):
            indent, block = match.group(1), [line]
            continue
        out += sorted(run)
        run = []
        out.append(line)
    if block is not None or run:
        fail("the model ends inside a timing group")
    header = (f"/* {view.capitalize()} model of sram_subsystem in mode {mode} at {corner}, "
              f"generated by flow/handoff/liberty_model.py (make handoff) from {layout} */")
    return header + "\n" + "\n".join(out)


for view in ("early", "late"):
    text, changed = edit(view)
    (folder / f"sram_subsystem_{mode}_{corner}_{view}.lib").write_text(finish(text, view))
    print(f"liberty_model: {mode} {corner} {view}: {changed} tables with derates")
