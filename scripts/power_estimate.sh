#!/usr/bin/env bash
# Workload power with gated register-file clocks

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "power_estimate: FAIL $*"
  exit 1
}

# The pulse mode stops after the run and judges the clock pulses alone
mode=power
if [ "${1:-}" = --pulses ]; then
  mode=pulses
  shift
fi
[ $# -eq 1 ] || fail "usage: scripts/power_estimate.sh [--pulses] OUTPUT_FILE"
output=$1
design=${DESIGN_JSON:-build/r2/src/design.json}
build=${BUILD_DIR:-build/r2_power}
reference=${REFERENCE:-build/signoff/sfe_change1}
banks=${NUM_BANKS:-8}
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
started=$(date +%s)
mkdir -p "$build"

# Read the design file
[ -s "$design" ] || fail "design file $design is missing or empty"
python3 - "$design" > "$build/design.env" <<'EOF' || fail "design file $design not read"
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
runs = bench["plusargs"]
workload = next((run for run in runs if "workload" in run), runs[0] if runs else "")
print("rtl=(" + " ".join(shlex.quote(name) for name in design["files"]) + ")")
print("bench=(" + " ".join(shlex.quote(name) for name in bench["files"]) + ")")
print("top=" + shlex.quote(bench["top"]))
print("workload=" + shlex.quote(workload))
print("period_ns=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
EOF
source "$build/design.env"
macro_model=${MACRO_MODEL:-$(dirname "$design")/macros/fakeregfile_128x64.v}
[ ${#rtl[@]} -gt 0 ] || fail "$design lists no RTL"
[ ${#bench[@]} -gt 0 ] || fail "$design lists no bench"
[ -n "$workload" ] || fail "$design lists no bench run"
for file in "${rtl[@]}" "${bench[@]}" "$macro_model" tests/power/enable_count.sv; do
  [ -s "$file" ] || fail "missing or empty source $file"
done
echo "power_estimate: $design, ${#rtl[@]} RTL files, bench $top, run '$workload' at $period_ns ns"

# Take the clock-gate model from the kit under the LVT name the RTL uses
{
  sed -n '/^`ifdef _udp_def_altos_latch_/,/^`endif/p' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
} | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$build/icg_lvt.v"
grep -q "module ICGx1_ASAP7_75t_L" "$build/icg_lvt.v" || fail "no clock-gate model in $build/icg_lvt.v"

# Build the bench with the probe, unless the same sources were built last time
sources=("$build/icg_lvt.v" "$macro_model" "${rtl[@]}" "${bench[@]}" tests/power/enable_count.sv)
printf '%s\n' "${sources[@]}" | xargs sha256sum > "$build/sources.new"
if [ -x "$build/obj/bench" ] && cmp -s "$build/sources.new" "$build/sources.sha"; then
  echo "power_estimate: sources unchanged, reusing $build/obj/bench"
else
  rm -f "$build/sources.sha"
  echo "power_estimate: building with Verilator, log in $build/build.log"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2 \
    --top-module "$top" -Mdir "$build/obj" -o bench "${sources[@]}" \
    > "$build/build.log" 2>&1 || {
      grep -m 5 "%Error" "$build/build.log" || tail -n 5 "$build/build.log"
      fail "the build stopped, see $build/build.log"
    }
  mv "$build/sources.new" "$build/sources.sha"
  echo "power_estimate: built in $(( $(date +%s) - started )) s"
fi

# Run the workload as the bench check does, with the period last
echo "power_estimate: running $workload"
read -r -a plusargs <<< "$workload"
status=0
"$build/obj/bench" +verilator+seed+1 "${plusargs[@]}" "+period_ns=$period_ns" > "$build/run.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || fail "the simulation exited with $status, see $build/run.log"

# Check the verdict: the bench's last line before the counts and the simulator's report
last=$(grep -v -e '^- ' -e '^ENABLE_COUNT ' "$build/run.log" | tail -n 1)
grep -q '^BENCH FAIL' "$build/run.log" && fail "the bench failed, see $build/run.log"
[ "$last" = "BENCH PASS" ] || fail "the bench's last line is '$last', not BENCH PASS"
grep -E '^(FIGURE|workload:|BENCH)' "$build/run.log" | sed 's/^/  /'
echo "power_estimate: $(grep -c '^ENABLE_COUNT ' "$build/run.log" || true) count lines"

# Compare each macro clock pin's pulses with its enabled cycles
if [ "$mode" = pulses ]; then
  python3 -B tests/power/clock_pulses.py --counts "$build/run.log" --pins $((4 * banks)) --output "$output" ||
    fail "clock pulses, see the messages above"
  echo "power_estimate: PASS clock pulses, table in $output, $(( $(date +%s) - started )) s"
  exit 0
fi

# Derive the power from the counts and the reference release
echo "power_estimate: deriving from $reference"
python3 tests/power/power_estimate.py --counts "$build/run.log" --design "$design" --reference "$reference" \
  --macro-lib "$liberty/fakeregfile_128x64.lib" --gate-lib "$liberty/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib" \
  --banks "$banks" --output "$output" || fail "no estimate, see the messages above"
echo "power_estimate: PASS, table in $output, $(( $(date +%s) - started )) s"
