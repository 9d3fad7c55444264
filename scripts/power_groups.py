#!/usr/bin/env python3
"""Power of a final layout by domain and group, idle sinks and gating coverage, from workload activity."""

import argparse
import json
import re
import sys
from collections import defaultdict

import gate_netlist
import switched_nets

REGISTER = re.compile(r"sg13g2_(s?df|dlh|dll)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_PASS = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
MACRO = re.compile(r"RM_IHPSG13_")
CLOCK_PORTS = ("hclk", "tck")
DOMAIN_GATE = "u_switched.u_clock_gate.u_cell"
GROUPS = ("macros", "clock network", "registers", "other logic", "leakage")
DOMAINS = ("always-on", "switched")
SAIF_ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?(?: \(IG \d+\))?\)")
PASS_LINES = ("BENCH PASS", "IDLE STANDBY PASS")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Activity files

def read_saif(path):
    """Entries of a SAIF file by scope path and name, with its duration in ticks."""
    entries = {}
    scopes = []
    stack = []
    duration = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                stack.append(plain(line.split(None, 1)[1]))
                scopes.append(tuple(stack))
            elif line.startswith("(NET") or line.startswith("(PORT"):
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            else:
                match = SAIF_ENTRY.match(line)
                if match:
                    path_names = tuple(name for name in stack if name is not None)
                    t0, t1, tx, tc = (int(value or 0) for value in match.groups()[1:])
                    entries[(path_names, plain(match.group(1)))] = (t0, t1, tx, tc)
    if duration is None:
        raise Failure(f"{path} has no DURATION")
    return entries, set(scopes), duration


def pin_saif(arguments):
    """Writes the simulator's net activity onto every pin of the netlist."""
    entries, scopes, duration = read_saif(arguments.saif)
    scope = tuple(arguments.scope.split("."))
    if scope not in scopes:
        raise Failure(f"{arguments.saif} has no scope {arguments.scope}")
    nets = {}
    for (path, name), activity in entries.items():
        if path == scope:
            nets[name] = activity
        elif path[:len(scope)] == scope:
            nets[".".join(path[len(scope):]) + "/" + name] = activity
    design = gate_netlist.read_verilog(arguments.netlist)
    covered = total = 0
    with open(arguments.out, "w") as stream:
        stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for name in scope:
            stream.write(f"(INSTANCE {name}\n")
        stream.write("(NET\n")
        for port in sorted(design.inputs | design.outputs):
            if port in nets:
                stream.write(f"({port} {saif_times(nets[port])})\n")
        stream.write(")\n")
        for instance, pins in design.pins.items():
            rows = []
            for pin, net in pins.items():
                if not net:
                    continue
                total += 1
                activity = nets.get(net) or nets.get(f"{instance}/{pin}")
                if activity:
                    covered += 1
                    rows.append(f"({pin} {saif_times(activity)})")
            # Names go out unescaped: OpenSTA's reader takes '.', '[', ']' and '$' as they are
            if rows:
                stream.write(f"(INSTANCE {instance}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
        stream.write(")\n" * (len(scope) + 1))
    share = 100.0 * covered / total if total else 0.0
    print(f"power pins: {covered} of {total} pins on a net have activity ({share:.2f}%), "
          f"{duration / 1000:.1f} ns from {arguments.saif}")
    if share < arguments.min_coverage:
        raise Failure(f"activity covers {share:.2f}% of the pins, under {arguments.min_coverage}%")


def macro_liberty(arguments):
    """The macro's Liberty without the clock-to-output arc of its read data.

    With that arc the timer takes A_DOUT as a register output, whose activity
    it derives itself and finds none, so the read data nets would lose the
    simulated activity. The power run needs no timing through the macro.
    """
    with open(arguments.liberty) as stream:
        lines = stream.readlines()
    edges = [index for index, line in enumerate(lines) if re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line)]
    if len(edges) != 1:
        raise Failure(f"{arguments.liberty} has {len(edges)} rising_edge arcs, expected the one of A_DOUT")
    start = max(index for index in range(edges[0]) if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]))
    owner = max(index for index in range(start) if re.match(r"\s*pin\s*\(", lines[index]))
    if "A_DOUT" not in lines[owner]:
        raise Failure(f"the rising_edge arc of {arguments.liberty} belongs to {lines[owner].strip()}")
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    with open(arguments.out, "w") as stream:
        stream.writelines(lines[:start] + lines[end + 1:])
    print(f"power liberty: arc of {lines[owner].strip().rstrip('{').strip()} removed, lines {start + 1} to {end + 1}")


