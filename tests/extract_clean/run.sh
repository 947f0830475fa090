#!/usr/bin/env bash
# Cases for scripts/extract_clean.sh, the check that closes the slew stage.
# Three lines are those of extraction summaries of release 2.0: the slew
# stage's result in its trial on the clean run's database (clean), the clean
# run's final layout (21 slew misses) and the second ECO round's input (setup
# and slew misses); the rest are edits of the clean line.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check=scripts/extract_clean.sh
failed=0

# name, expected status, summary line (none: no file)
while IFS='|' read -r name expected line; do
    [ -n "$name" ] || continue
    summary="$work/$name.summary.txt"
    if [ "$line" != none ]; then printf '%s\n  slow: setup WNS 8.1 ps, hold WNS 18.2 ps\n' "$line" > "$summary"; fi
    "$check" "$summary" > "$work/$name.out" 2>&1
    status=$?
    if [ "$status" -eq "$expected" ]; then
        echo "extract_clean test: ok   $name (status $status): $(cat "$work/$name.out")"
    else
        echo "extract_clean test: MISS $name: status $status, expected $expected: $(cat "$work/$name.out")"
        failed=1
    fi
done <<'CASES'
clean|0|5_5_slew: setup WNS 8.1 ps, 0 setup misses, hold WNS 4.6 ps, 0 hold misses, 0 slew misses, 0 signal nets without wires
slew_misses|1|6_final: setup WNS 8.6 ps, 0 setup misses, hold WNS 4.9 ps, 0 hold misses, 21 slew misses, 0 signal nets without wires
setup_misses|1|5_4_eco2.before: setup WNS -7.7 ps, 10 setup misses, hold WNS 0.6 ps, 0 hold misses, 48 slew misses, 0 signal nets without wires
hold_misses|1|5_5_slew: setup WNS 8.1 ps, 0 setup misses, hold WNS -1.2 ps, 3 hold misses, 0 slew misses, 0 signal nets without wires
unrouted|1|5_5_slew: setup WNS 8.1 ps, 0 setup misses, hold WNS 4.6 ps, 0 hold misses, 0 slew misses, 2 signal nets without wires
unparsed|1|5_5_slew: setup WNS 8.1 ps, 0 setup misses, hold WNS 4.6 ps, 0 hold misses
empty|1|
missing|1|none
CASES

if [ "$failed" -ne 0 ]; then
    echo "extract_clean test: FAIL"
    exit 1
fi
echo "extract_clean test: PASS, 8 cases"
