#!/usr/bin/env bash
# Patched sources of change 2
set -eu -o pipefail
cd "$(dirname "$0")/../.."

out="${1:-build/change2/src}"
work="$out.new"

# Start from release 2.0's sources, with the design file's paths made
# relative again
echo "change2: release 2.0's sources into $work"
rev2/sources.sh "$work"
sed -i -e "s#\"$work/#\"#g" "$work/design.json"

# Apply each patch of the change to the copy
for patch in rtl model tb design; do
    [ -f "eco/change2/$patch.patch" ] || continue
    echo "change2: applying eco/change2/$patch.patch"
    patch -d "$work" -p1 -s --no-backup-if-mismatch < "eco/change2/$patch.patch"
done

# Point the copy's design file at the patched sources
sed -i -e "s#\"\\(rtl\\|model\\|tb\\|macros\\)/#\"$out/\\1/#g" "$work/design.json"
rm -rf "$out"
mv "$work" "$out"
echo "change2: patched sources in $out"
