#!/usr/bin/env bash
# Read-back checks of the hand-off views
set -u
cd "$(dirname "$0")/.."

build="${SFE_BUILD:-build/sfe}"
threads="${THREADS:-4}"
corners="${VIEWS_CORNERS:-slow typical fast}"
modes="${VIEWS_MODES:-func shift}"
only="${VIEWS_ONLY:-}"
logs="$build/logs"
mkdir -p "$logs" "$build/reports"
export SFE_BUILD="$build"
openroad="openroad -threads $threads -no_init -exit"
sta="sta -threads $threads -no_init -no_splash -exit"
passed=0
failures=""

# Run one check with its output to a log. It passes on a zero exit status and
# its own PASS line, so that a check that stops early never passes.
run_check() {
    local name="$1"
    local check="$2"
    shift 2
    if [ -n "$only" ] && [ "$only" != "$check" ]; then
        return
    fi
    local log="$logs/check_views_$name.log"
    local start
    start=$(date +%s)
    echo "check_views: $name, log in $log"
    "$@" > "$log" 2>&1
    local status=$?
    grep "^check_views $check" "$log"
    if [ "$status" = 0 ] && grep -q "^check_views $check: PASS" "$log"; then
        passed=$((passed + 1))
        echo "check_views: $name passed in $(( $(date +%s) - start )) s"
    else
        grep -v -e "^check_views $check" -e "1212" "$log" | tail -n 5
        failures="$failures $name"
        echo "check_views: $name FAILED (exit status $status)"
    fi
}

run_check gds gds sh -c "cmp '$build/6_final.gds' '${VIEWS_DIR:-$build/views}/sfe.gds' && echo 'check_views gds: identical to 6_final.gds' && echo 'check_views gds: PASS'"
run_check lef lef env VIEWS_CHECK=lef $openroad scripts/check_views.tcl
run_check netlist netlist python3 scripts/check_views.py
run_check spef spef env VIEWS_CHECK=spef $sta scripts/check_views.tcl
for corner in $corners; do
    for mode in $modes; do
        run_check "sdc_${mode}_$corner" sdc env VIEWS_CHECK=sdc VIEWS_MODE="$mode" VIEWS_CORNER="$corner" \
            $sta scripts/check_views.tcl
    done
    run_check "liberty_flat_$corner" liberty_flat env VIEWS_CHECK=liberty_flat VIEWS_CORNER="$corner" \
        $sta scripts/check_views.tcl
    run_check "liberty_$corner" liberty env VIEWS_CHECK=liberty VIEWS_CORNER="$corner" \
        $sta scripts/check_views.tcl
done

if [ "$passed" = 0 ] && [ -z "$failures" ]; then
    echo "check_views: FAIL, no check ran"
    exit 1
fi
if [ -n "$failures" ]; then
    echo "check_views: FAIL, $passed passed, failed:$failures"
    exit 1
fi
echo "check_views: PASS, $passed checks"
