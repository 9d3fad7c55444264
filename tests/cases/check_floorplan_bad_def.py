#!/usr/bin/env python3
"""Writes a copy of a placed or routed DEF with one floorplan or scan fault,
and prints the line that scripts/check_floorplan.py must print for it.

Usage: check_floorplan_bad_def.py CASE LAYOUT_DEF COPY_DEF [USED_SPARES]

A printed line that starts with "miss: " is a miss that must fail the check.
Any other line must be printed by a check that passes. USED_SPARES is the list
of spare cells that a metal-only change wired in, which the check is given too.

Cases:
  mirrored_macro       the lower macro of a pair turned to R0, so that both
                       face the same way
  cell_in_keep_out     a standard cell moved into the keep-out below a macro
  wires_at_placement   a wire added to one net of a placement
  unrouted             a routed layout with its signal wires taken out
  chain_cut_after_hold the scan input behind a hold buffer taken off its net
  clamp_bypassed       the last flop of chain 4 wired past its clamp
  tied_spares          an always-on and a switched spare group, every input
                       tied low (a sound layout)
  spare_on_chain       a spare flop stitched between two flops of a chain
  spare_drives_chain   a spare flop driving the scan input of a chain's flop
  spare_on_clock       a switched spare flop clocked from a flop's clock net
  used_spare_clock_tied
                       the clock pin of a used spare flop moved onto a tie
                       net of its group
  unused_spare_on_clock
                       an unused spare buffer put between a clock net and the
                       clock pin of the last flop of chain 0
"""

import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
OUTPUTS = ("Q", "X", "Y", "GCLK", "L_LO", "L_HI")
CASES = ("mirrored_macro", "cell_in_keep_out", "wires_at_placement", "unrouted", "chain_cut_after_hold",
         "clamp_bypassed", "tied_spares", "spare_on_chain", "spare_drives_chain", "spare_on_clock",
         "used_spare_clock_tied", "unused_spare_on_clock")

# Cells of a spare group, in the order of flow/spares.tcl
SPARE_MIX = (("inv_0", "sg13g2_inv_2"), ("inv_1", "sg13g2_inv_2"), ("buf", "sg13g2_buf_2"),
             ("nand2", "sg13g2_nand2_2"), ("nor2", "sg13g2_nor2_2"), ("and2", "sg13g2_and2_2"),
             ("or2", "sg13g2_or2_2"), ("mux2", "sg13g2_mux2_2"), ("xor2", "sg13g2_xor2_1"),
             ("flop", "sg13g2_sdfrbpq_1"))
TIE_FANOUT = 8


def plain(name):
    return name.replace("\\", "")


def lef_cells():
    cells = {}
    name = pin = None
    with open(os.path.join(PLATFORM, "sg13g2_stdcell.lef")) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                cells[name] = {"width": 0, "inputs": []}
            elif name and words[:1] == ["SIZE"]:
                cells[name]["width"] = float(words[1])
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "INPUT"] and pin not in ("VDD", "VSS"):
                cells[name]["inputs"].append(pin)
            elif words[:1] == ["END"] and words[1:] == [pin]:
                pin = None
    return cells


