#!/usr/bin/env bash
# Register file collision test
set -u -o pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
    echo "usage: scripts/regfile_collision.sh MODEL.v" >&2
    exit 2
fi
model="$1"
if [ ! -f "$model" ]; then
    echo "regfile_collision: no model file $model" >&2
    exit 2
fi

# Compile the test with the model
work=build/r2_regfile/collision
mkdir -p "$work"
echo "regfile_collision: compiling tests/regfile/collision_tb.sv with $model"
if ! iverilog -g2012 -o "$work/collision.vvp" -s collision_tb \
        tests/regfile/collision_tb.sv rtl/sfe_clock_gate.sv "$model" > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    echo "regfile_collision: FAIL, the compile failed"
    exit 1
fi

# Run each order of the two clock edges
failed=0
for order in write_first read_first; do
    echo "regfile_collision: running order $order"
    log="$work/$order.log"
    vvp -n "$work/collision.vvp" "+order=$order" > "$log" 2>&1
    status=$?
    sed -e 's/^/    /' "$log"
    if [ "$status" -ne 0 ]; then
        echo "regfile_collision: order $order: simulator exit status $status"
        failed=1
    elif [ "$(grep -c '^TEST PASS$' "$log")" -ne 1 ] || grep -q -e '^TEST FAIL' -e 'MISS' "$log"; then
        echo "regfile_collision: order $order: FAIL"
        failed=1
    else
        echo "regfile_collision: order $order: pass"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "regfile_collision: FAIL on $model"
    exit 1
fi
echo "regfile_collision: PASS on $model"
