#!/bin/sh
# Equivalence of a layout netlist with the RTL: tools/eqcheck.sh NETLIST WORK_DIR [THREADS]
set -eu
netlist=$1
threads=${3:-4}
root=$(cd "$(dirname "$0")/.." && pwd -P)

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real work folder with its inputs one folder below
mkdir -p "$2"
work=$(cd "$2" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

synth=${SYNTH_DIR:-build/synth}
platform=$FLOW_HOME/platforms/ihp-sg13g2
macro=RM_IHPSG13_1P_256x48_c2_bm_bist
cp "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/cells.lib"
cp "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib" "$work/in/macro.lib"
cp -r "$root/$synth/stages" "$work/in/stages"

# Reference from the copy of the RTL that synthesis read. The scan outputs
# are tied low there and driven by the stitched chains in the layout, so both
# sides lose them.
cd "$root"
gatesyn ref --top sram_subsystem --lib "$work/in/cells.lib" --lib "$work/in/macro.lib" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
    $(cat "$synth/rtl.f")
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^\s*output\s+\[7:0\]\s+scan_out\s*;", " wire [7:0] scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY

cd "$work"
sed "s/^budget_wall_s:.*/&\nthreads: $threads/" "$root/tools/eqcheck.yaml" > job.yaml
eqcheck --config job.yaml
