#!/usr/bin/env bash
# Release 2.0 flow inputs against the release 2.0 commit
set -u -o pipefail
cd "$(dirname "$0")/.."

base="${1:-9f13b50}"
work="${RELEASE2_WORK:-build/release2_unchanged}"
mkdir -p "$work"
echo "release2: comparing release 2.0's flow inputs with $base"
git rev-parse --verify -q "$base^{commit}" > /dev/null || { echo "release2: FAIL, no commit $base"; exit 1; }

# Sources, patches, models, the whole flow and the frozen start, each judged
# by scripts/release_file_same.sh
paths="rtl eco/change1 rev2 macros model tb design.json flow signoff/sfe_r2.frozen_start.def"
changed=$(git diff --name-only "$base" -- $paths)
untracked=$(git ls-files --others --exclude-standard -- $paths)
failed=0
for file in $changed $untracked; do
    scripts/release_file_same.sh "$base" "$file" release2 || failed=1
done

# The Makefile's rules and variables, without comments or blank lines. The
# change 2 section, from its header to the end, is left out, and so is the
# signoff rule (its target line and recipe up to the next blank line) on
# both sides, because that rule goes on to build and sign off change 2.
strip_makefile() {
    sed -e '/^# ---- change 2: /,$d' -e '/^signoff:/,/^[[:space:]]*$/d' |
        sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$/d'
}
git show "$base:Makefile" | strip_makefile > "$work/Makefile.base"
strip_makefile < Makefile > "$work/Makefile.now"
if ! diff "$work/Makefile.base" "$work/Makefile.now" > "$work/Makefile.diff"; then
    cat "$work/Makefile.diff"
    echo "release2: FAIL the Makefile's release 2.0 rules differ from $base"
    failed=1
fi

count=$(git ls-files -- $paths | wc -l)
if [ "$failed" -ne 0 ]; then
    echo "release2: FAIL"
    exit 1
fi
echo "release2: PASS, $count files and the Makefile's rules but signoff equal $base or differ as listed"
