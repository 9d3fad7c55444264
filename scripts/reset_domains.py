#!/usr/bin/env python3
"""Reset-domain crossings and timed reset releases of a flat gate-level netlist."""

import argparse
import itertools
import re
import sys
import time
import tomllib
from collections import defaultdict

CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


class CheckError(Exception):
    pass


# Liberty

class Expression:
    """A Liberty Boolean function, compiled for 0/1 values."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.names = []
        self.tokens = []
        for name, digit, symbol in self.TOKEN.findall(text.strip()):
            self.tokens.append(name or digit or symbol)
        self.position = 0
        body = self._or()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot read Liberty function {text!r}")
        arguments = ", ".join(f"v{index}" for index in range(len(self.names)))
        self.evaluate = eval(f"lambda {arguments}: ({body}) & 1")

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _or(self):
        terms = [self._and()]
        while self._peek() in ("+", "|"):
            self._take()
            terms.append(self._and())
        return " | ".join(terms) if len(terms) > 1 else terms[0]

    def _and(self):
        factors = [self._xor()]
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            factors.append(self._xor())
        return "(" + " & ".join(factors) + ")" if len(factors) > 1 else factors[0]

    def _xor(self):
        factors = [self._unary()]
        while self._peek() == "^":
            self._take()
            factors.append(self._unary())
        return "(" + " ^ ".join(factors) + ")" if len(factors) > 1 else factors[0]

    def _unary(self):
        if self._peek() == "!":
            self._take()
            return f"(1 ^ {self._unary()})"
        token = self._take()
        if token == "(":
            value = f"({self._or()})"
            if self._take() != ")":
                raise CheckError(f"cannot read Liberty function {self.text!r}")
        elif token in ("0", "1"):
            value = token
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in self.names:
                self.names.append(token)
            value = f"v{self.names.index(token)}"
        else:
            raise CheckError(f"cannot read Liberty function {self.text!r}")
        while self._peek() == "'":
            self._take()
            value = f"(1 ^ {value})"
        return value

    def value(self, values):
        return self.evaluate(*(values[name] for name in self.names))


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = "combinational"
        self.clear = None
        self.preset = None
        self.next_state = None
        self.tristate = False
        self.state_outputs = {}
        self.gate_enable = set()
        self.gate_test = set()
        self.gate_clock = set()
        self.gate_output = set()

    def direction(self, pin):
        return self.directions.get(pin, self.directions.get(pin.split("[")[0]))

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def asynchronous_pins(self):
        names = []
        for expression in (self.clear, self.preset):
            if expression is not None:
                names.extend(name for name in expression.names if name not in names)
        return names

    def active_level(self, pin):
        """The level of an asynchronous pin that clears or sets the element."""
        for expression in (self.clear, self.preset):
            if expression is not None and pin in expression.names:
                if len(expression.names) != 1:
                    raise CheckError(f"{self.name}: asynchronous function {expression.text!r} has several pins")
                levels = [level for level in (0, 1) if expression.value({pin: level})]
                if len(levels) != 1:
                    raise CheckError(f"{self.name}: asynchronous function {expression.text!r} is constant")
                return levels[0]
        raise CheckError(f"{self.name}: {pin} is no asynchronous pin")

    def forced_values(self, output, pins):
        """The values that the clears and sets on some asynchronous pins force on an output."""
        state, inverted = self.state_outputs.get(output, (None, False))
        if state is None:
            return {}
        values = {}
        for expression, value, action in ((self.clear, 0, "clear"), (self.preset, 1, "set")):
            if expression is not None and set(expression.names) & set(pins):
                values[value ^ inverted] = action
        return values


def liberty_groups(text):
    """Nested (kind, arguments, attributes, children) groups of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    tokens = token.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        word = tokens[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < count and tokens[index + 1] == ":":
            end = index + 2
            # a value without its semicolon ends where the next statement starts
            while end < count and tokens[end] not in (";", "}", "{") and not (
                    end + 1 < count and tokens[end + 1] in (":", "(")):
                end += 1
            stack[-1][2][word] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1 if end < count and tokens[end] == ";" else end
            continue
        if index + 1 < count and tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            arguments = [part.strip('"') for part in tokens[index + 2:end] if part != ","]
            after = end + 1
            if after < count and tokens[after] == "{":
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = after + 1
            else:
                index = after + 1 if after < count and tokens[after] == ";" else after
            continue
        index += 1
    if len(stack) != 1:
        raise CheckError("unbalanced braces")
    return root


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as stream:
                root = liberty_groups(stream.read())
        except (OSError, CheckError) as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        for library in root[3]:
            for group in library[3]:
                if group[0] == "cell":
                    cell = read_cell(group)
                    cells[cell.name] = cell
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


def read_cell(group):
    cell = Cell(group[1][0])
    attributes = group[2]
    state = None
    for child in group[3]:
        kind, arguments, values = child[0], child[1], child[2]
        if kind in ("pin", "bus"):
            for name in arguments:
                read_pin(cell, name, values)
        elif kind in ("ff", "latch"):
            cell.kind = "flop" if kind == "ff" else "latch"
            state = arguments
            if "clear" in values:
                cell.clear = Expression(values["clear"])
            if "preset" in values:
                cell.preset = Expression(values["preset"])
            if kind == "ff":
                cell.next_state = Expression(values["next_state"])
                cell.clock_pins.update(Expression(values["clocked_on"]).names)
            else:
                cell.next_state = Expression(values["data_in"])
                cell.clock_pins.update(Expression(values["enable"]).names)
        elif kind == "memory":
            cell.kind = "macro"
    if "clock_gating_integrated_cell" in attributes:
        cell.kind = "clock gate"
    if state:
        for output, function in list(cell.functions.items()):
            if function.names == [state[0]] and function.value({state[0]: 1}) == 1:
                cell.state_outputs[output] = (state[0], False)
            elif len(state) > 1 and function.names == [state[1]] and function.value({state[1]: 1}) == 1:
                cell.state_outputs[output] = (state[0], True)
            elif function.names and set(function.names) <= set(state):
                cell.state_outputs[output] = (state[0], function.value({state[0]: 1, state[-1]: 0}) == 0)
        for output in cell.state_outputs:
            del cell.functions[output]
    return cell


def read_pin(cell, name, values):
    direction = values.get("direction")
    if direction in ("input", "output", "inout"):
        cell.directions[name] = direction
    elif direction == "internal":
        return
    if "function" in values:
        cell.functions[name] = Expression(values["function"])
    if "three_state" in values:
        cell.tristate = True
    if values.get("clock") == "true":
        cell.clock_pins.add(name)
    if values.get("clock_gate_enable_pin") == "true":
        cell.gate_enable.add(name)
    if values.get("clock_gate_test_pin") == "true":
        cell.gate_test.add(name)
    if values.get("clock_gate_clock_pin") == "true":
        cell.gate_clock.add(name)
    if values.get("clock_gate_out_pin") == "true":
        cell.gate_output.add(name)


# Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    return VERILOG_TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.instances = {}
        self.aliases = []


def constant_bits(token):
    width, digits = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
    text = digits[1:].replace("_", "")
    if re.search(r"[xXzZ]", text):
        raise CheckError(f"unknown constant {token}")
    value = int(text, base)
    size = int(width) if width else len(text) * {2: 1, 8: 3, 16: 4}.get(base, 32)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(size))]


