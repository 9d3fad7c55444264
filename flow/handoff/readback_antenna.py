"""Antenna areas of the abstract read back by the router beside the kit's tech LEF"""

# Run by openroad -python: the Tcl interface of odb cannot return a pin's
# antenna areas, so this read-back stands beside flow/handoff/readback_lef.tcl.

import os
import sys
from pathlib import Path

from openroad import Tech

handoff = Path(os.environ["HANDOFF_DIR"])
abstract = os.environ.get("HANDOFF_LEF", str(handoff / "sram_subsystem.lef"))
platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"

tech = Tech()
tech.readLef(str(platform / "lef/sg13g2_tech.lef"))
tech.readLef(abstract)
master = tech.getDB().findMaster("sram_subsystem")
if master is None:
    sys.exit("readback: the abstract holds no macro sram_subsystem")

# Layout's areas, to compare with what the router read
expected = {}
for line in (handoff / "antenna.tsv").read_text().splitlines():
    if not line.startswith("#"):
        pin, _, _, gate, diffusion = line.split("\t")[:5]
        expected[pin] = (float(gate), float(diffusion))

counts = {}
missing = []
differing = []
for mterm in master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    direction = mterm.getIoType()
    gates = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
    diffusions = mterm.getDiffArea()
    count = counts.setdefault(direction, {"pins": 0, "gate": 0, "zero gate": 0, "diffusion": 0})
    count["pins"] += 1
    count["gate"] += bool(gates)
    count["zero gate"] += any(area == 0 for area, _ in gates)
    count["diffusion"] += bool(diffusions)
    if not (gates if direction == "INPUT" else diffusions):
        missing.append(mterm.getName())
        continue
    gate = sum(area for area, _ in gates)
    diffusion = sum(area for area, _ in diffusions)
    layout_gate, layout_diffusion = expected.get(mterm.getName(), (None, None))
    if layout_gate is None or abs(gate - layout_gate) > 1e-4 or abs(diffusion - layout_diffusion) > 1e-4:
        differing.append(f"{mterm.getName()} ({gate:g} and {diffusion:g} um2 against {layout_gate} and {layout_diffusion})")

for direction, count in sorted(counts.items()):
    print(f"readback: lef antenna {direction} {count['pins']} pins, gate area on {count['gate']} "
          f"({count['zero gate']} of them 0), diffusion area on {count['diffusion']}")
if missing:
    sys.exit(f"readback: lef antenna value missing on {len(missing)} pins: " + ", ".join(missing))
if differing:
    sys.exit(f"readback: lef antenna values differ from the layout's on {len(differing)} pins: " + ", ".join(differing))
print(f"readback: lef antenna values of all {sum(count['pins'] for count in counts.values())} signal pins equal the layout's")