def saif_times(activity):
    t0, t1, tx, tc = activity
    return f"(T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc})"


# Netlist classes

def clock_network(design):
    """Cells between the clock ports and the clock pins, and the sinks that they reach."""
    cells = set()
    sinks = {}
    front = [port for port in CLOCK_PORTS if port in design.inputs]
    if len(front) != len(CLOCK_PORTS):
        raise Failure(f"the netlist lacks a clock port of {', '.join(CLOCK_PORTS)}")
    while front:
        net = front.pop()
        for instance, pin in design.loads.get(net, []):
            master = design.masters[instance]
            if REGISTER.match(master):
                sinks[instance] = net
            elif MACRO.match(master) or instance in cells:
                continue
            elif CLOCK_PASS.match(master) or CLOCK_GATE.match(master):
                cells.add(instance)
                front.extend(net for pin, net in design.pins[instance].items()
                             if pin.split("[")[0] in gate_netlist.OUTPUT_PINS and net)
            else:
                raise Failure(f"clock net {net} enters {instance} ({master}) at {pin}, "
                              "which is neither a buffer, an inverter nor a clock gate")
    return cells, sinks


def gates_above(design, net):
    """Clock gates between a clock net and the root, nearest first, and the root port."""
    gates = []
    for _ in range(200):
        driver = design.driver(net)
        if driver is None:
            return gates, net
        instance = driver[0]
        master = design.masters[instance]
        if CLOCK_GATE.match(master):
            gates.append(instance)
            net = design.pins[instance]["CLK"]
        elif CLOCK_PASS.match(master):
            net = design.pins[instance]["A"]
        else:
            raise Failure(f"clock net {net} is driven by {instance} ({master})")
    raise Failure(f"clock net {net} has no root within 200 cells")


def unit_of(instance):
    """Top instance below the top, and for the switched region the one below it."""
    parts = [re.sub(r"\[\d+\]", "", part) for part in plain(instance).split(".")]
    if len(parts) == 1:
        return "top"
    if parts[0] == "u_switched" and len(parts) > 2:
        return "u_switched/" + parts[1]
    return parts[0]


# Sign-off tool output

def read_tool_log(path):
    """Groups of report_power in W, and the annotated and annotatable pin counts."""
    with open(path) as stream:
        text = stream.read()
    if "POWER REPORT" not in text:
        raise Failure(f"{path} has no power report")
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text.split("POWER REPORT", 1)[1], re.M)
        if not match:
            raise Failure(f"{path} has no {name} row in its power report")
        groups[name.lower()] = [float(value) for value in match.groups()]
    match = re.search(r"^ORIGINS (.*)$", text, re.M)
    if not match:
        raise Failure(f"{path} has no count of annotated pins")
    words = match.group(1).split()
    origins = {words[i]: int(words[i + 1]) for i in range(0, len(words) - 1, 2)}
    if "INSTANCES WRITTEN" not in text:
        raise Failure(f"{path} did not finish the instance table")
    return groups, origins


