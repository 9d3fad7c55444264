"""Connectivity of a flat gate-level design, read from a DEF or a Verilog netlist."""

import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO", "A_DOUT"}
SPARE_CELL = re.compile(r"^(u_switched\.)?spare_\d+_\w+$")


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        self.port_nets = {}

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        if pin.split("[")[0] in OUTPUT_PINS:
            self.drivers[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def driver(self, net):
        """The driving (instance, pin) of a net, or None for a port or an open net."""
        return self.drivers.get(net)


def read_def(path):
    design = Design()
    section = None
    record = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and words[-1] == ";":
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section is None:
                continue
            record += " " + line.strip()
            if not record.rstrip().endswith(";"):
                continue
            text = record.replace("\\[", "[").replace("\\]", "]")
            record = ""
            if section == "COMPONENTS":
                fields = text.split()
                design.masters[fields[1]] = fields[2]
                design.pins[fields[1]] = {}
            elif section == "PINS":
                fields = text.split()
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                if direction and "+ SPECIAL" not in text:
                    if direction.group(1) == "INPUT":
                        design.inputs.add(fields[1])
                    elif direction.group(1) == "OUTPUT":
                        design.outputs.add(fields[1])
            elif section == "NETS":
                net = text.split()[1]
                connections = text.split(" + ")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if instance == "PIN":
                        design.port_nets[pin] = net
                    else:
                        design.connect(instance, pin, net)
    return design


def _bits(declaration, names):
    match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(.*)", declaration)
    high, low, rest = match.groups()
    for name in re.split(r"[\s,]+", rest.strip().rstrip(";")):
        if not name:
            continue
        if high is None:
            names.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                names.add(f"{name}[{bit}]")


def _net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_verilog(path):
    """Reads a flat netlist as OpenROAD's write_verilog gives it."""
    design = Design()
    with open(path) as stream:
        body = stream.read()
    for kind, declaration in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
        _bits(declaration, design.inputs if kind == "input" else design.outputs)
    design.port_nets = {port: port for port in design.inputs | design.outputs}

    # Ports joined to a net by an assign, as at a placement without port buffers
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*;", body, re.M):
        left = _net_name(left)
        right = _net_name(right)
        if left in design.outputs:
            design.port_nets[left] = right
        elif right in design.inputs:
            design.port_nets[right] = left
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for master, instance, connections in instance_pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instance = _net_name(instance)
        design.masters[instance] = master
        design.pins[instance] = {}
        for pin, net in pin_pattern.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                parts = [part for part in re.split(r",\s*", net.strip("{} \n")) if part.strip()]
                width = len(parts)
                for index, part in enumerate(parts):
                    design.connect(instance, f"{pin}[{width - 1 - index}]", _net_name(part))
            elif net:
                design.connect(instance, pin, _net_name(net))
    return design


def read(path):
    return read_def(path) if path.endswith(".def") else read_verilog(path)


def reference(name):
    """A name as it must be written in a hierarchical reference."""
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def read_used_spares(path, instances):
    """Spare cells that a metal-only change wired into the logic, one name a line.

    Every name must be a spare cell of the layout, so that a stale or foreign
    list stops the check instead of passing it.
    """
    with open(path) as stream:
        names = {line.strip().replace("\\", "") for line in stream if line.strip()}
    if not names:
        raise ValueError(f"{path} lists no spare cell")
    present = {name.replace("\\", "") for name in instances}
    foreign = sorted(name for name in names if not SPARE_CELL.match(name))
    if foreign:
        raise ValueError(f"{path} lists {len(foreign)} cells that are no spares, such as {foreign[0]}")
    missing = sorted(names - present)
    if missing:
        raise ValueError(f"{path} lists {len(missing)} spare cells that the layout does not have, "
                         f"such as {missing[0]}")
    return names


def used_spares(path, instances, label):
    """The spares of read_used_spares, none without a path; a bad list ends the check."""
    if not path:
        return set()
    try:
        return read_used_spares(path, instances)
    except (OSError, ValueError) as error:
        print(f"{label}: {error}")
        sys.exit(1)
