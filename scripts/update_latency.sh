#!/usr/bin/env bash
# Port-to-bank write latency of every bank

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-}
design=${DESIGN_JSON:-design.json}
model=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["model"])' "$design")
regfile_model="$(dirname "$design")/macros/fakeregfile_128x64.v"
[ -f "$regfile_model" ] || regfile_model=macros/fakeregfile_128x64.v
banks=${NUM_BANKS:-8}
jobs=3
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
started=$(date +%s)
if [ -n "$netlist" ]; then
  build=${BUILD_DIR:-build/latency_netlist}
else
  build=${BUILD_DIR:-build/latency}
fi
mkdir -p "$build"

fail() {
  echo "update_latency: FAIL $*"
  exit 1
}

if [ -z "$netlist" ]; then
  # Take the clock-gate model from the kit under the LVT name the RTL uses
  {
    sed -n '/^`ifdef _udp_def_altos_latch_/,/^`endif/p' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  } | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$build/icg_lvt.v"
  grep -q "module ICGx1_ASAP7_75t_L" "$build/icg_lvt.v" || fail "no clock-gate model in $build/icg_lvt.v"

  # List the RTL of the design file
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  sources=("$build/icg_lvt.v" "${rtl[@]}")
  defines=()
  options=()
  echo "update_latency: building the RTL, ${#rtl[@]} files, $banks banks"
else
  [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
  grep -q '^module sfe\b' "$netlist" || fail "no module sfe in $netlist"

  # Copy the RVT models of the kit under the L and SL names as well. The timing
  # sections go and the delayed inputs of the timing checks are tied to the
  # pins. Each flop drives its output through a nonblocking assignment,
  # because Verilator evaluates the table of a flop behind a clock gate or a
  # deeper tree branch after the flops of the earlier edges have changed, so
  # that it would take the new value of the stage before it.
  cells="$build/cells"
  rm -rf "$cells"
  mkdir -p "$cells"
  echo "update_latency: writing the cell models for flavours L, R and SL to $cells"
  for flavour in L R SL; do
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
      [ -f "$kit/asap7sc7p5t_$group.v" ] || fail "missing $kit/asap7sc7p5t_$group.v"
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e '/^\s*\/\/ Timing/,/^\s*endspecify/d' \
          -e '/^\s*wire \(delayed_[A-Za-z0-9]*\(, \)\?\)*;$/ s/delayed_\([A-Za-z0-9]*\)/delayed_\1 = \1/g' \
          -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1reg \2_held;\n\1always @(\3) \2_held <= \3;\n\1assign \2 = \2_held;/' \
          "$kit/asap7sc7p5t_$group.v" > "$cells/${group%%_*}_$flavour.v"
      [ "$(grep -c '^endmodule' "$cells/${group%%_*}_$flavour.v")" = "$(grep -c '^module' "$kit/asap7sc7p5t_$group.v")" ] \
        || fail "models of $group lost modules in the rewrite"
    done
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/empty.v" > "$cells/EMPTY_$flavour.v"
  done
  grep -q 'QN_held <= int_fwire_IQN' "$cells/SEQ_L.v" && grep -q 'wire delayed_D = D' "$cells/SEQ_L.v" \
    || fail "the flop models were not rewritten as expected"

  # List the write pins of macro A in every bank under their flattened names
  for ((bank = 0; bank < banks; bank++)); do
    macro="gen_bank[$bank].u_bank.u_regfile_a.u_macro"
    grep -qF "fakeregfile_128x64 \\$macro " "$netlist" || fail "no instance $macro in $netlist"
    echo "assign macro_clock[$bank] = dut.\\$macro .wclk;"
    echo "assign macro_enable[$bank] = dut.\\$macro .wen_in;"
    echo "assign macro_address[$bank] = dut.\\$macro .waddr_in;"
  done > "$build/macro_pins.svh"

  sources=("$cells"/*.v "$netlist")
  defines=(+define+NETLIST "+incdir+$build")

  # Compile without optimization, since the flat netlist makes hundreds of
  # large C++ files and the run is short
  options=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
  echo "update_latency: building the netlist $netlist, $banks banks"
fi

# Build the bench
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j "$jobs" \
  --top-module latency_tb -GNUM_BANKS="$banks" -Mdir "$build/obj" -o latency "${defines[@]}" "${options[@]}" \
  "$model" "$regfile_model" "${sources[@]}" tb/latency_tb.sv \
  > "$build/build.log" 2>&1 || {
    grep -m 5 "%Error" "$build/build.log" || tail -n 5 "$build/build.log"
    fail "the build stopped, see $build/build.log"
  }
echo "update_latency: built in $(( $(date +%s) - started )) s"

# Run and keep the log
echo "update_latency: running"
"$build/obj/latency" "$@" 2>&1 | tee "$build/latency.log" | grep -v "^- " \
  || fail "the simulation stopped, see $build/latency.log"

# Check that every bank has a row and the verdict is a pass
rows=$(grep -cE '^ *[0-9]+ +[0-9]+ +pass$' "$build/latency.log" || true)
grep -q "^LATENCY PASS" "$build/latency.log" || fail "no LATENCY PASS in $build/latency.log"
[ "$rows" -eq "$banks" ] || fail "$rows of $banks banks passed in $build/latency.log"
echo "update_latency: PASS, $rows banks in $(( $(date +%s) - started )) s"
