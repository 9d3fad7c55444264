"""Early and late Liberty models of one mode and corner, from the writer's model and the timer's figures"""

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


# Figures of each arc at each clock point, with the board's drivers on the
# data inputs: the netlist's with its derates, and the plain model's on a top
# of its own. The plain model's figures also give the edge at its clock pins.
slack = defaultdict(dict)
arrival = defaultdict(dict)
slews = {}
data_slews = {}
points = defaultdict(set)
data_points = defaultdict(set)
figures = [folder / "readback" / f"netlist_{mode}.{corner}.figures", stem.parent / f"{mode}_{corner}.plain.figures"]
figures += sorted((folder / "readback").glob(f"netlist_{mode}.{corner}.load_*.figures"))
figures += sorted(stem.parent.glob(f"{mode}_{corner}.plain.load_*.figures"))
figures += sorted((folder / "readback").glob(f"netlist_{mode}.{corner}.data_*.figures"))
figures += sorted(stem.parent.glob(f"{mode}_{corner}.plain.data_*.figures"))
for path in figures:
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 9:
            fail(f"unparsed figure line in {path.name}: {line}")
        state, point, port, direction, edge, delay, clock, kind, value = fields
        if direction == "data" and kind == "slew" and state == "plain":
            data_slews[(point, port, edge)] = float(value)
            continue
        # A point at a data point of its own is named CLOCK/DATA.
        clock_point, _, data_point = point.partition("/")
        key = (point, port, edge, delay, clock)
        points[state].add(clock_point)
        data_points[state].add(data_point or "sdc")
        if kind == "slack":
            slack[state][key] = min(float(value), slack[state].get(key, float("inf")))
        elif kind.startswith("arrival@"):
            label = kind[8:]
            load = loads.get(port) if label == "sdc" else float(label)
            if load is None:
                fail(f"no load on {port} in the constraints")
            arrival[state].setdefault(key, {})[load] = float(value)
        elif kind == "slew" and state == "plain":
            slews[(point, port, edge)] = float(value)
        else:
            fail(f"unparsed figure line in {path.name}: {line}")
if not points["derated"] or points["derated"] != points["plain"] or len(points["plain"]) < 2:
    fail(f"the clock points differ: netlist {sorted(points['derated'])}, model {sorted(points['plain'])}")
if data_points["derated"] != data_points["plain"] or {point for point, _, _ in data_slews} != (
        data_points["plain"] if data_slews else set()) | ({"sdc"} if data_slews else set()):
    fail(f"the data points differ: netlist {sorted(data_points['derated'])}, model {sorted(data_points['plain'])}, "
         f"edges at the model's pins {sorted({point for point, _, _ in data_slews})}")
tabled_inputs = len(data_points["plain"]) > 1

derate = {}
for side in ("early", "late"):
    match = re.search(rf"^set_timing_derate -{side} (\S+)$", sdc, re.M)
    if not match:
        fail(f"no {side} derate in the constraints")
    derate[side] = float(match.group(1))


# Each clock point by the edge that it gives at a clock pin of the model,
# slowest last
def clock_index(clock, edge):
    pairs = []
    for point in points["plain"]:
        if (point, clock, edge) not in slews:
            fail(f"no {edge} edge at {clock} for the clock point {point}")
        pairs.append((slews[(point, clock, edge)], point))
    pairs.sort()
    if any(high - low < 1e-4 for (low, _), (high, _) in zip(pairs, pairs[1:])):
        fail(f"two clock points give the same {edge} edge at {clock}: {pairs}")
    return pairs


# Data points by the edge that each gives at a data pin of the model, slowest
# last. Two drivers can give almost the same edge into a small pin, and then
# differ at the netlist only by their own delay, which the plain model holds
# too. Points within 0.1 ps share one group. Its edges span a flat stretch of
# the table at the larger entry, so that the steep step between them never
# lands between two table entries.
def data_index(pin, edge):
    pairs = []
    for point in data_points["plain"]:
        if (point, pin, edge) not in data_slews:
            fail(f"no {edge} edge at {pin} for the data point {point}")
        pairs.append((data_slews[(point, pin, edge)], point))
    pairs.sort()
    groups = [[pairs[0]]]
    for pair in pairs[1:]:
        if pair[0] - groups[-1][-1][0] < 1e-4:
            groups[-1].append(pair)
        else:
            groups.append([pair])
    if len(groups) < 2:
        fail(f"every data point gives the same {edge} edge at {pin}: {pairs}")
    columns = []
    for group in groups:
        points = [point for _, point in group]
        columns.append((group[0][0], points))
        if round(group[-1][0], 7) > round(group[0][0], 7):
            columns.append((group[-1][0], points))
    return columns


