#!/usr/bin/env bash
# Full sign-off of the final layout and the project's own checks
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
build="${SFE_BUILD:-build/sfe}"
config="${SIGNOFF_CONFIG:-signoff/sfe.toml}"
design="${DESIGN_JSON:-design.json}"
name=$(basename "$config" .toml)
final="$build/6_final.odb"
logs="${SIGNOFF_LOGS:-build/signoff_logs}"
work="${CHECK_WORK:-build}"
mkdir -p "$logs"
passed=0
failed=0
failures=""

# Run one check and count it; its output goes to a log and its tail to the screen
check() {
    local name="$1"
    shift
    echo "signoff: running $name: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: --- $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: --- $name FAILED"
    fi
    tail -n 20 "$logs/$name.log"
}

[ -f "$final" ] || { echo "signoff: missing $final"; echo "0 passed, 1 failed"; exit 1; }

check signoff signoff run "$config" --record -j "$threads" --out "build/signoff/$name"
check clock env CLOCK_LAYOUT="$final" INSERTION_LIMIT=350 SKEW_LIMIT=80 LEAD_MIN="${CLOCK_LEAD_MIN:-}" \
    openroad -threads "$threads" -no_init -exit scripts/clock_report.tcl
check slvt env SFE_DB="$final" SLVT_LIMIT_PCT=35 openroad -threads "$threads" -no_init -exit scripts/vt_share.tcl
check floorplan env SFE_DB="$final" openroad -threads "$threads" -no_init -exit scripts/check_floorplan.tcl
check scan env SCAN_WORK="$work/scan_final" scripts/scan_shift.sh "$final"
check xcheck env DESIGN_JSON="$design" XCHECK_WORK="$work/xcheck" scripts/reset_xcheck.sh
check latency env DESIGN_JSON="$design" BUILD_DIR="$work/latency" scripts/update_latency.sh
check latency_netlist env DESIGN_JSON="$design" NETLIST="$build/6_final.v" BUILD_DIR="$work/latency_netlist" \
    scripts/update_latency.sh
for corner in slow fast; do
    check "scan_en_$corner" env SFE_DB="$final" SCAN_EN_CORNER=$corner \
        openroad -threads "$threads" -no_init -exit scripts/scan_en_timing.tcl
done
check hold_buffers env SFE_DB="$final" HOLD_REPORT="$build/reports/6_final.hold_buffers.rpt" \
    openroad -threads "$threads" -no_init -exit scripts/hold_buffers.tcl

# Release 2.0's spare cells
if [ -n "${SPARE_CENSUS:-}" ]; then
    check spares env SFE_DB="$final" SPARE_CLUSTERS=56 SPARE_REPORT="$build/reports/6_final.spares.rpt" \
        openroad -threads "$threads" -no_init -exit scripts/spare_census.tcl
fi

# Release 2.0's gated register-file clocks, on the workload run of the RTL
if [ -n "${CLOCK_PULSES:-}" ]; then
    check clock_pulses env DESIGN_JSON="$design" BUILD_DIR="$work/clock_pulses" \
        scripts/power_estimate.sh --pulses "$work/clock_pulses/pulses.txt"
fi

echo "signoff: failed checks:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
