"""Pin edits on a copy of a flat netlist, for the bad cases of the gate-level checks."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))

import gate_netlist  # noqa: E402


def instance_span(body, instance):
    """Start and end of an instance's connection list in the netlist text."""
    match = re.search(r"\s" + re.escape(gate_netlist.reference(instance)) + r"\s*\(", body)
    if match is None:
        raise ValueError(f"no instance {instance}")
    end = body.index(");", match.end())
    return match.end(), end


def set_pin(body, instance, pin, net):
    """Connects a pin to a net or a constant (1'b1), or leaves it open when net is empty."""
    start, end = instance_span(body, instance)
    text = body[start:end]
    connection = re.compile(r"\." + pin + r"\s*\([^()]*\)")
    if not connection.search(text):
        raise ValueError(f"{instance} has no pin {pin}")
    value = gate_netlist.reference(net) if net and not net[0].isdigit() else net
    text = connection.sub(lambda _: f".{pin}({value})", text, count=1)
    return body[:start] + text + body[end:]


def set_master(body, instance, master):
    match = re.search(r"(\S+)(\s+" + re.escape(gate_netlist.reference(instance)) + r"\s*\()", body)
    return body[:match.start(1)] + master + body[match.end(1):]


def remove_pin(body, instance, pin):
    start, end = instance_span(body, instance)
    text = body[start:end]
    text, count = re.subn(r"\s*\." + pin + r"\s*\([^()]*\)\s*,?", "", text, count=1)
    if count != 1:
        raise ValueError(f"{instance} has no pin {pin}")
    text = text.rstrip().rstrip(",")
    return body[:start] + text + body[end:]


def add_pin(body, instance, pin, net):
    """Connects a pin that the instance leaves out of its connection list."""
    start, end = instance_span(body, instance)
    if re.search(r"\." + pin + r"\s*\(", body[start:end]):
        raise ValueError(f"{instance} already lists pin {pin}")
    return body[:start] + f".{pin}({gate_netlist.reference(net)}),\n    " + body[start:]
