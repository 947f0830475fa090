#!/usr/bin/env bash
# Patched sources of change 1
set -eu -o pipefail
cd "$(dirname "$0")/../.."

out="${1:-build/change1/src}"
work="$out.new"

# Copy the released sources and apply each patch to the copy
echo "change1: patching a copy of the sources into $out"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl model tb design.json "$work"/
for patch in rtl model tb design; do
    echo "change1: applying eco/change1/$patch.patch"
    patch -d "$work" -p1 -s --no-backup-if-mismatch < "eco/change1/$patch.patch"
done

# Point the copy's design file at the patched sources
sed -i -e "s#\"\\(rtl\\|model\\|tb\\)/#\"$out/\\1/#g" "$work/design.json"
rm -rf "$out"
mv "$work" "$out"
echo "change1: patched sources in $out"
