#!/usr/bin/env bash
# Whether a file that a released stage may read is unchanged since a release
# commit: byte-equal, or equal but for whole-line comments and blank lines in
# a script or constraints file, or one of the files that no layout stage reads.
# Prints one line and exits 0 when unchanged, 1 when changed.
set -u -o pipefail
base=$1
file=$2
tag=$3

# Read by sign-off and the hand-off views alone: the shift mode's constraints
# and the views' constraint writer. Their changes leave every layout the same.
case "$file" in
    flow/sfe_shift.sdc|flow/views_sdc.tcl)
        echo "$tag: $file differs from $base; only sign-off or the hand-off views read it, no layout stage"
        exit 0 ;;
esac

if ! git cat-file -e "$base:$file" 2>/dev/null || [ ! -f "$file" ]; then
    echo "$tag: FAIL $file is new or removed since $base"
    exit 1
fi
case "$file" in
    *.tcl|*.sdc|*.sh|*.mk|*.py) ;;
    *) echo "$tag: FAIL $file differs from $base"; exit 1 ;;
esac
strip() { sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$/d'; }
if diff <(git show "$base:$file" | strip) <(strip < "$file") > /dev/null; then
    echo "$tag: $file differs from $base in comments only"
    exit 0
fi
echo "$tag: FAIL $file differs from $base"
exit 1