def point_name(clock_point, data_point):
    return clock_point if data_point == "sdc" else f"{clock_point}/{data_point}"


def interpolate(table, x):
    keys = sorted(table)
    for left in range(len(keys) - 1):
        if x <= keys[left + 1] or left == len(keys) - 2:
            low, high = keys[left], keys[left + 1]
            return table[low] + (table[high] - table[low]) * (x - low) / (high - low)


def numbers(text):
    return [float(value) for value in re.search(r'\("([^"]*)"\)', text).group(1).split(",")]


def row(values, digits=6):
    return ", ".join(f"{value:.{digits}f}" for value in values)


# Load axis of a clock-to-output table: the writer's entries and the loads
# that were timed, each plus the pin's own capacitance, since the table counts
# it into the load. The table is then exact at every timed load.
def load_axis(index, timed, capacitance):
    axis = sorted(set(index) | {round(load + capacitance, 7) for load in timed})
    merged = [axis[0]]
    for value in axis[1:]:
        if value - merged[-1] > 1e-6:
            merged.append(value)
    return merged


# Arc edits
# The writer leaves the derates out and takes no board driver, so each arc
# is moved onto the derated netlist at each clock point. A setup or recovery
# arc takes what the plain model's worst setup slack has over the netlist's,
# a hold or removal arc the same for hold, and the arc becomes a table over
# the clock pin's edge. Each entry of a clock-to-output table is moved by the
# netlist's late (or early) arrival less the plain model's at that load, so
# the early table also follows the early path where it is shorter than the
# late one, and the table gains the clock pin's edge as its first axis.
notes = set()


def constraint_loss(point, pin, edge, delay, related, timing_type, view):
    key = (point, pin, edge, delay, related)
    if key in slack["derated"] and key in slack["plain"]:
        return slack["plain"][key] - slack["derated"][key]
    # The constraints cut every path behind this arc (a hold check across the
    # clock domains, for example), so it takes the port's largest loss on that side.
    losses = [slack["plain"][other] - slack["derated"][other] for other in slack["derated"]
              if other[0] == point and other[1] == pin and other[3] == delay and other in slack["plain"]]
    if not losses:
        fail(f"no timed path behind the {timing_type} arc of {pin} ({edge}, {related}) at {point}")
    notes.add(f"liberty_model: {mode} {corner} {view}: {pin} {timing_type} {edge} to {related} is not timed, "
              f"and takes the port's largest loss at each clock point")
    return max(losses)


def output_rows(pin, edge, delay, clock, timing_type, index, values, capacitance, clock_points):
    rows = []
    for point in clock_points:
        key = (point, pin, edge, delay, clock)
        if key not in arrival["derated"] or key not in arrival["plain"]:
            fail(f"no arrival behind the {timing_type} arc of {pin} ({edge}, {clock}) at {point}")
        netlist, plain = arrival["derated"][key], arrival["plain"][key]
        if set(netlist) != set(plain) or len(netlist) < 2:
            fail(f"the loads behind the {timing_type} arc of {pin} differ at {point}")
        move = {load: netlist[load] - plain[load] for load in netlist}
        axis = load_axis(index, netlist, capacitance)
        written = dict(zip(index, values))
        entries = []
        for total in axis:
            external = round(total - capacitance, 7)
            shift = move[external] if external in move else interpolate(move, max(external, 0.0))
            entries.append(interpolate(written, total) + shift)
        rows.append(entries)
    return axis, rows


