#!/usr/bin/env bash
# Flow stage runner
set -eu -o pipefail

name=$1
output=$2
shift 2
build=$(dirname "$output")
stamp="$build/stamps/$name.sha256"
log="$build/logs/$name.log"
mkdir -p "$build/stamps" "$build/logs" "$build/reports"

# Hash the inputs' names and contents, never their dates, because every
# checkout lays the files anew
digest=$(
    for file in ${STAGE_INPUTS:-}; do
        [ -f "$file" ] || { echo "$name: missing input $file" >&2; exit 1; }
        printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
    printf 'key %s\n' "${STAGE_KEY:-}"
)
digest=$(printf '%s\n' "$digest" | sha256sum | cut -d' ' -f1)

# Keep the stage when nothing changed
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$name: inputs unchanged, keeping $output"
    exit 0
fi

# Run it
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log"
    exit 1
fi
[ -f "$output" ] || { echo "$name: $output was not written, see $log"; exit 1; }
echo "$digest" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