def read_verilog(path, top):
    try:
        with open(path) as stream:
            tokens = verilog_tokens(stream.read())
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    modules = [index for index, token in enumerate(tokens) if token == "module"]
    chosen = [index for index in modules if index + 1 < len(tokens) and plain(tokens[index + 1]) == top]
    if not chosen:
        raise CheckError(f"netlist {path} has no module {top}")
    netlist = Netlist()
    index = chosen[0] + 2
    while tokens[index] != ";":
        index += 1
    index += 1
    while index < len(tokens) and tokens[index] != "endmodule":
        end = index
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise CheckError(f"netlist {path} ends inside a statement")
        statement = tokens[index:end]
        index = end + 1
        read_statement(netlist, statement)
    if index >= len(tokens):
        raise CheckError(f"netlist {path} has no endmodule")
    return netlist


def read_range(statement, position):
    if position < len(statement) and statement[position] == "[":
        high, low = int(statement[position + 1]), int(statement[position + 3])
        return (high, low), position + 5
    return None, position


def read_statement(netlist, statement):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
        position = 1
        while position < len(statement) and statement[position] in ("wire", "reg", "logic", "signed"):
            position += 1
        bounds, position = read_range(statement, position)
        for name in statement[position:]:
            if name == ",":
                continue
            name = plain(name)
            bits = [name]
            if bounds:
                step = -1 if bounds[0] >= bounds[1] else 1
                netlist.vectors[name] = bounds
                bits = [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
            if keyword == "input":
                netlist.inputs.extend(bits)
            elif keyword in ("output", "inout"):
                netlist.outputs.extend(bits)
        return
    if keyword == "assign":
        equal = statement.index("=")
        left = expand_net(netlist, statement[1:equal])
        right = expand_net(netlist, statement[equal + 1:])
        if len(left) != len(right):
            raise CheckError(f"assign of {len(right)} bits to {len(left)}: {' '.join(statement)}")
        netlist.aliases.extend(zip(left, right))
        return
    if len(statement) < 3 or statement[2] != "(":
        raise CheckError(f"cannot read netlist statement: {' '.join(statement[:8])}")
    master, name = plain(statement[0]), plain(statement[1])
    connections = {}
    position = 3
    while position < len(statement) - 1:
        token = statement[position]
        if token == ",":
            position += 1
            continue
        if token != "." or statement[position + 2] != "(":
            raise CheckError(f"instance {name} is not connected by name")
        pin = statement[position + 1]
        depth = 1
        end = position + 3
        while depth:
            if statement[end] == "(":
                depth += 1
            elif statement[end] == ")":
                depth -= 1
            end += 1
        connections[pin] = expand_net(netlist, statement[position + 3:end - 1])
        position = end
    if name in netlist.instances:
        raise CheckError(f"instance {name} is declared twice")
    netlist.instances[name] = (master, connections)


def expand_net(netlist, tokens):
    """The bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits.extend(expand_net(netlist, part))
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        bits.extend(expand_net(netlist, part))
        return bits
    if "'" in tokens[0]:
        return constant_bits(tokens[0])
    name = plain(tokens[0])
    if len(tokens) == 1:
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    if tokens[1] == "[" and len(tokens) == 4:
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and len(tokens) == 6 and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    raise CheckError(f"cannot read connection {' '.join(tokens)}")


# Design graph

class Design:
    def __init__(self, netlist, cells):
        self.inputs = list(netlist.inputs)
        self.outputs = list(netlist.outputs)
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)

        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            first, second = find(left), find(right)
            if first != second:
                # a port or a constant names the merged net
                if first in CONSTANT_NETS or first in self.inputs or first in self.outputs:
                    first, second = second, first
                parent[first] = second

        for port in self.inputs:
            self.driver[find(port)] = ("port", port)
        self.output_nets = defaultdict(list)
        for port in self.outputs:
            self.output_nets[find(port)].append(port)

        unknown = set()
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            if cell.tristate:
                raise CheckError(f"{name} is a three-state cell ({master}), which the check does not trace")
            self.masters[name] = cell
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = find(bits[0])
                else:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = find(bit)
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    raise CheckError(f"{name} ({master}) has no pin {pin} in the Liberty")
                if direction == "output":
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers, {self.describe(self.driver[net])} "
                                         f"and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            raise CheckError(f"cells not in the Liberty: {', '.join(sorted(unknown))}")
        if not self.masters:
            raise CheckError("the netlist has no cells")
        for net in CONSTANT_NETS:
            self.driver[net] = ("constant", net)
        for net, loads in self.loads.items():
            if net not in self.driver:
                name, pin = loads[0]
                raise CheckError(f"net {net} has no driver, at {name}/{pin} and {len(loads) - 1} more")

    @staticmethod
    def describe(driver):
        return driver[1] if driver[0] in ("port", "constant") else f"{driver[0]}/{driver[1]}"

    def is_element(self, name):
        return self.masters[name].kind != "combinational"


class Analysis:
    def __init__(self, design, held):
        self.design = design
        self.constants = dict(CONSTANT_NETS)
        self.arcs = {}
        self.order = []
        for port, value in held.items():
            nets = [net for net, driver in design.driver.items() if driver == ("port", port)]
            if not nets:
                raise CheckError(f"held input {port} is no input of the netlist")
            self.constants[nets[0]] = value
        self.propagate()

    def combinational(self):
        return [name for name, cell in self.design.masters.items() if cell.kind == "combinational"]

    def propagate(self):
        """Constants in topological order, and the sensitive arcs of each cell under them."""
        design = self.design
        pending = {}
        ready = []
        for name in self.combinational():
            cell = design.masters[name]
            count = sum(1 for pin in cell.inputs() if pin in design.pins[name]
                        and design.driver[design.pins[name][pin]][0] not in ("port", "constant")
                        and design.masters[design.driver[design.pins[name][pin]][0]].kind == "combinational")
            pending[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            self.order.append(name)
            self.evaluate(name)
            cell = design.masters[name]
            for output in [pin for pin, way in cell.directions.items() if way == "output"]:
                net = design.pins[name].get(output)
                if net is None:
                    continue
                for load, pin in design.loads.get(net, []):
                    if design.masters[load].kind == "combinational":
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        looped = [name for name, count in pending.items() if count > 0]
        if looped:
            raise CheckError(f"combinational loop through {len(looped)} cells, such as {sorted(looped)[0]}")

    def evaluate(self, name):
        design = self.design
        cell = design.masters[name]
        pins = design.pins[name]
        fixed = {}
        for pin in cell.inputs():
            net = pins.get(pin)
            if net is None:
                raise CheckError(f"input {pin} of {name} is open")
            if net in self.constants:
                fixed[pin] = self.constants[net]
        arcs = {}
        for output, function in cell.functions.items():
            net = pins.get(output)
            free = [pin for pin in function.names if pin not in fixed]
            table = {}
            for values in itertools.product((0, 1), repeat=len(free)):
                assignment = dict(fixed)
                assignment.update(zip(free, values))
                table[values] = function.value(assignment)
            outcomes = set(table.values())
            if len(outcomes) == 1:
                if net is not None:
                    self.constants[net] = outcomes.pop()
                continue
            sensitive = {}
            for position, pin in enumerate(free):
                senses = set()
                for values, result in table.items():
                    if values[position] == 0:
                        flipped = values[:position] + (1,) + values[position + 1:]
                        senses.add(table[flipped] != result)
                if True in senses:
                    sensitive[pin] = None
            if len(sensitive) == 1:
                pin = next(iter(sensitive))
                position = free.index(pin)
                inverted = all(result != values[position] for values, result in table.items())
                buffered = all(result == values[position] for values, result in table.items())
                if inverted or buffered:
                    sensitive[pin] = 1 if inverted else 0
            if net is not None:
                arcs[output] = sensitive
        self.arcs[name] = arcs

    def fanin(self, net):
        """The (net, inversion or None) inputs that a net follows through its combinational driver."""
        driver = self.design.driver[net]
        if driver[0] in ("port", "constant") or self.design.masters[driver[0]].kind != "combinational":
            return None
        name, output = driver
        sensitive = self.arcs[name].get(output, {})
        return [(self.design.pins[name][pin], inversion) for pin, inversion in sensitive.items()]


# Elements and their resets

def wildcard(pattern):
    return re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern)) + "$")


class Check:
    def __init__(self, design, analysis, settings):
        self.design = design
        self.analysis = analysis
        self.asynchronous_inputs = settings["asynchronous_inputs"]
        self.timed = settings.get("timed_reset", {})
        self.clamp_patterns = [wildcard(pattern) for pattern in settings.get("clamps", [])]
        self.clamps = {name for name in design.masters if any(p.match(name) for p in self.clamp_patterns)}
        if settings.get("clamps") and not self.clamps:
            raise CheckError(f"no clamp cell matches {', '.join(settings['clamps'])}")
        self.clamp_groups = self.group_clamps(settings.get("clamps", []), settings.get("clamp_groups"))
        self.port_of_net = {net: driver[1] for net, driver in design.driver.items() if driver[0] == "port"}
        self.elements = sorted(name for name in design.masters if design.is_element(name))
        if not self.elements:
            raise CheckError("the netlist has no sequential elements")
        self.group_of = {}
        self.roots = {}
        self.clock_of = {}
        self.labels = {}

    def group_clamps(self, patterns, groups):
        """Clamp cells by the group of signals that they carry, from index ranges of the clamps' wildcard."""
        if not self.clamps:
            if groups:
                raise CheckError("clamp_groups without clamps")
            return {}
        if not groups:
            raise CheckError("clamps without clamp_groups: every clamp output must belong to a group")
        captures = [re.compile("".join("(.*)" if part == "*" else re.escape(part)
                                       for part in re.split(r"(\*)", pattern)) + "$") for pattern in patterns]
        index_of = {}
        for name in self.clamps:
            for capture in captures:
                match = capture.match(name)
                if match:
                    break
            if len(match.groups()) != 1 or not match.group(1).isdigit():
                raise CheckError(f"clamp {name} has no index: its pattern needs exactly one * that stands for "
                                 f"a number")
            index_of[name] = int(match.group(1))

        members = {}
        owner = {}
        for group, ranges in groups.items():
            indices = set()
            for part in str(ranges).split(","):
                bounds = re.fullmatch(r"\s*(\d+)\s*(?:-\s*(\d+)\s*)?", part)
                if not bounds:
                    raise CheckError(f"clamp group {group}: cannot read the range {part.strip()!r}")
                low = int(bounds.group(1))
                high = int(bounds.group(2) or low)
                indices.update(range(low, high + 1))
            found = sorted((name for name, index in index_of.items() if index in indices), key=index_of.get)
            if not found:
                raise CheckError(f"clamp group {group} ({ranges}) matches no clamp cell")
            missing = sorted(indices - {index_of[name] for name in found})
            if missing:
                raise CheckError(f"clamp group {group} ({ranges}) has no clamp cell at index {missing[0]}")
            for name in found:
                if name in owner:
                    raise CheckError(f"clamp {name} is in the groups {owner[name]} and {group}")
                owner[name] = group
            members[group] = found
        alone = sorted(set(self.clamps) - set(owner), key=index_of.get)
        if alone:
            raise CheckError(f"{count(len(alone), 'clamp cell')} in no clamp group, such as {alone[0]}")
        return members

    # reset groups

    def trace_root(self, net):
        """The net that a reset pin follows through buffers, inverters and held multiplexers, and the parity."""
        parity = 0
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"reset trace loops at {net}")
            seen.add(net)
            inputs = self.analysis.fanin(net)
            if not inputs or len(inputs) != 1 or inputs[0][1] is None:
                return net, parity
            net, inversion = inputs[0]
            parity ^= inversion

    def cone(self, net, limit=16):
        """Leaves of the combinational fan-in of a net: ports, element outputs and constants."""
        leaves = []
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            inputs = self.analysis.fanin(current)
            if inputs is None:
                if current not in self.analysis.constants:
                    leaves.append(current)
                continue
            cells.append(current)
            stack.extend(source for source, _ in inputs)
        if len(leaves) > limit:
            raise CheckError(f"the reset cone of {net} has {len(leaves)} leaves, more than {limit}")
        return sorted(leaves), cells

    def net_label(self, net):
        driver = self.design.driver[net]
        if driver[0] == "port":
            return driver[1]
        if re.fullmatch(r"_\d+_", net) and driver[0] != "constant" and self.design.is_element(driver[0]):
            return f"{element_name(driver[0])}/{driver[1]}"
        if re.fullmatch(r"_\d+_", net):
            leaves, _ = self.cone(net, limit=64)
            return "logic(" + ", ".join(self.net_label(leaf) for leaf in leaves) + ")"
        return net

    def group_label(self, key):
        if not key:
            return "no reset"
        if key not in self.labels:
            self.labels[key] = " & ".join(f"{self.net_label(root)}={level}" for root, level in key)
        return self.labels[key]

    def assign_groups(self):
        design = self.design
        held = []
        for name in self.elements:
            cell = design.masters[name]
            key = []
            for pin in cell.asynchronous_pins():
                net = design.pins[name].get(pin)
                if net is None:
                    raise CheckError(f"asynchronous pin {pin} of {name} is open")
                level = cell.active_level(pin)
                if net in self.analysis.constants:
                    if self.analysis.constants[net] == level:
                        held.append(name)
                        break
                    continue
                root, parity = self.trace_root(net)
                key.append((root, level ^ parity))
            else:
                key = tuple(sorted(key))
                self.group_of[name] = key
                self.roots.setdefault(key, []).append(name)

        # Spare flops of a layout are tied in reset, so their outputs are constant.
        unused = [name for name in held if not name.split(".")[-1].startswith("spare_")]
        if unused:
            raise CheckError(f"{unused[0]} is held in reset and is not a spare cell")
        self.held = held
        self.elements = [name for name in self.elements if name not in set(held)]

        # A clock gate has no reset of its own. While its enable changes
        # with a reset, every element behind it is held by that same reset,
        # so the gate joins the group of the elements that it clocks.
        self.gate_group = {}
        for name in self.elements:
            if design.masters[name].kind == "clock gate":
                groups = {self.group_of[sink] for sink in self.clocked_by(name)}
                self.gate_group[name] = groups.pop() if len(groups) == 1 else ()

    def clocked_by(self, gate):
        """Elements that a clock gate clocks, through buffers, inverters and further gates."""
        design = self.design
        found = []
        stack = [design.pins[gate][pin] for pin in design.masters[gate].gate_output if pin in design.pins[gate]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                cell = design.masters[load]
                if cell.kind == "combinational":
                    for output, sensitive in self.analysis.arcs.get(load, {}).items():
                        if sensitive.get(pin, 2) in (0, 1):
                            stack.append(design.pins[load][output])
                elif cell.kind == "clock gate" and pin in cell.gate_clock:
                    found.extend(self.clocked_by(load))
                elif pin in cell.clock_pins:
                    found.append(load)
        return found

    def endpoint_group(self, name):
        if name in self.gate_group:
            return self.gate_group[name]
        return self.group_of.get(name, ())

    def raw(self, key):
        sources = set()
        for root, _ in key:
            leaves, _ = self.cone(root, limit=10000)
            sources.update(self.port_of_net[leaf] for leaf in leaves if leaf in self.port_of_net)
        return sorted(sources & set(self.asynchronous_inputs))

    # clocks

    def clock(self, name):
        """The clock input that reaches an element, through buffers, inverters and clock gates."""
        if name in self.clock_of:
            return self.clock_of[name]
        design = self.design
        cell = design.masters[name]
        pins = sorted(cell.gate_clock) if cell.kind == "clock gate" else sorted(cell.clock_pins)
        found = set()
        for pin in pins:
            net = design.pins[name].get(pin)
            if net is None or net in self.analysis.constants:
                continue
            while True:
                inputs = self.analysis.fanin(net)
                if inputs and len(inputs) == 1 and inputs[0][1] is not None:
                    net = inputs[0][0]
                    continue
                break
            driver = design.driver[net]
            if driver[0] == "port":
                found.add(driver[1])
            elif driver[0] != "constant" and design.masters[driver[0]].kind == "clock gate":
                found.add(self.clock(driver[0]))
            else:
                found.add(f"?{net}")
        clock = "/".join(sorted(found)) if found else "none"
        self.clock_of[name] = clock
        return clock

    # rule 1

    def endpoints(self, name):
        """Data pins of an element that set its next state in the held mode."""
        design = self.design
        cell = design.masters[name]
        pins = design.pins[name]
        if cell.kind == "macro":
            return [pin for pin in pins if cell.direction(pin) == "input"]
        if cell.kind == "clock gate":
            chosen = list(cell.gate_enable)
            chosen += [pin for pin in cell.gate_test if pins.get(pin) not in self.analysis.constants]
            return [pin for pin in chosen if pin in pins]
        chosen = []
        for expression in [cell.next_state]:
            fixed = {pin: self.analysis.constants[pins[pin]] for pin in expression.names
                     if pins.get(pin) in self.analysis.constants}
            free = [pin for pin in expression.names if pin not in fixed]
            for pin in free:
                others = [other for other in free if other != pin]
                for values in itertools.product((0, 1), repeat=len(others)):
                    assignment = dict(fixed)
                    assignment.update(zip(others, values))
                    if expression.value({**assignment, pin: 0}) != expression.value({**assignment, pin: 1}):
                        chosen.append(pin)
                        break
        return [pin for pin in dict.fromkeys(chosen) if pin in pins]

    def reach(self, sources):
        """For every net, the set (as bits) of the sources that reach it combinationally."""
        design = self.design
        reached = defaultdict(int)
        for bit, nets in enumerate(sources):
            for net in nets:
                reached[net] |= 1 << bit
        for name in self.analysis.order:
            if name in self.clamps:
                continue
            arcs = self.analysis.arcs.get(name, {})
            pins = design.pins[name]
            for output, sensitive in arcs.items():
                value = 0
                for pin in sensitive:
                    value |= reached.get(pins[pin], 0)
                if value:
                    reached[pins[output]] |= value
        return reached


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def bits_of(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


def prefix(name):
    if "." not in name:
        return "top"
    return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])


