#!/usr/bin/env bash
# Landing checks: sign-off of the sources, the flow through placement, own checks
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failures=""

# Run one step and count it
step() {
    local name="$1"
    shift
    echo "ci: === $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: --- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: --- $name FAILED in $((SECONDS - start)) s"
    fi
}

# Judge a signoff verdict from its last line
signoff_step() {
    local log="build/ci/$1.log"
    shift
    mkdir -p build/ci
    signoff "$@" 2>&1 | tee "$log"
    local verdict
    verdict="$(tail -n 1 "$log")"
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
        *) return 1 ;;
    esac
}

step function signoff_step function run signoff/sfe.toml --only lock,design,bench,mutants
step latency scripts/update_latency.sh
step flow make THREADS="$threads" chains
step floorplan openroad -threads "$threads" -exit scripts/check_floorplan.tcl
step early signoff_step early run signoff/sfe.toml --early build/sfe/3_2_chains.odb

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