def read_instances(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["instance", "cell", "internal", "switching", "leakage", "total"]:
            raise Failure(f"{path} does not start with the instance table's header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}: unparsed line: {line.strip()}")
            rows[plain(fields[0])] = (fields[1], *(float(value) for value in fields[2:]))
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_pin_toggles(path):
    """Toggles of flop outputs and clock pins by instance, of the ports by name, and the run's length."""
    entries, _, duration = read_saif(path)
    outputs = defaultdict(int)
    clocks = {}
    ports = {}
    for (scope, name), activity in entries.items():
        if len(scope) == 2:
            ports[name] = activity[3]
        elif name in ("Q", "Q_N"):
            outputs[scope[-1]] += activity[3]
        elif name == "CLK":
            clocks[scope[-1]] = activity[3]
    return outputs, clocks, ports, duration


# Report

def workload_figures(name, tool_log, instances_path, pins_path, sim_log, design, domain, clock_cells, sinks,
                     gating, min_coverage):
    with open(sim_log) as stream:
        text = stream.read()
    if not any(re.search(rf"^{line}$", text, re.M) for line in PASS_LINES):
        raise Failure(f"workload {name}: the simulation in {sim_log} did not pass")
    tool_groups, origins = read_tool_log(tool_log)
    annotatable = sum(origins.values())
    annotated = sum(origins.get(origin, 0) for origin in ("saif", "user", "clock", "constant"))
    coverage = 100.0 * annotated / annotatable if annotatable else 0.0
    if coverage < min_coverage or origins.get("saif", 0) < annotatable / 2:
        raise Failure(f"workload {name}: {annotated} of {annotatable} pins annotated ({coverage:.2f}%, "
                      f"{origins.get('saif', 0)} from the file), under {min_coverage}%")
    instances = read_instances(instances_path)
    absent = sorted(set(design.masters) - set(instances))
    if absent:
        raise Failure(f"workload {name}: no power for {len(absent)} instances such as {absent[0]}")

    power = {(group, place): 0.0 for group in GROUPS for place in DOMAINS}
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        if instance not in domain:
            raise Failure(f"workload {name}: {instance} is not in the netlist")
        if MACRO.match(cell):
            group = "macros"
        elif instance in clock_cells:
            group = "clock network"
        elif REGISTER.match(cell):
            group = "registers"
        else:
            group = "other logic"
        power[(group, domain[instance])] += (internal + switching) * 1e3
        power[("leakage", domain[instance])] += leakage * 1e3
    total = sum(power.values())
    if abs(total - tool_groups["total"][3] * 1e3) > 1e-3 * max(total, 1e-6):
        raise Failure(f"workload {name}: instances add up to {total:.4f} mW, the report to "
                      f"{tool_groups['total'][3] * 1e3:.4f} mW")

    toggles, clocks, ports, duration = read_pin_toggles(pins_path)
    sink_rows = defaultdict(lambda: [0, 0, 0, 0])
    stopped = []
    for sink in sinks:
        row = sink_rows[(unit_of(sink), domain[sink])]
        row[0] += 1
        if sink not in toggles or sink not in clocks:
            raise Failure(f"workload {name}: no activity on the clock or output of {sink}")
        gates, root = gating[sink]
        row[1] += toggles[sink] == 0
        row[2] += bool(gates)
        row[3] += any(gate != DOMAIN_GATE for gate in gates)
        # The timer gives an ungated clock pin its clock's full activity
        if not gates and clocks[sink] < 0.99 * ports.get(root, 0):
            stopped.append(sink)
    if stopped:
        raise Failure(f"workload {name}: {len(stopped)} ungated sinks such as {stopped[0]} saw their clock stop, "
                      "which the timer's clock activity does not show")
    cycles = ports.get("hclk", 0) // 2
    return {
        "power": power, "total": total, "tool_groups": tool_groups, "annotated": annotated,
        "annotatable": annotatable, "coverage": coverage, "duration_ns": duration / 1000.0, "cycles": cycles,
        "sinks": dict(sink_rows),
    }


def print_workload(name, figures):
    power = figures["power"]
    print(f"\nWorkload {name}: {figures['duration_ns']:,.1f} ns, {figures['cycles']:,} hclk cycles, "
          f"{figures['annotated']:,} of {figures['annotatable']:,} pins annotated ({figures['coverage']:.2f}%)")
    print(f"{'Group (mW)':<16}{'always-on':>11}{'switched':>11}{'total':>11}")
    for group in GROUPS:
        values = [power[(group, place)] for place in DOMAINS]
        print(f"{group:<16}" + "".join(f"{value:>11.3f}" for value in values) + f"{sum(values):>11.3f}")
    sums = [sum(power[(group, place)] for group in GROUPS) for place in DOMAINS]
    print(f"{'total':<16}" + "".join(f"{value:>11.3f}" for value in sums) + f"{sum(sums):>11.3f}")
    tool = figures["tool_groups"]
    print("report_power groups (mW): " + ", ".join(
        f"{group} {tool[group][3] * 1e3:.3f}" for group in ("clock", "sequential", "combinational", "macro", "total")))
    print(f"\n{'Unit':<28}{'domain':<11}{'sinks':>7}{'idle':>7}{'gated':>7}{'local':>7}")
    rows = figures["sinks"]
    for (unit, place) in sorted(rows):
        flops, idle, gated, local = rows[(unit, place)]
        print(f"{unit:<28}{place:<11}{flops:>7}{idle:>7}{gated:>7}{local:>7}")
    for place in DOMAINS + (None,):
        picked = [row for (unit, where), row in rows.items() if place in (None, where)]
        label = place or "all"
        print(f"{'total':<28}{label:<11}" + "".join(f"{sum(row[i] for row in picked):>7}" for i in range(4)))


def compare_signoff(figures, path, tolerance):
    with open(path) as stream:
        report = json.load(stream)["figures"]
    reference = report["power_mw"]
    difference = 100.0 * (figures["total"] - reference) / reference
    print(f"\nSign-off power_mw {reference:.3f}, this script {figures['total']:.3f} ({difference:+.2f}%)")
    tool = figures["tool_groups"]
    for group in ("clock", "sequential", "combinational", "macro"):
        print(f"  {group:<14} sign-off {report[group + '_power_mw']:8.3f}  this script {tool[group][3] * 1e3:8.3f}")
    print(f"  {'workload_ns':<14} sign-off {report['workload_ns']:8.1f}  this script {figures['duration_ns']:8.1f}")
    if abs(difference) > tolerance:
        raise Failure(f"the parallel March differs from the sign-off's {reference:.3f} mW by {difference:+.2f}%, "
                      f"more than {tolerance}%")


def report(arguments):
    design = gate_netlist.read_verilog(arguments.netlist)
    supplies = switched_nets.supply_connections(arguments.layout)
    switched = {plain(name) for name in supplies.get("VDD_SW", set())}
    powered = {plain(name) for name in supplies.get("VDD", set())}
    domain = {}
    for instance in design.masters:
        name = plain(instance)
        if name in switched and name not in powered:
            domain[instance] = "switched"
        elif name in powered and name not in switched:
            domain[instance] = "always-on"
        else:
            raise Failure(f"{instance} is on {'both supplies' if name in switched else 'no supply'}")
    stray = [name for name in design.masters if name.startswith("u_switched.") and domain[name] != "switched"]
    if stray:
        raise Failure(f"{len(stray)} cells of u_switched are not on VDD_SW, such as {stray[0]}")

    clock_cells, sinks = clock_network(design)
    gating = {sink: gates_above(design, net) for sink, net in sinks.items()}
    registers = [name for name, master in design.masters.items() if REGISTER.match(master)]
    off_tree = sorted(set(registers) - set(sinks))
    print(f"power: {len(sinks)} flops on the clock tree, {len(clock_cells)} clock network cells, "
          f"{len(off_tree)} flops off the tree (spares)" + (f" such as {off_tree[0]}" if off_tree else ""))

    rows = []
    results = {}
    for spec in arguments.workload:
        name, tool_log, instances, pins, sim_log = spec.split(",")
        figures = workload_figures(name, tool_log, instances, pins, sim_log, design, domain, clock_cells, sinks,
                                   gating, arguments.min_coverage)
        results[name] = figures
        print_workload(name, figures)
        for group in GROUPS:
            for place in DOMAINS:
                rows.append(f"power\t{name}\t{group}\t{place}\t{figures['power'][(group, place)]:.6f}")
        for (unit, place), values in sorted(figures["sinks"].items()):
            for label, value in zip(("sinks", "idle sinks", "gated sinks", "locally gated sinks"), values):
                rows.append(f"sinks\t{name}\t{unit}\t{place}\t{label}\t{value}")
    if arguments.signoff_report:
        if arguments.signoff_workload not in results:
            raise Failure(f"no workload {arguments.signoff_workload} to compare with the sign-off")
        compare_signoff(results[arguments.signoff_workload], arguments.signoff_report, arguments.tolerance)
    missed = []
    for limit in arguments.limit or []:
        name, place, most = limit.split(",")
        if name not in results:
            raise Failure(f"no workload {name} for the limit {limit}")
        if place == "all":
            figure = results[name]["total"]
        else:
            figure = sum(value for (group, where), value in results[name]["power"].items() if where == place)
        verdict = "met" if figure <= float(most) else "missed"
        print(f"limit: {name} {place} {figure:.3f} mW against at most {float(most):.3f} mW, {verdict}")
        if verdict == "missed":
            missed.append(limit)
    if missed:
        raise Failure(f"{len(missed)} power limits missed: {' '.join(missed)}")
    with open(arguments.tsv, "w") as stream:
        stream.write("table\tworkload\tgroup_or_unit\tdomain\tfigure\n")
        for row in rows:
            fields = row.split("\t")
            if fields[0] == "power":
                stream.write("\t".join(fields[:4] + [f"{fields[4]} mW"]) + "\n")
            else:
                stream.write("\t".join(fields[:4] + [f"{fields[5]} {fields[4]}"]) + "\n")
    print(f"\nPOWER PASS: {', '.join(results)} written to {arguments.tsv}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="net activity of the simulator onto every pin of the netlist")
    pins.add_argument("saif")
    pins.add_argument("netlist")
    pins.add_argument("out")
    pins.add_argument("--scope", required=True, help="instance of the design, such as sram_subsystem_tb.dut")
    pins.add_argument("--min-coverage", type=float, default=95.0)
    liberty = commands.add_parser("liberty", help="the macro's Liberty without its read data arc")
    liberty.add_argument("liberty")
    liberty.add_argument("out")
    tables = commands.add_parser("report", help="tables by domain and group, idle sinks and gating coverage")
    tables.add_argument("netlist")
    tables.add_argument("layout", help="DEF with the supply connections")
    tables.add_argument("tsv")
    tables.add_argument("--workload", action="append", required=True,
                        help="NAME,TOOL_LOG,INSTANCES_TSV,PIN_SAIF,SIMULATION_LOG")
    tables.add_argument("--min-coverage", type=float, default=95.0)
    tables.add_argument("--signoff-report", help="sign-off report.json of the same layout")
    tables.add_argument("--signoff-workload", default="march")
    tables.add_argument("--tolerance", type=float, default=2.0, help="percent")
    tables.add_argument("--limit", action="append",
                        help="WORKLOAD,DOMAIN,MW: at most this power, DOMAIN always-on, switched or all")
    arguments = parser.parse_args()
    try:
        if arguments.command == "pins":
            pin_saif(arguments)
        elif arguments.command == "liberty":
            macro_liberty(arguments)
        else:
            report(arguments)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"POWER FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