def check_table(group, indent, pin, edge, delay, related, clock_edge, timing_type, view, value, label=None):
    inner = indent + "  "
    pairs = clock_index(related, clock_edge)
    if not tabled_inputs:
        entries = [value + constraint_loss(point, pin, edge, delay, label or related, timing_type, view)
                   for _, point in pairs]
        return [f"{indent}{group}(clock_edge_check) {{",
                f'{inner}index_1("{row([slew for slew, _ in pairs], 7)}");',
                f'{inner}values("{row(entries)}");']
    data = data_index(pin, edge)
    rows = [[value + max(constraint_loss(point_name(point, data_point), pin, edge, delay, label or related, timing_type,
                                         view) for data_point in group)
             for _, group in data] for _, point in pairs]
    table = [f"{indent}{group}(clock_edge_data_check) {{",
             f'{inner}index_1("{row([slew for slew, _ in pairs], 7)}");',
             f'{inner}index_2("{row([slew for slew, _ in data], 7)}");']
    if len(rows) == 1:
        return table + [f'{inner}values("{row(rows[0])}");']
    table += [f'{inner}values("{row(rows[0])}", \\']
    table += [f'{inner}       "{row(entries)}", \\' for entries in rows[1:-1]]
    return table + [f'{inner}       "{row(rows[-1])}");']


# Assertion arc
# The writer gives no arc for the asserting edge of a reset input, which ends
# on no clock. It becomes a recovery check against the clock of the input's
# port delay, so that under the constraints' max-delay bound the top counts
# the bound less the arc, which is the block's delay from the pin to the
# latest reset pin. The arc of zero on the plain model gives its slack.
asserted = sorted({key[1] for key in slack["derated"] if key[4] == "assertion"})
if sorted({key[1] for key in slack["plain"] if key[4] == "assertion"}) != asserted or len(asserted) > 1:
    fail(f"the asserted inputs differ: netlist {asserted}, model "
         f"{sorted({key[1] for key in slack['plain'] if key[4] == 'assertion'})}")


def assertion_group(view):
    pin = asserted[0]
    match = re.search(rf"^set_input_delay \S+ -clock \[get_clocks \{{(\S+)\}}\].* \[get_ports \{{{re.escape(pin)}\}}\]$", sdc, re.M)
    if not match:
        fail(f"no port delay on {pin} in the constraints")
    indent = "        "
    lines = ["      timing() {", f'{indent}related_pin : "{match.group(1)}";', f"{indent}timing_type : recovery_rising;"]
    lines += check_table("fall_constraint", indent, pin, "fall", "max", match.group(1), "rise", "recovery_rising", view,
                         0.0, "assertion")
    return lines + [f"{indent}}}", "      }"]


