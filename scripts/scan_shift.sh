#!/usr/bin/env bash
# Scan shift simulation on the placed or final netlist
set -eu -o pipefail
cd "$(dirname "$0")/.."

source="${1:-${SCAN_DB:-build/sfe/3_3_place.odb}}"
work="${SCAN_WORK:-build/scan}"
margin=64
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
kit="$flow_home/platforms/asap7/verilog/stdcell"
started=$(date +%s)
step=setup

# Report every early exit as a failure
trap 'rc=$?; [ $rc -eq 0 ] || echo "scan: FAIL during $step (exit $rc)"' EXIT

mkdir -p "$work"
for tool in openroad iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || { echo "scan: missing tool $tool"; exit 1; }
done
[ -f "$source" ] || { echo "scan: missing $source"; exit 1; }

# Write the netlist, unless one is given
step="netlist"
case "$source" in
    *.v)
        netlist="$source"
        echo "scan: using the netlist $netlist"
        ;;
    *)
        netlist="$work/$(basename "$source" .odb).v"
        echo "scan: writing $netlist from $source"
        SCAN_DB="$source" SCAN_NETLIST="$netlist" \
            timeout 300 openroad -threads 4 -no_init -exit tests/scan/write_netlist.tcl > "$work/netlist.log" 2>&1 \
            || { tail -n 20 "$work/netlist.log"; exit 1; }
        ;;
esac
[ -s "$netlist" ] || { echo "scan: $netlist is empty"; exit 1; }

# Copy the RVT models of the kit under the L and SL names as well. The timing
# sections go, since Icarus ignores them and evaluating their gates doubles the
# run time, and the delayed inputs that the timing checks drove are tied to
# the pins instead. The flops get a 20 ps clock-to-output delay, so that a
# flop behind a clock gate, which sees the zero-delay clock edge some delta
# cycles later, still samples the old value of the stage before it.
step="cell models"
echo "scan: building the cell models for flavours L, R and SL"
cells="$work/cells"
rm -rf "$cells"
mkdir -p "$cells"
for flavour in L R SL; do
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
        [ -f "$kit/asap7sc7p5t_$group.v" ] || { echo "scan: missing $kit/asap7sc7p5t_$group.v"; exit 1; }
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e '/^\s*\/\/ Timing/,/^\s*endspecify/d' \
            -e '/^\s*wire \(delayed_[A-Za-z0-9]*\(, \)\?\)*;$/ s/delayed_\([A-Za-z0-9]*\)/delayed_\1 = \1/g' \
            -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_IQ/\1buf #0.02 (\2, int_fwire_IQ/' \
            "$kit/asap7sc7p5t_$group.v" > "$cells/${group%%_*}_$flavour.v"
        [ "$(grep -c '^endmodule' "$cells/${group%%_*}_$flavour.v")" = "$(grep -c '^module' "$kit/asap7sc7p5t_$group.v")" ] \
            || { echo "scan: models of $group lost modules in the rewrite"; exit 1; }
    done
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/empty.v" > "$cells/EMPTY_$flavour.v"
done
grep -q 'buf #0.02 (QN' "$cells/SEQ_L.v" && grep -q 'wire delayed_D = D' "$cells/SEQ_L.v" \
    || { echo "scan: the flop models were not rewritten as expected"; exit 1; }
models=("$cells"/*.v macros/fakeregfile_128x64.v)

# Trace the chains in the netlist
step="trace"
echo "scan: tracing the chains in $netlist"
python3 tests/scan/scan_chains.py trace "$netlist" "$work/chains.json" "${models[@]}"

# Shift for the longest chain and the margin
cycles=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
lengths = [chain["length"] for chain in report["chains"] if chain["length"] is not None]
print(max(lengths + [-(-report["scan_flops"] // 16)]) + int(sys.argv[2]) + 1)
' "$work/chains.json" "$margin")

# Compile and run the bench
step="compile"
echo "scan: compiling the netlist with Icarus"
timeout 600 iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "${models[@]}" "$netlist" tests/scan/scan_shift_tb.v > "$work/compile.log" 2>&1 \
    || { tail -n 20 "$work/compile.log"; exit 1; }

step="simulation"
echo "scan: shifting $cycles cycles with scan_en high and rst_n high"
rm -f "$work/shift.log"
timeout 900 vvp -n "$work/scan_shift.vvp" +cycles="$cycles" +log="$work/shift.log" 2>&1 | tee "$work/run.log"
grep -q '^scan: shifted' "$work/run.log" || { echo "scan: the simulation did not finish"; exit 1; }

# Compare the outputs with the traced chains
step="check"
python3 tests/scan/scan_chains.py check "$work/chains.json" "$work/shift.log" --margin "$margin"
echo "scan: done in $(( $(date +%s) - started )) s"
