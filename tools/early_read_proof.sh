#!/bin/sh
# Sequential equivalence from the reset of a synthesized copy with the design's RTL:
# tools/early_read_proof.sh REFERENCE_LIST NETLIST WORK_DIR [THREADS]
set -eu
reference=$1
netlist=$2
threads=${4:-4}
root=$(cd "$(dirname "$0")/.." && pwd -P)

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$3"
work=$(cd "$3" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/trace.vcd"
mkdir -p "$work/in"

platform=$FLOW_HOME/platforms/ihp-sg13g2
macro=RM_IHPSG13_1P_256x48_c2_bm_bist
cp "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/cells.lib"
cp "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib" "$work/in/macro.lib"
cp "$netlist" "$work/in/net.v"
cp -r "$(dirname "$netlist")/stages" "$work/in/stages"

cd "$root"
gatesyn ref --top sram_subsystem --lib "$work/in/cells.lib" --lib "$work/in/macro.lib" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" --threads "$threads" $(cat "$reference")

# The layout check's job in mode reset, so that both designs start from the
# reset. Mode replace, which that check uses, found no relation between the
# registers of a mutant and the RTL and gave no answer. Mode reset refuses a
# job without reset_cycles, but with two clocks it counts no ticks and applies
# the reset at once.
cd "$work"
{
    echo "# Copy of the RTL against the design's RTL, run by tools/early_read_proof.sh in its work folder"
    sed -e '1d' -e 's/^mode:.*/mode: reset/' -e "s/^budget_wall_s:.*/budget_wall_s: 1200\nthreads: $threads/" \
        "$root/tools/eqcheck.yaml"
    echo "reset: {hresetn: 0, trstn: 0}"
    echo "reset_cycles: 16"
    echo "trace_vcd: 'trace.vcd'"
} > job.yaml
eqcheck --config job.yaml
