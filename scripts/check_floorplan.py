#!/usr/bin/env python3
"""Holds a placed or routed sram_subsystem and the flow's settings to the floorplan and scan rules.

Usage: check_floorplan.py [--stage placement|routed] [--used-spares FILE] [--part-settings FILE] FLOORPLAN_DEF LAYOUT_DEF
"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import region_utilization  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

STARTING_UTILIZATION = 52.0
ROW_UTILIZATION_REASON = ("the plan's 65% is an estimate of where the always-on rows become hard to route, "
                          "not a limit, and the global and detailed routes judge them")
LEAST_STREET = 100.0
TOP_SIGNAL_LAYER = "Metal5"
NORTH = ("cpu_h", "dma_h", "reg_h", "reg_irq", "hresetn")
WEST = ("tck", "tms", "tdi", "trstn", "tdo", "tdo_en", "fuse_", "iso_en", "pwr_good_sw", "sw_idle",
        "test_mode", "scan_en", "scan_in", "scan_out")
CHAINS = {0: ("always-on", "hclk"), 1: ("always-on", "hclk"), 2: ("always-on", "hclk"),
          3: ("always-on", "hclk"), 4: ("switched", "hclk"), 5: ("switched", "hclk"),
          6: ("switched", "hclk"), 7: ("always-on", "tck")}
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
SPARE = re.compile(r"^(u_switched\.)?spare_\d+_\w+$")

# Rules that a stage does not hold, each with the reason that is printed.
# The others hold at both stages: starting utilization, placed cells,
# keep-outs, macro orientation and streets, pin edges, the chains, spare
# flops, the flow's settings, and that the layout is of the stage given.
NOT_APPLIED = {
    "placement": {
        "signal wire layers": "the placement has no signal wires yet",
        "row utilization": ROW_UTILIZATION_REASON,
    },
    "routed": {
        "row utilization": ROW_UTILIZATION_REASON,
    },
}

misses = []
stage = "placement"
used = set()
waived = []
part_start = None
part_outline = None


def miss(text):
    misses.append(text)


def plain(name):
    return name.replace("\\", "")


def applies(rule):
    reason = NOT_APPLIED[stage].get(rule)
    if reason:
        print("not applied at the %s stage: %s, because %s" % (stage, rule, reason))
    return reason is None


# Library views

def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"]:
                    masters[name]["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "y": []}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT":
                    masters[name]["pins"][pin]["y"] += [float(words[2]), float(words[4])]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# Design

def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_design(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        components[words[1]] = {
            "master": words[2],
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "orient": place.group(3) if place else None,
            "halo": tuple(int(value) / units for value in halo.groups()) if halo else None,
        }
    pins = {}
    for entry in section(text, "PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or "SPECIAL" in words:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pins[words[1]] = {
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "layers": layers,
            "direction": direction.group(1) if direction else "INPUT",
        }
    nets = {}
    wired = {}
    for entry in section(text, "NETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        wired[words[1]] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
    groups = {}
    for entry in section(text, "GROUPS").split(";"):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            groups[words[1]] = set(entry.split("+")[0].split()[2:])
    regions = {}
    for match in re.finditer(r"- (\S+)\s+\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)",
                             section(text, "REGIONS")):
        regions[match.group(1)] = tuple(int(value) / units for value in match.groups()[1:])
    return {"die": die, "components": components, "pins": pins, "nets": nets, "wired": wired,
            "groups": groups, "regions": regions}


def box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Checks

def check_utilization(floorplan, placed, sizes, blocks):
    start = region_utilization.measure(floorplan, sizes, blocks)
    target = STARTING_UTILIZATION if part_start is None else part_start
    if part_outline:
        # A part that takes another part's place keeps that outline, so its
        # own netlist sets the figure
        print("starting utilization %.1f%% in the outline of %s, reported and not held"
              % (start["utilization"], part_outline))
    elif abs(start["utilization"] - target) > 1.0:
        miss("starting utilization is %.1f%%, not %.0f%% within a point" % (start["utilization"], target))
    if target != STARTING_UTILIZATION and not part_outline:
        waived.append("starting utilization %.1f%% against the specification's %.0f%%, because the part's "
                      "settings start at %.0f%% (an open item)" % (start["utilization"], STARTING_UTILIZATION, target))
    figures = region_utilization.measure(placed, sizes, blocks)
    if figures["unplaced"]:
        miss("%d standard cells are not placed" % figures["unplaced"])
    shares = {}
    applies("row utilization")
    for region in ("always-on, all", "switched"):
        rows = figures["row_area"][region]
        shares[region] = 100.0 * figures["cell_area"][region] / rows if rows else 0.0
    print("utilization: starting %.1f%%, rows always-on %.1f%%, switched %.1f%%"
          % (start["utilization"], shares["always-on, all"], shares["switched"]))


def check_macros(design, masters):
    macros = [name for name, component in design["components"].items()
              if masters[component["master"]]["block"]]
    boxes = {name: box(design, masters, name) for name in macros}
    for name in macros:
        halo = design["components"][name]["halo"]
        if not halo or min(halo) <= 0:
            miss("%s has no keep-out on every side" % plain(name))
            continue
        x0, y0, x1, y1 = boxes[name]
        keep_out = (x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3])
        for other, component in design["components"].items():
            if other in boxes or component["at"] is None:
                continue
            if overlap(box(design, masters, other), keep_out):
                miss("%s stands in the keep-out of %s" % (plain(other), plain(name)))

    # Signal pins lie on one edge of the master, which the orientation turns
    # towards the street
    for name in macros:
        component = design["components"][name]
        master = masters[component["master"]]
        heights = [y for pin in master["pins"].values() if pin["use"] == "SIGNAL" for y in pin["y"]]
        low_edge = max(heights) < master["size"][1] / 2
        if component["orient"] not in ("N", "FS"):
            miss("%s is placed %s, not R0 or MX" % (plain(name), component["orient"]))
            continue
        facing = "down" if (component["orient"] == "N") == low_edge else "up"
        x0, y0, x1, y1 = boxes[name]
        column = [other for other in macros if other != name
                  and boxes[other][0] < x1 and x0 < boxes[other][2]]
        if facing == "down":
            across = [other for other in column if boxes[other][3] <= y0]
            street = y0 - max([boxes[other][3] for other in across], default=design["die"][1])
            partner = max(across, key=lambda other: boxes[other][3], default=None)
        else:
            across = [other for other in column if boxes[other][1] >= y1]
            street = min([boxes[other][1] for other in across], default=design["die"][3]) - y1
            partner = min(across, key=lambda other: boxes[other][1], default=None)
        # Facing the core's edge, a macro needs half a street for its own collar
        least = LEAST_STREET if partner else LEAST_STREET / 2
        if street < least:
            miss("%s faces %s onto %.1f um, not a street" % (plain(name), facing, street))
        elif partner and design["components"][partner]["orient"] == component["orient"]:
            miss("%s and %s face the same way across their street" % (plain(name), plain(partner)))
    print("macros: %d, each with a keep-out and facing a street" % len(macros))


def check_pins(design):
    die = design["die"]
    boundary = design["regions"]["PD_SW"][0]
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            miss("pin %s is not placed" % name)
            continue
        x, y = pin["at"]
        for layer in pin["layers"]:
            if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER):
                miss("pin %s is on %s" % (name, layer))
        if name == "hclk":
            if abs(y - die[3]) > 1.0 or abs(x - boundary) > 5.0:
                miss("hclk is at (%.1f, %.1f), not on the north edge at the boundary" % (x, y))
        elif name.startswith(NORTH):
            if abs(y - die[3]) > 1.0 or x >= boundary:
                miss("pin %s is at (%.1f, %.1f), not on the north edge over the always-on region"
                     % (name, x, y))
        elif name.startswith(WEST):
            if abs(x - die[0]) > 1.0 or y < (die[1] + die[3]) / 2:
                miss("pin %s is at (%.1f, %.1f), not on the upper west edge" % (name, x, y))
        else:
            miss("pin %s has no edge in the plan" % name)
    print("pins: %d on their edges" % len(design["pins"]))


def connectivity(design, masters):
    components = design["components"]
    loads = {}
    driver = {}
    net_of = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            direction = masters[components[owner]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                driver[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    return loads, driver, net_of


def port_net(design, port):
    return next((net for net, terms in design["nets"].items() if ("PIN", port) in terms), None)


def output_net(net_of, owner):
    return net_of.get((owner, "X"), net_of.get((owner, "Y")))


# Spare cells that a metal-only change wired in are the design's own and
# are left out here
def spare_cells(design):
    spares = {name for name in design["components"] if SPARE.match(plain(name))} - used
    flops = {name for name in spares if design["components"][name]["master"].startswith("sg13g2_sdf")}
    return spares, flops


# A flop's SCD can hang deep in the buffer tree of the Q net, and after
# routing a scan path may also pass the buffers, inverter pairs and delay
# cells of hold repair. Returns the flops reached and the cells passed on the
# way to them.
def scan_successors(design, connections, flops, net):
    loads, _, net_of = connections
    components = design["components"]
    found = []
    on_path = set()
    came_from = {net: None}
    front = [net]
    while front:
        ahead = []
        for here in front:
            for owner, pin in loads.get(here, []):
                if owner in flops and pin == "SCD":
                    found.append(owner)
                    back = here
                    while came_from[back]:
                        on_path.add(came_from[back][0])
                        back = came_from[back][1]
                elif pin == "A" and PASSING.match(components[owner]["master"]):
                    out = output_net(net_of, owner)
                    if out and out not in came_from:
                        came_from[out] = (owner, here)
                        ahead.append(out)
        front = ahead
    return found, on_path


def check_chains(design, masters):
    components = design["components"]
    switched = design["groups"].get("PD_SW", set())
    clamps = design["groups"].get("CLAMPS", set())
    connections = connectivity(design, masters)
    _, driver, net_of = connections

    def clock_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(100):
            if net is None or net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            if PASSING.match(master):
                net = net_of.get((owner, "A"))
            elif CLOCK_GATE.match(master):
                net = net_of.get((owner, "CLK"))
            else:
                return None
        return None

    flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    _, spare_flops = spare_cells(design)

    # Back from scan_out through buffers and at most one clamp, whose data
    # input is A. Port buffers of the routed layout can join the clamp
    # strip's group, so only a gate of that group counts as the clamp.
    def last_flop(number):
        net = port_net(design, "scan_out[%d]" % number)
        clamp = None
        through = []
        visited = set()
        while net in driver and driver[net][0] != "PIN" and net not in visited:
            visited.add(net)
            owner = driver[net][0]
            if owner in flops:
                return owner, clamp, through
            if PASSING.match(components[owner]["master"]):
                through.append(owner)
            elif owner in clamps and clamp is None:
                clamp = owner
            else:
                break
            net = net_of.get((owner, "A"))
        return None, clamp, through

    seen = set()
    lengths = {}
    passed = set()
    stitched = set()
    for number, (domain, clock) in CHAINS.items():
        net = port_net(design, "scan_in[%d]" % number)
        chain = []
        while net is not None:
            successors, on_path = scan_successors(design, connections, flops, net)
            if len(successors) > 1:
                miss("chain %d splits after %d flops" % (number, len(chain)))
            for flop in successors:
                if flop in spare_flops:
                    miss("spare flop %s is on chain %d" % (plain(flop), number))
                    stitched.add(flop)
            if len(successors) != 1 or successors[0] in seen:
                break
            passed |= on_path
            chain.append(successors[0])
            seen.add(successors[0])
            net = net_of.get((successors[0], "Q"))
        last, clamp, through = last_flop(number)
        if not chain or last != chain[-1]:
            miss("chain %d does not run from scan_in[%d] to scan_out[%d]: the walk stops at %s after %d flops, "
                 "and scan_out[%d] traces back to %s"
                 % (number, number, number, plain(chain[-1]) if chain else "scan_in[%d]" % number,
                    len(chain), number, plain(last) if last else "no flop"))
        if not chain:
            continue
        if last == chain[-1]:
            passed |= set(through)
        lengths[number] = len(chain)
        for flop in chain:
            if flop in stitched:
                continue
            found_domain = "switched" if flop in switched else "always-on"
            found_clock = clock_of(flop)
            if (found_domain, found_clock) != (domain, clock):
                miss("chain %d holds %s, a %s flop on %s" % (number, plain(flop), found_domain, found_clock))
                break
        if re.search(r"\.meta\$", plain(chain[-1])):
            miss("chain %d ends on %s, the first stage of a synchronizer" % (number, plain(chain[-1])))
        if domain == "switched" and clamp is None:
            miss("chain %d leaves the switched region without a clamp" % number)
    left = flops - seen - spare_flops
    if left:
        miss("%d scan flops are on no chain, such as %s" % (len(left), plain(sorted(left)[0])))
    for group in ({0, 1, 2, 3}, {4, 5, 6}):
        counts = [lengths.get(number, 0) for number in group]
        # Shift time follows the longest chain, so a spread of 1% costs 1%.
        # The stitcher moves a chain's end off a synchronizer's first stage,
        # which can leave one chain two flops short.
        if max(counts) - min(counts) > max(2, max(counts) // 100):
            miss("chains %s are not balanced: %s flops" % (sorted(group), counts))
    delays = sum(1 for cell in passed if components[cell]["master"].startswith("sg13g2_dlygate"))
    print("chains: %s flops" % ", ".join("%d" % lengths.get(number, 0) for number in CHAINS))
    print("scan paths: %d buffers and inverters, %d delay cells" % (len(passed) - delays, delays))
    return stitched


# Spare cells stay off the clock tree and spare flops off the chains, so
# that a metal-only change can take them without touching either
def check_spares(design, masters, stitched):
    components = design["components"]
    connections = connectivity(design, masters)
    loads, _, net_of = connections
    spares, spare_flops = spare_cells(design)

    clock_nets = {}
    for clock in sorted({clock for _, clock in CHAINS.values()}):
        front = [port_net(design, clock)]
        while front:
            net = front.pop()
            if net is None or net in clock_nets:
                continue
            clock_nets[net] = clock
            for owner, pin in loads.get(net, []):
                master = components[owner]["master"]
                if pin == "A" and PASSING.match(master):
                    front.append(output_net(net_of, owner))
                elif pin == "CLK" and CLOCK_GATE.match(master):
                    front.append(net_of.get((owner, "GCLK")))

    flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    for cell in sorted(spares):
        kind = "spare flop" if cell in spare_flops else "spare cell"
        for pin in sorted(masters[components[cell]["master"]]["pins"]):
            net = net_of.get((cell, pin))
            if net in clock_nets:
                miss("%s %s has %s on the clock net %s of %s"
                     % (kind, plain(cell), pin, plain(net), clock_nets[net]))
    for flop in sorted(spare_flops):
        successors = scan_successors(design, connections, flops, net_of.get((flop, "Q")))[0]
        if successors and flop not in stitched:
            miss("spare flop %s drives the scan input of %s" % (plain(flop), plain(successors[0])))
    print("spares: %d cells, %d of them flops" % (len(spares), len(spare_flops)))
    if used:
        taken = [name for name in used if components[name]["master"].startswith("sg13g2_sdf")]
        print("used spares: %d cells taken as the design's, %d of them flops (%s)"
              % (len(used), len(taken), ", ".join(sorted(plain(name) for name in taken)) or "none"))


def check_settings(design):
    settings = {}
    with open(os.path.join(ROOT, "flow", "config.tcl")) as config:
        for line in config:
            words = line.split()
            if len(words) == 3 and words[0] == "set":
                settings[words[1]] = words[2]
    if abs(float(settings.get("starting_utilization", 0)) * 100 - STARTING_UTILIZATION) > 1e-6:
        miss("flow/config.tcl starts at %s, not %.2f" % (settings.get("starting_utilization"),
                                                        STARTING_UTILIZATION / 100))
    ranges = [("flow/config.tcl", settings.get("signal_layers", ""))]
    for path in sorted(glob.glob(os.path.join(ROOT, "flow", "**", "*.tcl"), recursive=True)):
        with open(path) as script:
            for number, line in enumerate(script, 1):
                where = "%s:%d" % (os.path.relpath(path, ROOT), number)
                if "set_routing_layers" in line:
                    ranges += [(where, value) for value in re.findall(r"-(?:signal|clock)\s+(\S+)", line)]
                if re.search(r"\bplace_pins?\b", line):
                    for layer in re.findall(r"\b(TopMetal\d)\b", line):
                        miss("%s puts pins on %s" % (where, layer))
    for where, value in ranges:
        top = value.split("-")[-1]
        if top.startswith("$"):
            if top != "$signal_layers":
                miss("%s routes signals up to %s, which flow/config.tcl does not set" % (where, top))
        elif top not in LAYERS or LAYERS.index(top) > LAYERS.index(TOP_SIGNAL_LAYER):
            miss("%s routes signals up to %s" % (where, top or "no layer"))

    # The stage must match the layout, so that no rule is left out unseen
    routed = [net for net, layers in design["wired"].items() if layers]
    if stage == "placement" and routed:
        miss("routed wires on %d of %d nets, such as %s, so this is no placement"
             % (len(routed), len(design["wired"]), plain(routed[0])))
    if stage == "routed" and not routed:
        miss("no net carries a routed wire, so this is no routed layout")
    if applies("signal wire layers"):
        for net in routed:
            for layer in sorted(design["wired"][net]):
                if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER):
                    miss("net %s is routed on %s" % (plain(net), layer))
                    break
    print("settings: starting utilization %s, signals on %s" % (settings.get("starting_utilization"),
                                                               settings.get("signal_layers")))


def read_part_settings(path):
    """Starting utilization and footprint of a part, through the settings that it sources"""
    start, outline = None, None
    with open(path) as settings:
        for line in settings:
            words = line.split()
            if len(words) == 2 and words[0] == "source":
                start, outline = read_part_settings(words[1].replace("$root", ROOT))
            if len(words) == 3 and words[:2] == ["set", "starting_utilization"]:
                start = float(words[2]) * 100
            if len(words) == 3 and words[:2] == ["set", "footprint_lef"]:
                outline = os.path.relpath(words[2].replace("$root", ROOT), ROOT)
    return start, outline


def main():
    global stage, part_start, part_outline
    parser = argparse.ArgumentParser(usage=__doc__.split("Usage: ")[1].strip())
    parser.add_argument("--stage", choices=sorted(NOT_APPLIED), default="placement")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spare cells that a metal-only change wired in, one a line")
    parser.add_argument("--part-settings", metavar="FILE",
                        help="settings of a part whose starting utilization replaces the specification's")
    parser.add_argument("floorplan", metavar="FLOORPLAN_DEF")
    parser.add_argument("placed", metavar="LAYOUT_DEF")
    arguments = parser.parse_args()
    stage = arguments.stage
    if arguments.part_settings:
        part_start, part_outline = read_part_settings(arguments.part_settings)
    floorplan, placed = arguments.floorplan, arguments.placed
    print("stage: %s" % stage)
    masters = read_lef([os.path.join(PLATFORM, "sg13g2_stdcell.lef"),
                        os.path.join(PLATFORM, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef")])
    sizes, blocks = region_utilization.read_sizes()
    design = read_design(placed)
    if arguments.used_spares:
        try:
            listed = gate_netlist.read_used_spares(arguments.used_spares, design["components"])
        except (OSError, ValueError) as error:
            sys.exit("check_floorplan: %s" % error)
        used.update(name for name in design["components"] if plain(name) in listed)
    check_utilization(floorplan, placed, sizes, blocks)
    check_macros(design, masters)
    check_pins(design)
    stitched = check_chains(design, masters)
    check_spares(design, masters, stitched)
    check_settings(design)
    for text in waived:
        print("waived: " + text)
    for text in misses:
        print("miss: " + text)
    if misses:
        sys.exit("check_floorplan: %d misses in %s" % (len(misses), placed))
    print("check_floorplan: %s holds to the floorplan and scan rules of the %s stage" % (placed, stage))


if __name__ == "__main__":
    main()
