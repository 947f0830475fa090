#!/usr/bin/env bash
# Four-state reset simulation in Icarus: no control output unknown after reset
set -eu -o pipefail
cd "$(dirname "$0")/.."

work=${XCHECK_WORK:-build/xcheck}
design=${DESIGN_JSON:-design.json}
mkdir -p "$work"
kit_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$kit_cells" ] || { echo "xcheck: missing $kit_cells"; exit 1; }

# Model the LVT clock gate by the kit's RVT one, in the build folder only
echo "xcheck: building the clock-gate model"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit_cells" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$work/icg_lvt.v"
awk '/^primitive altos_latch/,/^endprimitive/' "$kit_cells" > "$work/primitives.v"

# Compile the RTL, the register-file model of its release and the bench
regfile_model="$(dirname "$design")/macros/fakeregfile_128x64.v"
[ -f "$regfile_model" ] || regfile_model=macros/fakeregfile_128x64.v
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
echo "xcheck: compiling"
iverilog -g2012 -o "$work/xcheck.vvp" -s sfe_xcheck_tb \
    "$work/primitives.v" "$work/icg_lvt.v" "$regfile_model" $files tests/xcheck/sfe_xcheck_tb.sv 2>&1 | tee "$work/compile.log"

# Run it
echo "xcheck: simulating $*"
vvp -n "$work/xcheck.vvp" "$@" | tee "$work/run.log"
grep -q '^XCHECK PASS$' "$work/run.log"
