#!/usr/bin/env bash
# Port-to-bank write latency of every bank

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/latency}
banks=${NUM_BANKS:-8}
mkdir -p "$build"

# Take the clock-gate model from the kit under the LVT name the RTL uses
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  sed -n '/^`ifdef _udp_def_altos_latch_/,/^`endif/p' "$kit"
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit"
} | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$build/icg_lvt.v"
grep -q "module ICGx1_ASAP7_75t_L" "$build/icg_lvt.v"

# Build the RTL of design.json with the latency bench
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
echo "update_latency: building with ${#rtl[@]} RTL files, $banks banks"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4 \
  --top-module latency_tb -GNUM_BANKS="$banks" -Mdir "$build/obj" -o latency \
  model/sfe_model.sv macros/fakeregfile_128x64.v "$build/icg_lvt.v" "${rtl[@]}" tb/latency_tb.sv \
  > "$build/build.log" 2>&1 || { grep -m 5 "%Error" "$build/build.log"; exit 1; }

# Run and keep the verdict
echo "update_latency: running"
"$build/obj/latency" "$@" | tee "$build/latency.log" | grep -v "^- "
grep -q "^LATENCY PASS" "$build/latency.log"