class Layout:
    def __init__(self, text):
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        start = re.search(r"^NETS \d+ ;\n", text, re.M)
        end = text.index("\nEND NETS", start.end())
        self.head, self.tail = text[:start.start()], text[end:]
        self.nets = [entry for entry in text[start.end():end].split(";") if entry.strip()]
        components = self.head[self.head.index("\nCOMPONENTS"):self.head.index("\nEND COMPONENTS")]
        self.masters = dict(re.findall(r"^    - (\S+) (\S+) ", components, re.M))
        self.net_of = {term: index for index in range(len(self.nets)) for term in self.terms(index)}

    def name(self, index):
        return self.nets[index].split()[1]

    def terms(self, index):
        return re.findall(r"\( (\S+) (\S+) \)", self.nets[index].split("+")[0])

    def find(self, owner, pin):
        return self.net_of[(owner, pin)]

    def driver(self, index):
        terms = self.terms(index)
        return next(((owner, pin) for owner, pin in terms if pin in OUTPUTS),
                    next(((owner, pin) for owner, pin in terms if owner == "PIN"), None))

    def remove(self, owner, pin):
        index = self.find(owner, pin)
        term = " ( %s %s )" % (owner, pin)
        if term not in self.nets[index]:
            raise SystemExit("%s %s is not written as expected in net %s" % (owner, pin, self.name(index)))
        self.nets[index] = self.nets[index].replace(term, "", 1)
        del self.net_of[(owner, pin)]

    def add(self, index, owner, pin):
        name = self.name(index)
        self.nets[index] = self.nets[index].replace(name, "%s ( %s %s )" % (name, owner, pin), 1)
        self.net_of[(owner, pin)] = index

    def new_net(self, name, terms):
        self.nets.append("\n    - %s %s + USE SIGNAL " % (name, " ".join("( %s %s )" % term for term in terms)))
        for term in terms:
            self.net_of[term] = len(self.nets) - 1

    def place(self, cells, y, orient, group=None):
        lines = "".join("    - %s %s + PLACED ( %d %d ) %s ;\n" % (name, master, at, y, orient)
                        for name, master, at in cells)
        self.head = self.head.replace("END COMPONENTS", lines + "END COMPONENTS", 1)
        self.head = re.sub(r"^COMPONENTS (\d+) ;", lambda match: "COMPONENTS %d ;"
                           % (int(match.group(1)) + len(cells)), self.head, count=1, flags=re.M)
        if group:
            self.tail = re.sub(r"^(    - %s )" % group, lambda match: match.group(1)
                               + " ".join(name for name, _, _ in cells) + " ", self.tail, count=1, flags=re.M)

    def write(self, path):
        count = "NETS %d ;\n" % len(self.nets)
        with open(path, "w") as handle:
            handle.write(self.head + count + ";".join(self.nets) + ";" + self.tail)

    def flop(self, name):
        return self.masters.get(name, "").startswith("sg13g2_sdf") and not re.match(
            r"^(u_switched\.)?spare_\d+_", plain(name))

    def switched(self, name):
        return plain(name).startswith("u_switched.")


# A spare group as flow/spares.tcl builds it, abutted from the place of an
# existing flop of its region. Pins in loose stay off the tie nets.
def add_spare_group(layout, prefix, anchor, group=None, loose=()):
    cells = lef_cells()
    place = re.search(r"^    - %s \S+ .*?\+ PLACED \( (\d+) (\d+) \) (\S+)" % re.escape(anchor),
                      layout.head, re.M)
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    inputs = [("%s_%s" % (prefix, kind), pin) for kind, master in SPARE_MIX for pin in cells[master]["inputs"]
              if (kind, pin) not in loose]
    ties = (len(inputs) + TIE_FANOUT - 1) // TIE_FANOUT
    members = [("%s_tie_%d" % (prefix, index), "sg13g2_tielo") for index in range(ties)]
    members += [("%s_%s" % (prefix, kind), master) for kind, master in SPARE_MIX]
    placed = []
    for name, master in members:
        placed.append((name, master, x))
        x += round(cells[master]["width"] * layout.units)
    layout.place(placed, y, orient, group)
    for index in range(ties):
        layout.new_net("%s_tie_lo_%d" % (prefix, index), [("%s_tie_%d" % (prefix, index), "L_LO")]
                       + inputs[index * TIE_FANOUT:(index + 1) * TIE_FANOUT])
    return "%s_flop" % prefix, len(members)


# A net from one chain flop's Q straight to the next one's SCD
def scan_link(layout, switched=False):
    for index in range(len(layout.nets)):
        source = layout.driver(index)
        if not source or source[1] != "Q" or not layout.flop(source[0]) or layout.switched(source[0]) != switched:
            continue
        for owner, pin in layout.terms(index):
            if pin == "SCD" and layout.flop(owner):
                return index, source[0], owner
    raise SystemExit("no flop drives a scan input directly")


# The flop or port behind a cell's output, back through buffers and delay cells
def upstream(layout, owner, pin):
    while owner != "PIN" and not layout.flop(owner):
        owner, pin = layout.driver(layout.find(owner, "A"))
    return owner, pin


