#!/usr/bin/env bash
# Release 1.x flow inputs against the release 1.1 commit
set -u -o pipefail
cd "$(dirname "$0")/.."

base="${1:-da6759f}"
work="${RELEASE1_WORK:-build/release1_unchanged}"
mkdir -p "$work"
echo "release1: comparing release 1.0's and 1.1's flow inputs with $base"
git rev-parse --verify -q "$base^{commit}" > /dev/null || { echo "release1: FAIL, no commit $base"; exit 1; }

# Sources, patches, models and every flow file but release 2.0's own, each
# judged by scripts/release_file_same.sh
paths="rtl eco/change1 macros model tb design.json flow"
changed=$(git diff --name-only "$base" -- $paths ':(exclude)flow/r2')
untracked=$(git ls-files --others --exclude-standard -- $paths ':(exclude)flow/r2')
failed=0
for file in $changed $untracked; do
    scripts/release_file_same.sh "$base" "$file" release1 || failed=1
done

# The Makefile's rules and variables, without comments, with release 2.0's
# section left out and the former signoff target under its new name
strip_makefile() {
    sed -e '/^# ---- release 2.0/,$d' -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$/d' \
        -e 's/^signoff-1:/signoff:/' -e 's/^\.PHONY: signoff signoff-1 /.PHONY: signoff /'
}
git show "$base:Makefile" | strip_makefile > "$work/Makefile.base"
strip_makefile < Makefile > "$work/Makefile.now"
if ! diff "$work/Makefile.base" "$work/Makefile.now" > "$work/Makefile.diff"; then
    cat "$work/Makefile.diff"
    echo "release1: FAIL the Makefile's release 1.x rules differ from $base"
    failed=1
fi

count=$(git ls-files -- $paths ':(exclude)flow/r2' | wc -l)
if [ "$failed" -ne 0 ]; then
    echo "release1: FAIL"
    exit 1
fi
echo "release1: PASS, $count files and the Makefile's release 1.x rules equal $base or differ as listed"