def edit(view):
    lines = raw.split("\n")
    out = []
    pin = related = timing_type = group = index = None
    capacitance = {}
    changed = 0
    number = 0
    while number < len(lines):
        line = lines[number]
        stripped = line.strip()
        number += 1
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
        elif match := re.fullmatch(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)"
                                   r"\((\S+)\) \{", stripped):
            group = match.group(1)
            indent = line[:len(line) - len(line.lstrip())]
            body = []
            while lines[number].strip() != "}":
                body.append(lines[number].strip())
                number += 1
            closing = lines[number]
            number += 1
            index = next((numbers(item) for item in body if item.startswith("index_1(")), None)
            values = next((numbers(item) for item in body if item.startswith("values(")), None)
            if values is None or len(body) != (2 if index else 1):
                fail(f"unparsed {group} table of {pin}: {body}")
            edge = "rise" if group.startswith(("rise", "cell_rise")) else "fall"
            clock_edge = "fall" if timing_type and timing_type.endswith(("falling", "falling_edge")) else "rise"
            inner = indent + "  "
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                factor = derate["late" if timing_type.startswith("max") else "early"]
                table = [f"{indent}{group}(scalar) {{", f'{inner}values("{row([value * factor for value in values], 5)}");']
            elif group.endswith("_constraint"):
                if len(values) != 1:
                    fail(f"the {timing_type} arc of {pin} is already a table")
                delay = "max" if timing_type.startswith(("setup", "recovery")) else "min"
                table = check_table(group, indent, pin, edge, delay, related, clock_edge, timing_type, view, values[0])
            elif group.startswith("cell_"):
                delay = "max" if view == "late" else "min"
                if pin not in loads:
                    fail(f"no load on {pin} in the constraints")
                if timing_type == "combinational":
                    # A combinational arc is timed only by set_max_delay, in the timer's group
                    # "path delay". It does not depend on the clock, and takes the worst of
                    # the clock points all the same.
                    if any(key[1:] == (pin, edge, delay, "path_delay") for key in arrival["derated"]):
                        axis, rows = output_rows(pin, edge, delay, "path_delay", timing_type, index, values,
                                                 capacitance[pin], sorted(points["plain"]))
                        worst = [max(column) if delay == "max" else min(column) for column in zip(*rows)]
                        table = [f"{indent}{group}(template_1) {{", f'{inner}index_1("{row(axis, 7)}");',
                                 f'{inner}values("{row(worst)}");']
                    elif delay == "min":
                        # No hold check reaches these paths, so the early table takes the plain early derate.
                        table = [f"{indent}{group}(template_1) {{", f'{inner}index_1("{row(index, 7)}");',
                                 f'{inner}values("{row([value * derate["early"] for value in values])}");']
                    else:
                        fail(f"no arrival behind the {timing_type} arc of {pin} ({edge}, {related})")
                else:
                    pairs = clock_index(related, clock_edge)
                    axis, rows = output_rows(pin, edge, delay, related, timing_type, index, values, capacitance[pin],
                                             [point for _, point in pairs])
                    table = [f"{indent}{group}(clock_edge_load_delay) {{",
                             f'{inner}index_1("{row([slew for slew, _ in pairs], 7)}");',
                             f'{inner}index_2("{row(axis, 7)}");',
                             f'{inner}values("{row(rows[0])}", \\']
                    table += [f'{inner}       "{row(entries)}", \\' for entries in rows[1:-1]]
                    table += [f'{inner}       "{row(rows[-1])}");']
            else:
                out += [line] + [indent + "  " + item for item in body] + [closing]
                continue
            out += table + [closing]
            changed += 1
            continue
        out.append(line)
    if asserted:
        start = out.index(f'    pin("{asserted[0]}") {{')
        end = out.index("    }", start)
        out[end:end] = assertion_group(view)
        changed += 1
    return "\n".join(out), changed


def finish(text, view):
    # Templates of the tables over the clock pin's edge. Each table gives its
    # own axes, and the templates hold those of hclk's rising edge and, over
    # the data pin's edge too, those of the first data pin's rising edge.
    hclk = [slew for slew, _ in clock_index("hclk", "rise")]
    loads_axis = numbers(re.search(r"lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*"
                                   r"(index_1\([^)]*\));", text).group(1))
    if tabled_inputs:
        first = "clock_edge_data_check"
        data = [slew for slew, _ in data_index(min(port for _, port, _ in data_slews), "rise")]
        templates = (f"  lu_table_template(clock_edge_data_check) {{\n"
                     f"    variable_1 : related_pin_transition;\n"
                     f"    variable_2 : constrained_pin_transition;\n"
                     f'    index_1("{row(hclk, 7)}");\n'
                     f'    index_2("{row(data, 7)}");\n'
                     f"  }}\n")
    else:
        first = "clock_edge_check"
        templates = (f"  lu_table_template(clock_edge_check) {{\n"
                     f"    variable_1 : related_pin_transition;\n"
                     f'    index_1("{row(hclk, 7)}");\n'
                     f"  }}\n")
    templates += (f"  lu_table_template(clock_edge_load_delay) {{\n"
                  f"    variable_1 : input_net_transition;\n"
                  f"    variable_2 : total_output_net_capacitance;\n"
                  f'    index_1("{row(hclk, 7)}");\n'
                  f'    index_2("{row(loads_axis, 7)}");\n'
                  f"  }}\n")
    text = text.replace("\n  lu_table_template(template_1)", f"\n{templates}  lu_table_template(template_1)", 1)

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
    text = text.replace(f"\n  lu_table_template({first})", f"\n{voltage_map}\n  lu_table_template({first})", 1)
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
for note in sorted(notes):
    print(note)
