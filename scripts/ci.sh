#!/usr/bin/env bash
# Landing checks: sign-off of the sources, the flow through placement, own checks
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=""

# Judge a signoff verdict from its last line
signoff_verdict() {
    local log="$1"
    shift
    signoff "$@" > "$log" 2>&1
    cat "$log"
    case "$(tail -n 1 "$log")" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
        *) return 1 ;;
    esac
}

# Patch a copy of the sources for change 1 and check its bench
change1_sources() {
    eco/change1/sources.sh build/change1/src &&
        signoff_verdict "$logs/change1.log" run signoff/sfe_change1.toml --only lock,design,bench -j 4 --out build/signoff/ci_change1
}

# Patch a copy of the sources for release 2.0 and check its bench
release2_sources() {
    rev2/sources.sh build/r2/src &&
        scripts/regfile_collision.sh build/r2/src/macros/fakeregfile_128x64.v &&
        signoff_verdict "$logs/r2.log" run signoff/sfe_r2.toml --only lock,design,bench -j 4 --out build/signoff/ci_r2
}

# Patch a copy of the sources for change 2 and check its bench
change2_sources() {
    eco/change2/sources.sh build/change2/src &&
        signoff_verdict "$logs/change2.log" run signoff/sfe_change2.toml --only lock,design,bench -j 4 --out build/signoff/ci_change2
}

# Run one step in the background, its output to a log
start_step() {
    local name="$1"
    shift
    echo "ci: starting $name: $*"
    ( "$@" > "$logs/$name.out" 2>&1; echo $? > "$logs/$name.rc" ) &
}

# Count a finished step
count_step() {
    local name="$1"
    echo "ci: === $name"
    tail -n 25 "$logs/$name.out"
    if [ -f "$logs/$name.rc" ] && [ "$(cat "$logs/$name.rc")" = 0 ]; then
        passed=$((passed + 1))
        echo "ci: --- $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: --- $name FAILED"
    fi
}

rm -f "$logs"/*.rc

# Sources and flow side by side
start_step function signoff_verdict "$logs/function.log" run signoff/sfe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function
start_step flow make THREADS="$threads" place
wait

# Own checks of the sources, and the sources of change 1 patched into a copy
start_step latency scripts/update_latency.sh
start_step xcheck scripts/reset_xcheck.sh
start_step change1 change1_sources
start_step r2 release2_sources
start_step release1 scripts/release1_unchanged.sh da6759f
start_step change2 change2_sources
start_step release2 scripts/release2_unchanged.sh 9f13b50
start_step pulse_cases tests/power/clock_pulses_cases.sh
start_step extract_clean tests/extract_clean/run.sh

# Checks of the placed design
if [ -f build/sfe/3_3_place.odb ]; then
    start_step floorplan env SFE_DB=build/sfe/3_3_place.odb openroad -threads "$threads" -no_init -exit scripts/check_floorplan.tcl
    start_step early signoff_verdict "$logs/early.log" run signoff/sfe.toml --early build/sfe/3_3_place.odb -j 4 --out build/signoff/ci_early
fi
wait

for name in function flow latency xcheck change1 r2 release1 change2 release2 pulse_cases extract_clean floorplan early; do
    count_step "$name"
done

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
