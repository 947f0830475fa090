#!/usr/bin/env bash
# Passes when an extraction summary of flow/extract.tcl reports no setup,
# hold or slew miss and no signal net without wires. A missing or unreadable
# summary fails.
set -u -o pipefail
summary=${1:?usage: extract_clean.sh SUMMARY}
[ -r "$summary" ] || { echo "extract_clean: FAIL, no summary $summary"; exit 1; }
first=$(head -n 1 "$summary")
pattern='^[^:]+: setup WNS -?[0-9.]+ ps, ([0-9]+) setup misses, hold WNS -?[0-9.]+ ps, ([0-9]+) hold misses, ([0-9]+) slew misses, ([0-9]+) signal nets without wires$'
if ! [[ $first =~ $pattern ]]; then
    echo "extract_clean: FAIL, unparsed summary line in $summary: $first"
    exit 1
fi
read -r setup hold slew open <<< "${BASH_REMATCH[1]} ${BASH_REMATCH[2]} ${BASH_REMATCH[3]} ${BASH_REMATCH[4]}"
if [ "$setup" -ne 0 ] || [ "$hold" -ne 0 ] || [ "$slew" -ne 0 ] || [ "$open" -ne 0 ]; then
    echo "extract_clean: FAIL $summary: $first"
    exit 1
fi
echo "extract_clean: PASS $summary: $first"