def element_name(instance):
    """An instance name without the register suffix that synthesis adds."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Accepted:
    def __init__(self, entries, kind):
        self.kind = kind
        self.entries = []
        for number, entry in enumerate(entries, 1):
            reason = entry.get("reason", "").strip()
            if not reason:
                raise CheckError(f"{kind} entry {number} has no reason")
            sources = entry.get("from", [])
            targets = entry.get("to", [])
            clamps = entry.get("through") == "clamps"
            clock = entry.get("clock")
            returns = "from_clamps" in entry
            if "through" in entry and not clamps:
                raise CheckError(f"{kind} entry {number}: through must be \"clamps\"")
            if clock is not None and kind != "release":
                raise CheckError(f"{kind} entry {number}: only a release entry names a clock")
            if kind == "assertion" and (targets or clamps or clock is not None):
                raise CheckError(f"{kind} entry {number} names only the reset in from")
            if returns:
                if kind != "crossing" or sources or clamps:
                    raise CheckError(f"{kind} entry {number}: from_clamps goes in a crossing entry, "
                                     f"without from and through")
                sources = entry["from_clamps"]
            if not sources or (not targets and not clamps and kind != "assertion"):
                raise CheckError(f"{kind} entry {number} needs {'from_clamps' if returns else 'from'} and to")
            self.entries.append({
                "number": number,
                "from": [(text, wildcard(text)) for text in sources],
                "to": [(text, wildcard(text)) for text in (targets or ["*"])],
                "clamps": clamps,
                "returns": returns,
                "clock": clock,
                "used_from": set(),
                "used_to": set(),
            })

    def check_clamp_groups(self, groups):
        for entry in self.entries:
            for text, _ in entry["from"] if entry["returns"] else []:
                if text not in groups:
                    raise CheckError(f"{self.kind} entry {entry['number']}: {text} is no clamp group "
                                     f"(clamp_groups has {', '.join(sorted(groups))})")

    def accepts_return(self, group, target):
        """A crossing entry that names the clamp group and the element behind it."""
        for entry in self.entries:
            if not entry["returns"] or group not in [text for text, _ in entry["from"]]:
                continue
            target_hit = [text for text, pattern in entry["to"] if pattern.match(target)]
            if target_hit:
                entry["used_from"].add(group)
                entry["used_to"].update(target_hit)
                return True
        return False

    def accepts(self, names, target, clamp, clock=None):
        for entry in self.entries:
            if entry["returns"] or entry["clamps"] != clamp or entry["clock"] not in (None, clock):
                continue
            source_hit = [text for text, pattern in entry["from"] if any(pattern.match(n) for n in names)]
            target_hit = [text for text, pattern in entry["to"] if pattern.match(target)]
            if source_hit and target_hit:
                entry["used_from"].update(source_hit)
                entry["used_to"].update(target_hit)
                return True
        return False

    def registered(self, names):
        """An assertion entry whose patterns match every root of a reset group."""
        for entry in self.entries:
            hits = [text for text, pattern in entry["from"] if any(pattern.match(n) for n in names)]
            if hits and all(any(pattern.match(n) for _, pattern in entry["from"]) for n in names):
                entry["used_from"].update(hits)
                return True
        return False

    def unmatched(self):
        lines = []
        for entry in self.entries:
            for text, _ in entry["from"]:
                if text not in entry["used_from"]:
                    key = "from_clamps" if entry["returns"] else "from"
                    lines.append(f"{self.kind} entry {entry['number']}: {key} {text} matches nothing")
            for text, _ in entry["to"]:
                if text not in entry["used_to"] and not (entry["clamps"] and text == "*") \
                        and self.kind != "assertion":
                    lines.append(f"{self.kind} entry {entry['number']}: to {text} matches nothing")
        return lines


def rule_crossings(check, accepted, assertions, data_inputs, report):
    design = check.design
    raw_groups = {key: check.raw(key) for key in check.roots if key}
    raw_groups = {key: ports for key, ports in raw_groups.items() if ports}

    # A reset that an input releases at any time but that asserts only at a
    # clock edge, through a register, is not raw for its crossings.
    registered = [key for key in raw_groups if assertions.registered([check.net_label(root) for root, _ in key])]
    for key in registered:
        del raw_groups[key]

    # sources: outputs of raw elements, and the data inputs themselves
    sources = []
    labels = []
    for key in sorted(raw_groups, key=check.group_label):
        for name in check.roots[key]:
            cell = design.masters[name]
            nets = [design.pins[name][pin] for pin in cell.state_outputs if pin in design.pins[name]]
            nets += [design.pins[name][pin] for pin in cell.gate_output if pin in design.pins[name]]
            sources.append(nets)
            labels.append((element_name(name), key))
    for port in data_inputs:
        nets = [net for net, driver in design.driver.items() if driver == ("port", port)]
        if not nets:
            raise CheckError(f"input {port} is not in the netlist")
        sources.append(nets)
        labels.append((port, None))
    reached = check.reach(sources)

    # endpoints
    violations = defaultdict(lambda: {"sources": set()})
    visited = 0
    endpoints = []
    for name in check.elements:
        for pin in check.endpoints(name):
            endpoints.append((name, pin, False))
    for name in sorted(check.clamps):
        cell = design.masters[name]
        for pin in cell.inputs():
            endpoints.append((name, pin, True))
    for instance, pin, clamp in endpoints:
        value = reached.get(design.pins[instance][pin], 0)
        if not value:
            continue
        target_key = None if clamp else check.endpoint_group(instance)
        name = element_name(instance)
        for bit in bits_of(value):
            visited += 1
            source, key = labels[bit]
            if key is not None and key == target_key:
                continue
            # A data input named in an entry stands for its data path. Elements that it clears
            # asynchronously are accepted only by their own names, or a raw clear could hide behind
            # an entry written for a synchronous one.
            names = [source] + ([label for label in (check.net_label(root) for root, _ in key)
                                 if label not in data_inputs] if key else [])
            if accepted.accepts(names, name, clamp):
                continue
            group = check.group_label(key) if key else f"input {source}"
            violations[(group, name, pin)]["sources"].add(source)
            violations[(group, name, pin)]["target"] = "clamp" if clamp else check.group_label(target_key)
    for net, ports in design.output_nets.items():
        if reached.get(net, 0):
            visited += 1
    if visited == 0:
        raise CheckError("the fan-out of the raw groups and of the inputs reaches no endpoint")

    report.append("Rule 1, reset-domain crossings")
    report.append("")
    for key, ports in sorted(raw_groups.items(), key=lambda item: check.group_label(item[0])):
        members = check.roots[key]
        prefixes = sorted({prefix(name) for name in members})
        report.append(f"raw group {check.group_label(key)}: {len(members)} elements in {', '.join(prefixes)}, "
                      f"asynchronous through {', '.join(ports)}")
    for key in sorted(registered, key=check.group_label):
        members = check.roots[key]
        prefixes = sorted({prefix(name) for name in members})
        report.append(f"registered group {check.group_label(key)}: {len(members)} elements in "
                      f"{', '.join(prefixes)}, asserted at an edge")
    report.append("")
    return violations


def rule_returns(check, accepted, report):
    """Element inputs that a clamp output reaches. A clamp can close at any time, so each is a crossing."""
    design = check.design
    sources = []
    labels = []
    for group, members in check.clamp_groups.items():
        for name in members:
            cell = design.masters[name]
            sources.append([design.pins[name][pin] for pin in cell.functions if pin in design.pins[name]])
            labels.append((name, group))
    reached = check.reach(sources)

    violations = defaultdict(lambda: {"sources": set()})
    reach_of = defaultdict(lambda: {"pins": 0, "elements": set(), "ports": []})
    decided = {}
    for instance in check.elements:
        name = element_name(instance)
        for pin in check.endpoints(instance):
            value = reached.get(design.pins[instance][pin], 0)
            found = defaultdict(set)
            for bit in bits_of(value):
                source, group = labels[bit]
                found[group].add(source)
            for group, clamps in found.items():
                reach_of[group]["pins"] += 1
                reach_of[group]["elements"].add(name)
                if (group, name) not in decided:
                    decided[(group, name)] = accepted.accepts_return(group, name)
                if decided[(group, name)]:
                    continue
                record = violations[(f"clamp {group}", name, pin)]
                record["sources"].update(clamps)
                record["target"] = check.group_label(check.endpoint_group(instance))
    for net, ports in design.output_nets.items():
        for bit in bits_of(reached.get(net, 0)):
            reach_of[labels[bit][1]]["ports"].extend(ports)
    if not reach_of:
        raise CheckError("the clamp outputs reach no endpoint and no output")

    report.append("Rule 3, clamped returns")
    report.append("")
    for group, members in check.clamp_groups.items():
        reach = reach_of.get(group)
        if reach is None:
            where = "reaching nothing"
        else:
            parts = []
            if reach["pins"]:
                prefixes = sorted({prefix(name) for name in reach["elements"]})
                parts.append(f"{count(reach['pins'], 'pin')} of {count(len(reach['elements']), 'element')} "
                             f"in {', '.join(prefixes)}")
            if reach["ports"]:
                parts.append(f"the outputs {', '.join(sorted(set(reach['ports'])))}")
            where = "reaching " + " and ".join(parts)
        span = members[0] if len(members) == 1 else f"{members[0]} to {members[-1]}"
        report.append(f"clamp group {group}: {count(len(members), 'clamp')} ({span}), {where}")
    report.append("")
    return violations


def rule_releases(check, accepted):
    design = check.design
    violations = {}
    cache = {}
    for name in check.elements:
        cell = design.masters[name]
        clock = check.clock(name)
        for pin in cell.asynchronous_pins():
            net = design.pins[name][pin]
            if net in check.analysis.constants:
                continue
            level = cell.active_level(pin)
            if (net, level, clock) not in cache:
                cache[(net, level, clock)] = release_sources(check, net, level, clock)
            root, _ = check.trace_root(net)
            for leaf, edge, problem in cache[(net, level, clock)]:
                names = [leaf, check.net_label(root)]
                if accepted.accepts(names, element_name(name), False, clock):
                    continue
                violations[(leaf, element_name(name), pin)] = (edge, problem, clock)
    return violations


def release_sources(check, net, level, clock):
    """Leaves of a reset pin whose change releases it at a time that the timer does not check."""
    design = check.design
    analysis = check.analysis
    leaves, cells = check.cone(net)
    drivers = {design.driver[cone_net][0] for cone_net in cells}
    order = [name for name in analysis.order if name in drivers]
    cells = set(cells)
    found = []

    def simulate(values):
        nets = dict(analysis.constants)
        nets.update(zip(leaves, values))
        for name in order:
            cell = design.masters[name]
            pins = design.pins[name]
            for output, function in cell.functions.items():
                if pins.get(output) in cells:
                    # an input that the held values make irrelevant may take any value
                    nets[pins[output]] = function.value({pin: nets.get(pins[pin], 0) for pin in function.names})
        return nets[net]

    table = {values: simulate(values) for values in itertools.product((0, 1), repeat=len(leaves))}
    for position, leaf in enumerate(leaves):
        for before, after in ((0, 1), (1, 0)):
            releases = any(
                values[position] == before and result == level
                and table[values[:position] + (after,) + values[position + 1:]] != level
                for values, result in table.items())
            if not releases:
                continue
            edge = "rise" if after else "fall"
            driver = design.driver[leaf]
            if driver[0] == "port":
                port = driver[1]
                if check.timed.get(clock) == port and after == 1:
                    continue
                found.append((port, edge, f"{port} {'rises' if after else 'falls'} at any time"))
                continue
            instance, output = driver
            source = element_name(instance)
            source_cell = design.masters[instance]
            if source_cell.kind not in ("flop",):
                found.append((source, edge, f"released by a {source_cell.kind} output"))
                continue
            if check.clock(instance) != clock:
                found.append((source, edge, f"released from {check.clock(instance)}, not {clock}"))
                continue
            live = [pin for pin in source_cell.asynchronous_pins()
                    if design.pins[instance].get(pin) not in analysis.constants]
            forced = source_cell.forced_values(output, live)
            if after in forced:
                found.append((source, edge, f"released through the asynchronous {forced[after]} of the flop"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--accepted", required=True, help="accepted crossings and releases (TOML)")
    parser.add_argument("--report", help="file for the full list")
    arguments = parser.parse_args()
    start = time.time()

    try:
        with open(arguments.accepted, "rb") as stream:
            accepted_file = tomllib.load(stream)
        settings = accepted_file["design"]
        crossings = Accepted(accepted_file.get("crossing", []), "crossing")
        releases = Accepted(accepted_file.get("release", []), "release")
        assertions = Accepted(accepted_file.get("assertion", []), "assertion")
        cells = read_liberty(arguments.liberty)
        netlist = read_verilog(arguments.netlist, settings["top"])
        design = Design(netlist, cells)
        analysis = Analysis(design, settings.get("held", {}))
        check = Check(design, analysis, settings)
        check.assign_groups()
        report = []
        crossings.check_clamp_groups(check.clamp_groups)
        crossing_violations = rule_crossings(check, crossings, assertions, settings["data_inputs"], report)
        release_violations = rule_releases(check, releases)
        clamp_report = []
        return_violations = rule_returns(check, crossings, clamp_report) if check.clamp_groups else {}
    except (CheckError, KeyError, tomllib.TOMLDecodeError, OSError) as error:
        print(f"reset domains: cannot check {arguments.netlist}: {error}")
        print("reset domains: FAIL (no verdict)")
        return 2

    groups = list(report)
    summary = groups + write_report(check, report, crossing_violations, release_violations,
                                    return_violations, clamp_report)
    unmatched = crossings.unmatched() + releases.unmatched() + assertions.unmatched()
    report.append("Accepted list")
    report.append("")
    report.extend(unmatched or ["every entry matches"])

    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
    print("\n".join(summary))
    for line in unmatched:
        print(line)
    elapsed = time.time() - start
    failed = crossing_violations or release_violations or return_violations or unmatched
    counts = (f"{len(check.elements)} elements ({len(check.held)} spares held in reset left out), "
              f"{len(check.roots)} reset groups, {len(check.clamp_groups)} clamp groups, "
              f"rule 1: {len(crossing_violations)} crossings, rule 2: {len(release_violations)} releases, "
              f"rule 3: {len(return_violations)} clamped returns, "
              f"{len(unmatched)} unmatched entries, {elapsed:.0f} s")
    print(f"reset domains: {'FAIL' if failed else 'PASS'} ({counts})")
    return 1 if failed else 0


def write_report(check, report, crossing_violations, release_violations, return_violations, clamp_report):
    crossings = crossing_lines(report, crossing_violations)
    report.append("")

    report.append("Rule 2, timed release")
    report.append("")
    releases = defaultdict(list)
    for (leaf, name, pin), (edge, problem, clock) in sorted(release_violations.items()):
        report.append(f"release: {name}/{pin} ({clock}) released by {leaf} ({edge}): {problem}")
        releases[f"{leaf} ({edge}, {problem}) -> {prefix(name)}"].append(f"{name}/{pin}")
    report.append("")

    report.extend(clamp_report)
    returns = crossing_lines(report, return_violations)
    if clamp_report:
        report.append("")

    summary = [f"Rule 1: {len(crossing_violations)} endpoint pins reached across reset groups"]
    summary += table(crossings)
    summary.append(f"Rule 2: {len(release_violations)} reset pins released untimed")
    summary += table(releases)
    if clamp_report:
        summary.append("")
        summary += [line for line in clamp_report if line.startswith("clamp group ")]
        summary.append(f"Rule 3: {len(return_violations)} endpoint pins reached from clamp outputs, not accepted")
        summary += table(returns)
    else:
        summary.append("Rule 3: not run, the design table names no clamps")
    return summary


def crossing_lines(report, violations):
    rows = defaultdict(list)
    for (group, name, pin), record in sorted(violations.items()):
        sources = sorted(record["sources"])
        more = f" and {len(sources) - 3} more" if len(sources) > 3 else ""
        report.append(f"crossing: {group} -> {name}/{pin} ({record['target']}) from {', '.join(sources[:3])}{more}")
        for source_prefix in sorted({prefix(source) for source in sources}):
            rows[f"[{group}] {source_prefix} -> [{record['target']}] {prefix(name)}"].append(f"{name}/{pin}")
    return rows


def table(rows):
    return [f"  {label}: {len(pins)} pins, such as {pins[0]}" for label, pins in sorted(rows.items())]


if __name__ == "__main__":
    sys.exit(main())
