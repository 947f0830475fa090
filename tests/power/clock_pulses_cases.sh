#!/usr/bin/env bash
# Cases for the clock-pulse judgement
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Write a clean log: the probe's sixteen count lines, each with release
# 2.0's bank 0 figures, which every case edits as it says
for bank in 0 1 2 3 4 5 6 7; do
    for side in a b; do
        echo "ENABLE_COUNT sfe_tb.dut.gen_bank[$bank].u_bank.u_regfile_$side.u_enable_count cycles 2428" \
            "read 1460 write 1588 read_edges 1460 write_edges 1588 end_ns 2289.133"
    done
done > "$work/counts.log"
echo "BENCH PASS" >> "$work/counts.log"

# name, expected status, words of the last line, sed edit of the clean log
# (none: no file)
while IFS='|' read -r name expected words edit; do
    [ -n "$name" ] || continue
    log="$work/$name.log"
    if [ "$edit" != none ]; then sed -e "$edit" "$work/counts.log" > "$log"; fi
    python3 -B tests/power/clock_pulses.py --counts "$log" --output "$work/$name.txt" > "$work/$name.out" 2>&1
    status=$?
    if [ "$status" -eq "$expected" ] && tail -n 1 "$work/$name.out" | grep -q -F "$words"; then
        echo "clock_pulses test: ok   $name (status $status): $(tail -n 1 "$work/$name.out")"
    else
        echo "clock_pulses test: MISS $name: status $status, expected $expected and '$words': $(tail -n 1 "$work/$name.out")"
        failed=1
    fi
done <<'CASES'
clean|0|32 pins, 32 equal, 0 differ|
read_gates_open|1|differ from enabled cycles on gen_bank[3].u_bank.u_regfile_a.u_macro/rclk, gen_bank[3].u_bank.u_regfile_b.u_macro/rclk|/gen_bank\[3\]/s/read_edges 1460/read_edges 2428/
one_pulse_more|1|differ from enabled cycles on gen_bank[5].u_bank.u_regfile_b.u_macro/wclk|/gen_bank\[5\].*regfile_b/s/write_edges 1588/write_edges 1589/
fewer_pins|1|28 clock pins|/gen_bank\[7\]/d
no_pulses|1|no pulses or no enabled cycles on gen_bank[2].u_bank.u_regfile_a.u_macro/rclk|/gen_bank\[2\].*regfile_a/s/read 1460 \(.*\)read_edges 1460/read 0 \1read_edges 0/
windows_differ|1|different windows|/gen_bank\[1\].*regfile_a/s/cycles 2428/cycles 2427/
unparsed|1|count line not read|/gen_bank\[4\].*regfile_b/s/ end_ns.*//
no_counts|1|0 clock pins|/^ENABLE_COUNT/d
missing|1|No such file|none
CASES

if [ "$failed" -ne 0 ]; then
    echo "clock_pulses test: FAIL"
    exit 1
fi
echo "clock_pulses test: PASS, 9 cases"
