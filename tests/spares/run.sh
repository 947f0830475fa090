#!/usr/bin/env bash
# Spare-cell census test
set -u -o pipefail
cd "$(dirname "$0")/../.."

base="${SFE_DB:-build/sfe/6_final.odb}"
work="${SPARE_WORK:-build/spares_trial}"
mkdir -p "$work"
[ -f "$base" ] || { echo "spares: FAIL: missing $base"; exit 1; }

# Case and the checks that must fail in it
cases=(
    "base:census placement ties outputs scan clock reach"
    "good:"
    "incomplete:census reach"
    "status:placement"
    "tie:ties"
    "loaded:outputs"
    "scan:census ties scan"
    "clock:clock"
    "reach:census reach"
)
bad=0

for entry in "${cases[@]}"; do
    case_name="${entry%%:*}"
    expected="${entry#*:}"
    database="$work/$case_name.odb"

    # Build the case's layout
    if [ "$case_name" = base ]; then
        database="$base"
    else
        echo "spares: building $case_name"
        SFE_DB="$base" SPARE_CASE="$case_name" SPARE_OUT="$database" \
            timeout 600 openroad -no_init -threads 2 -exit tests/spares/make_spares.tcl \
            > "$work/$case_name.build.log" 2>&1
        if ! grep -q "make_spares: wrote" "$work/$case_name.build.log"; then
            tail -n 5 "$work/$case_name.build.log"
            echo "spares: FAIL $case_name: the layout was not built"
            bad=$((bad + 1))
            continue
        fi
    fi

    # Run the census against the 60 clusters that make_spares.tcl builds
    SFE_DB="$database" SPARE_REPORT="$work/$case_name.rpt" SPARE_CLUSTERS=60 \
        timeout 600 openroad -no_init -threads 2 -exit scripts/spare_census.tcl \
        > "$work/$case_name.log" 2>&1
    status=$?
    [ "$case_name" = base ] || rm -f "$database"
    grep -E '^(PASS|FAIL|  miss)' "$work/$case_name.log" | sed "s/^/  $case_name | /"

    # Compare the failed checks with the expected ones
    failed=$(grep -oE '^FAIL [a-z]+' "$work/$case_name.log" | cut -d' ' -f2 | xargs)
    want_status=$([ -n "$expected" ] && echo 1 || echo 0)
    if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$work/$case_name.log"; then
        echo "spares: FAIL $case_name: the census did not finish (exit $status)"
        bad=$((bad + 1))
    elif [ "$failed" = "$expected" ] && [ "$status" = "$want_status" ]; then
        echo "spares: PASS $case_name: exit $status, failed {${failed}}"
    else
        echo "spares: FAIL $case_name: exit $status, failed {${failed}}, expected {${expected}}"
        bad=$((bad + 1))
    fi
done

echo "spares: $((${#cases[@]} - bad)) of ${#cases[@]} cases as expected"
[ "$bad" -eq 0 ]