def first_flop(layout, switched):
    return next(name for name in sorted(layout.masters) if layout.flop(name) and layout.switched(name) == switched)


# Flops of a chain from its last to its first, back from scan_out through
# the cells on the way
def chain_flops(layout, number):
    owner = layout.driver(layout.find("PIN", "scan_out[%d]" % number))[0]
    flops = []
    while owner != "PIN":
        if layout.masters[owner].startswith("sg13g2_sdf"):
            flops.append(owner)
            owner = layout.driver(layout.find(owner, "SCD"))[0]
        else:
            owner = layout.driver(layout.find(owner, "A"))[0]
    return flops


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in CASES:
        sys.exit(__doc__)
    case, source, target = sys.argv[1:4]
    used = set()
    if len(sys.argv) == 5:
        used = {line.strip() for line in open(sys.argv[4]) if line.strip()}
    text = open(source).read()

    if case in ("mirrored_macro", "cell_in_keep_out"):
        macro = re.search(r"^    - (\S+) RM_IHPSG13_1P_256x48_c2_bm_bist \+ FIXED \( (\d+) (\d+) \) FS .*$",
                          text, re.M)
        name = plain(macro.group(1))
        if case == "mirrored_macro":
            line = macro.group(0)
            text = text.replace(line, line.replace(") FS +", ") N +"), 1)
            expected = "miss: %s faces down onto" % name
        else:
            cell = re.search(r"^    - (\S+) (sg13g2_\w+) \+ PLACED \( (\d+) (\d+) \) (\S+) ;$", text, re.M)
            # Two rows below the macro, or half its halo there where that is narrower
            below = int(re.search(r"\+ HALO \d+ (\d+)", macro.group(0)).group(1))
            x = int(macro.group(2)) + 20000
            y = int(macro.group(3)) - (7560 if below > 7560 else below // 2)
            text = text.replace(cell.group(0), "    - %s %s + PLACED ( %d %d ) %s ;"
                                % (cell.group(1), cell.group(2), x, y, cell.group(5)), 1)
            expected = "miss: %s stands in the keep-out of %s" % (plain(cell.group(1)), name)
        open(target, "w").write(text)
        print(expected)
        return

    layout = Layout(text)

    # Planted groups take numbers after those of any groups that the layout
    # already carries, whose cells the check counts too
    existing = [re.match(r"^(?:u_switched\.)?spare_(\d+)_", plain(name)) for name in layout.masters]
    numbers = [int(match.group(1)) for match in existing if match]
    spare_cells = sum(1 for match in existing if match and match.string not in used)
    spare_flops = sum(1 for name in layout.masters
                      if re.match(r"^(?:u_switched\.)?spare_\d+_flop$", plain(name)) and plain(name) not in used)
    first = max(numbers) + 1 if numbers else 0
    always_on_prefix = "spare_%d" % first
    switched_prefix = "u_switched.spare_%d" % (first + 1)
    if case == "wires_at_placement":
        index = scan_link(layout)[0]
        layout.nets[index] += "\n      + ROUTED Metal2 ( 100000 100000 ) ( * 104000 ) "
        expected = "miss: routed wires on 1 of %d nets, such as %s, so this is no placement" \
            % (len(layout.nets), plain(layout.name(index)))
    elif case == "unrouted":
        layout.nets = [re.sub(r"\s*\+ ROUTED.*", " ", entry, flags=re.S) for entry in layout.nets]
        expected = "miss: no net carries a routed wire, so this is no routed layout"
    elif case == "chain_cut_after_hold":
        for index in range(len(layout.nets)):
            source = layout.driver(index)
            if not source or not plain(source[0]).startswith("hold"):
                continue
            cut = next((owner for owner, pin in layout.terms(index) if pin == "SCD" and layout.flop(owner)), None)
            if cut:
                break
        else:
            raise SystemExit("no hold buffer drives a scan input")
        # Back from the hold buffer to the flop that the chain now stops at,
        # and on to its scan input
        stop = upstream(layout, *source)[0]
        count = 0
        owner = stop
        while owner != "PIN":
            count += 1
            owner, port = upstream(layout, *layout.driver(layout.find(owner, "SCD")))
        number = int(re.search(r"\d+", port).group(0))
        layout.remove(cut, "SCD")
        expected = "miss: chain %d does not run from scan_in[%d] to scan_out[%d]: the walk stops at %s after %d " \
            "flops" % (number, number, number, plain(stop), count)
    elif case == "clamp_bypassed":
        index = layout.find("PIN", "scan_out[4]")
        owner = layout.driver(index)[0]
        while ".u_clamp." not in owner:
            owner = layout.driver(layout.find(owner, "A"))[0]
        clamp_out = layout.find(owner, "X")
        last, last_pin = layout.driver(layout.find(owner, "A"))
        layout.remove(last, last_pin)
        layout.remove(owner, "X")
        layout.add(clamp_out, last, last_pin)
        expected = "miss: chain 4 leaves the switched region without a clamp"
    elif case == "tied_spares":
        always_on = add_spare_group(layout, always_on_prefix, first_flop(layout, False))[1]
        switched = add_spare_group(layout, switched_prefix, first_flop(layout, True), "PD_SW")[1]
        expected = "spares: %d cells, %d of them flops" % (spare_cells + always_on + switched, spare_flops + 2)
    elif case in ("spare_on_chain", "spare_drives_chain"):
        index, _, follower = scan_link(layout)
        loose = [("flop", "SCD")] if case == "spare_on_chain" else []
        flop = add_spare_group(layout, always_on_prefix, follower, loose=loose)[0]
        layout.remove(follower, "SCD")
        if case == "spare_on_chain":
            layout.add(index, flop, "SCD")
            expected = "miss: spare flop %s is on chain" % flop
        else:
            expected = "miss: spare flop %s drives the scan input of %s" % (flop, plain(follower))
        layout.new_net("%s_scan" % flop, [(flop, "Q"), (follower, "SCD")])
    elif case == "spare_on_clock":
        anchor = first_flop(layout, True)
        flop = add_spare_group(layout, switched_prefix, anchor, "PD_SW", loose=[("flop", "CLK")])[0]
        clock = layout.find(anchor, "CLK")
        layout.add(clock, flop, "CLK")
        expected = "miss: spare flop %s has CLK on the clock net %s of hclk" % (flop, plain(layout.name(clock)))
    elif case == "used_spare_clock_tied":
        flops = sorted(name for name in layout.masters
                       if plain(name) in used and layout.masters[name].startswith("sg13g2_sdf"))
        if not flops:
            raise SystemExit("no used spare flop in the list")
        flop = flops[0]
        number = next((number for number in range(8) if flop in chain_flops(layout, number)), None)
        if number is None:
            raise SystemExit("used spare flop %s is on no chain" % plain(flop))
        group = re.sub(r"_flop$", "_tie_", plain(flop))
        tie = next((index for index in range(len(layout.nets))
                    if (layout.driver(index) or ("", ""))[1] == "L_LO"
                    and plain(layout.driver(index)[0]).startswith(group)), None)
        if tie is None:
            raise SystemExit("no tie net of %s" % group)
        layout.remove(flop, "CLK")
        layout.add(tie, flop, "CLK")
        domain = "switched" if layout.switched(flop) else "always-on"
        expected = "miss: chain %d holds %s, a %s flop on None" % (number, plain(flop), domain)
    else:
        buffer = next((name for name in sorted(layout.masters)
                       if re.match(r"^spare_\d+_buf$", plain(name)) and plain(name) not in used), None)
        if buffer is None:
            raise SystemExit("no unused always-on spare buffer")
        flop = chain_flops(layout, 0)[0]
        clock = layout.find(flop, "CLK")
        layout.remove(buffer, "A")
        layout.add(clock, buffer, "A")
        layout.remove(flop, "CLK")
        if (buffer, "X") in layout.net_of:
            layout.remove(buffer, "X")
        layout.new_net("%s_clock" % plain(buffer), [(buffer, "X"), (flop, "CLK")])
        expected = "miss: spare cell %s has A on the clock net %s of hclk" % (plain(buffer), plain(layout.name(clock)))
    layout.write(target)
    print(expected)


if __name__ == "__main__":
    main()
