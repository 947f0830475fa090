#!/usr/bin/env python3
# Register-file clock pulses against enabled cycles

import argparse
import sys
from pathlib import Path

from power_estimate import COUNT_LINE, Failure


def read_pins(log_path):
    pins = []
    windows = set()
    for line in Path(log_path).read_text().splitlines():
        if not line.startswith("ENABLE_COUNT"):
            continue
        match = COUNT_LINE.match(line.strip())
        if not match:
            raise Failure(f"count line not read: {line.strip()}")
        macro = match.group(1).removeprefix("sfe_tb.dut.").removesuffix(".u_enable_count") + ".u_macro"
        windows.add(int(match.group(2)))
        pins.append((macro + "/rclk", int(match.group(3)), int(match.group(5))))
        pins.append((macro + "/wclk", int(match.group(4)), int(match.group(6))))
    return pins, windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True)
    parser.add_argument("--pins", type=int, default=32)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    # Read the probe's counts
    pins, windows = read_pins(options.counts)
    if len(pins) < options.pins:
        raise Failure(f"{len(pins)} clock pins in {options.counts}, expected at least {options.pins}")
    if len(windows) != 1:
        raise Failure(f"the macros saw different windows: {sorted(windows)} cycles of clk")

    # Per-pin table
    width = max(len(name) for name, _, _ in pins)
    say("Register-file clock pulses, workload run")
    say()
    say(f"{'pin':{width}} {'enabled':>8} {'pulses':>8} {'difference':>10}")
    for name, enabled, pulses in pins:
        difference = f"{pulses - enabled:+d}  DIFFERS" if pulses != enabled else "0"
        say(f"{name:{width}} {enabled:8d} {pulses:8d} {difference:>10}")
    say()

    # Summary
    differ = [name for name, enabled, pulses in pins if pulses != enabled]
    silent = [name for name, enabled, pulses in pins if enabled == 0 or pulses == 0]
    enabled = sum(row[1] for row in pins)
    pulses = sum(row[2] for row in pins)
    say(f"clock_pulses: {len(pins)} pins, {len(pins) - len(differ)} equal, {len(differ)} differ; "
        f"{pulses} pulses for {enabled} enabled cycles in {windows.pop()} cycles of clk")
    Path(options.output).write_text("\n".join(lines) + "\n")

    # The workload reads and writes every macro, so a pin without a pulse
    # or an enabled cycle means the probe saw nothing
    if silent:
        raise Failure(f"no pulses or no enabled cycles on {', '.join(silent)}")
    if differ:
        raise Failure(f"pulses differ from enabled cycles on {', '.join(differ)}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError) as error:
        # Flush the table first, so that the verdict stays the last line
        sys.stdout.flush()
        print(f"clock_pulses: FAIL {error}", file=sys.stderr)
        sys.exit(1)
