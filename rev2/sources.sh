#!/usr/bin/env bash
# Sources of release 2.0
set -eu -o pipefail
cd "$(dirname "$0")/.."

out="${1:-build/r2/src}"
work="$out.new"

# Copy release 1.0's sources and bring them to release 1.1
echo "rev2: copying the sources into $out"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl model tb macros design.json "$work"/
for patch in rtl model tb design; do
    echo "rev2: applying eco/change1/$patch.patch"
    patch -d "$work" -p1 -s --no-backup-if-mismatch < "eco/change1/$patch.patch"
done

# Apply release 2.0's patches
for patch in rev2/*.patch; do
    echo "rev2: applying $patch"
    patch -d "$work" -p1 -s --no-backup-if-mismatch < "$patch"
done

# Point the copy's design file at the patched sources
sed -i -e "s#\"\\(rtl\\|model\\|tb\\)/#\"$out/\\1/#g" "$work/design.json"
rm -rf "$out"
mv "$work" "$out"
echo "rev2: sources in $out"
