#!/usr/bin/env python3
"""Register-file clock insertion table of the integration notes."""
import re
import sys

COLUMNS = ["rclk slow", "wclk slow", "rclk typical", "wclk typical", "rclk fast", "wclk fast"]
HEADERS = ["``rclk`` SS", "``wclk`` SS", "``rclk`` TT", "``wclk`` TT", "``rclk`` FF", "``wclk`` FF"]


def main(path):
    with open(path) as report:
        lines = report.read().splitlines()
    start = None
    for index, line in enumerate(lines):
        if line.startswith("register file") and "rclk slow" in line:
            start = index
            break
    if start is None:
        sys.exit(f"insertion_table: no register-file table in {path}")
    header = re.split(r"\s{2,}", lines[start].strip())
    # The header reads "register file", then one name per column
    names = header[1:]
    try:
        columns = [names.index(column) for column in COLUMNS]
    except ValueError as missing:
        sys.exit(f"insertion_table: {missing} in the header of {path}")

    rows = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        fields = line.split()
        match = re.fullmatch(r"gen_bank\[(\d+)\]\.u_bank\.u_regfile_([ab])\.u_macro", fields[0])
        if not match:
            sys.exit(f"insertion_table: unread line: {line}")
        values = fields[1:]
        if len(values) != len(names):
            sys.exit(f"insertion_table: {len(values)} figures for {len(names)} columns: {line}")
        figures = [values[column] for column in columns]
        for figure in figures:
            if not re.fullmatch(r"-?\d+\.\d", figure):
                sys.exit(f"insertion_table: figure {figure!r} unread: {line}")
        rows.append((int(match.group(1)), match.group(2), figures))
    if sorted((bank, macro) for bank, macro, _ in rows) != [(bank, macro) for bank in range(8) for macro in "ab"]:
        sys.exit(f"insertion_table: {len(rows)} register files in {path}, not banks 0 to 7 with macros a and b")

    print(".. list-table:: Register-file clock insertion on the final wires (ps)")
    print("   :header-rows: 1")
    print()
    print("   * - register file")
    for header_name in HEADERS:
        print(f"     - {header_name}")
    for bank, macro, figures in sorted(rows):
        print(f"   * - bank {bank} macro {macro}")
        for figure in figures:
            print(f"     - {figure}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: insertion_table.py CLOCK_REPORT")
    main(sys.argv[1])
