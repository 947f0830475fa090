#!/usr/bin/env python3
# Register-file clock power from enable counts

import argparse
import csv
import json
import re
import sys
from pathlib import Path

MACRO = "fakeregfile_128x64"
GATE_CELLS = ["ICGx2_ASAP7_75t_SL", "ICGx3_ASAP7_75t_SL"]
COUNT_LINE = re.compile(
    r"^ENABLE_COUNT (\S+) cycles (\d+) read (\d+) write (\d+) "
    r"read_edges (\d+) write_edges (\d+) end_ns ([0-9.]+)$")


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


def read_liberty(path, wanted_cells=None):
    # Build groups only for the wanted cells, because each cell of the kit's
    # sequential library runs to about a thousand lines
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+!*\[\]]+|[(){}:;,]', text)
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
                continue
            if tokens[position] != "(":
                raise Failure(f"{path}: unexpected token {tokens[position]!r} after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                if name == "cell" and wanted_cells is not None and arguments[0] not in wanted_cells:
                    depth = 1
                    while depth:
                        depth += {"{": 1, "}": -1}.get(tokens[position], 0)
                        position += 1
                    continue
                group.groups.append(parse_group(name, arguments))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes.setdefault(name, arguments)
        return group

    top = parse_group("file", [])
    libraries = top.find("library")
    if not libraries:
        raise Failure(f"{path}: no library group")
    return libraries[0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in re.split(r"[,\s]+", value.strip()) if item]


def unit_scale(text, base):
    # "1uW", "1pW", "1ns" to SI
    match = re.fullmatch(r"([0-9.]+)\s*([munpf]?)" + base, text.strip())
    if not match:
        raise Failure(f"unit {text!r} not read")
    prefix = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[match.group(2)]
    return float(match.group(1)) * prefix


def library_units(library):
    load = library.attributes.get("capacitive_load_unit")
    if not load:
        raise Failure("library has no capacitive_load_unit")
    capacitance = float(load[0]) * {"pf": 1e-12, "ff": 1e-15}[load[1].lower()]
    voltage = unit_scale(library.attributes["voltage_unit"], "V")
    return {
        "capacitance": capacitance,
        "energy": capacitance * voltage * voltage,
        "leakage": unit_scale(library.attributes["leakage_power_unit"], "W"),
        "time": unit_scale(library.attributes["time_unit"], "s"),
    }


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            weight = (point - low) / (high - low)
            return values[index] + weight * (values[index + 1] - values[index])
    return values[-1]


def table_value(table, templates, slew, load):
    values = numbers(table.attributes["values"])
    if len(values) == 1:
        return values[0]
    template = templates.get(table.args[0]) if table.args else None
    first = table.attributes.get("index_1") or (template and template.attributes.get("index_1"))
    second = table.attributes.get("index_2") or (template and template.attributes.get("index_2"))
    first = numbers(first)
    if second is None or len(values) == len(first):
        return interpolate(first, values, slew)
    second = numbers(second)
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return interpolate(first, [interpolate(second, row, load) for row in rows], slew)


def macro_clock_energy(library):
    cells = library.find("cell", MACRO)
    if not cells:
        raise Failure(f"no cell {MACRO} in the macro Liberty")
    energy = {}
    for pin_name in ("rclk", "wclk"):
        pins = cells[0].find("pin", pin_name)
        if not pins or not pins[0].find("internal_power"):
            raise Failure(f"{MACRO} has no internal power on {pin_name}")
        edges = []
        for power in pins[0].find("internal_power"):
            if "when" in power.attributes:
                raise Failure(f"{MACRO} {pin_name}: internal power depends on {power.attributes['when']}")
            for kind in ("rise_power", "fall_power"):
                for table in power.find(kind):
                    edges.append(numbers(table.attributes["values"]))
        if len(edges) != 2:
            raise Failure(f"{MACRO} {pin_name}: expected one rise and one fall table")
        spread = [max(values) - min(values) for values in edges]
        if max(spread) > 0:
            raise Failure(f"{MACRO} {pin_name}: clock energy depends on the slew")
        energy[pin_name] = [values[0] for values in edges]
    capacitance = {}
    for pin_name in ("rclk", "wclk"):
        capacitance[pin_name] = float(cells[0].find("pin", pin_name)[0].attributes["capacitance"])
    return energy, capacitance


def gate_estimate(library, cell_name, slew, load):
    # Bound the gate's energy a cycle: the CLK pin's larger case every
    # cycle, GCLK's larger case every cycle and one ENA toggle every cycle,
    # with the VDD and VSS tables added
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("template")}
    cells = library.find("cell", cell_name)
    if not cells:
        raise Failure(f"no cell {cell_name} in the gate Liberty")
    cell = cells[0]
    parts = {}
    for pin_name in ("CLK", "GCLK", "ENA"):
        pins = cell.find("pin", pin_name)
        if not pins:
            raise Failure(f"{cell_name} has no pin {pin_name}")
        cases = {}
        for power in pins[0].find("internal_power"):
            key = power.attributes.get("when", "always")
            energy = 0.0
            for kind in ("rise_power", "fall_power"):
                for table in power.find(kind):
                    energy += table_value(table, templates, slew, load)
            cases[key] = cases.get(key, 0.0) + energy
        if not cases:
            raise Failure(f"{cell_name} {pin_name}: no internal power")
        parts[pin_name] = max(cases.values())
    leakage = max(float(group.attributes["value"]) for group in cell.find("leakage_power"))
    return parts, leakage


def read_counts(log_path, banks):
    counts = {}
    for line in Path(log_path).read_text().splitlines():
        if line.startswith("ENABLE_COUNT"):
            match = COUNT_LINE.match(line.strip())
            if not match:
                raise Failure(f"count line not read: {line.strip()}")
            path = match.group(1)
            counts[path] = {
                "cycles": int(match.group(2)), "read": int(match.group(3)), "write": int(match.group(4)),
                "read_edges": int(match.group(5)), "write_edges": int(match.group(6)),
                "end_ns": float(match.group(7)),
            }
    rows = []
    for bank in range(banks):
        for side in ("a", "b"):
            name = f"gen_bank[{bank}].u_bank.u_regfile_{side}"
            path = f"sfe_tb.dut.{name}.u_enable_count"
            if path not in counts:
                raise Failure(f"no count for {name}")
            count = counts.pop(path)
            for key in ("cycles", "read", "write"):
                if count[key] <= 0:
                    raise Failure(f"{name}: {key} count is {count[key]}")
            if count["read_edges"] != count["read"] or count["write_edges"] != count["write"]:
                raise Failure(f"{name}: the gated clocks pulsed {count['read_edges']} and {count['write_edges']} times "
                              f"for {count['read']} and {count['write']} enabled cycles")
            rows.append((name, count))
    if counts:
        raise Failure(f"counts from unexpected instances: {', '.join(sorted(counts))}")
    if len({count["cycles"] for _, count in rows}) != 1 or len({count["end_ns"] for _, count in rows}) != 1:
        raise Failure("the macros saw different windows")
    return rows


def read_reference(folder):
    report = json.loads((Path(folder) / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            raise Failure(f"{folder}/report.json has no figure {key}")
    table = Path(folder) / "power" / "instances.tsv"
    macros = []
    gates = []
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] == MACRO:
                macros.append(row)
            elif row["cell"].startswith("ICG"):
                gates.append(float(row["total_w"]))
    if not macros:
        raise Failure(f"{table} lists no {MACRO}")
    sums = {key: 1e3 * sum(float(row[key]) for row in macros)
            for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
    return figures, len(macros), sums, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--macro-lib", required=True)
    parser.add_argument("--gate-lib", required=True)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--gate-slew-ps", type=float, default=80.0)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    # Enable counts
    rows = read_counts(options.counts, options.banks)
    cycles = rows[0][1]["cycles"]
    end_ns = rows[0][1]["end_ns"]
    design = json.loads(Path(options.design).read_text())
    period_ns = float(design["clocks"][0]["period_ns"])
    frequency = 1e9 / period_ns

    # Macro clock energy
    macro_library = read_liberty(options.macro_lib, {MACRO})
    macro_units = library_units(macro_library)
    edge_energy, pin_capacitance = macro_clock_energy(macro_library)
    pin_power_mw = {pin: sum(edge_energy[pin]) * macro_units["energy"] * frequency * 1e3 for pin in edge_energy}

    # Reference release
    figures, macro_count, sums, reference_gates = read_reference(options.reference)
    if macro_count != len(rows):
        raise Failure(f"the reference has {macro_count} macros, the run {len(rows)}")
    total_reference = float(figures["power_mw"])
    macro_reference = float(figures["macro_power_mw"])
    added_reference = macro_reference - sums["total_w"]
    clock_reference = len(rows) * sum(pin_power_mw.values())
    macro_rest = macro_reference - clock_reference
    other = total_reference - macro_reference

    # Gated clock part
    read_mw = sum(pin_power_mw["rclk"] * count["read"] / count["cycles"] for _, count in rows)
    write_mw = sum(pin_power_mw["wclk"] * count["write"] / count["cycles"] for _, count in rows)
    clock_gated = read_mw + write_mw

    # Gate cells
    gate_library = read_liberty(options.gate_lib, set(GATE_CELLS))
    gate_units = library_units(gate_library)
    load = pin_capacitance["rclk"] * macro_units["capacitance"] / gate_units["capacitance"]
    gates = 2 * len(rows)
    gate_rows = []
    for cell_name in GATE_CELLS:
        parts, leakage = gate_estimate(gate_library, cell_name, options.gate_slew_ps, load)
        energy = sum(parts.values()) * gate_units["energy"]
        power_mw = gates * (energy * frequency + leakage * gate_units["leakage"]) * 1e3
        gate_rows.append((cell_name, parts, leakage, power_mw))
    gate_mw = max(row[3] for row in gate_rows)

    expected = other + macro_rest + clock_gated + gate_mw

    # Per-macro table
    say("Register-file enables, workload run")
    say()
    say(f"{'macro':34} {'read':>6} {'duty':>7} {'write':>6} {'duty':>7}")
    for name, count in rows:
        say(f"{name:34} {count['read']:6d} {100 * count['read'] / count['cycles']:6.1f}% "
            f"{count['write']:6d} {100 * count['write'] / count['cycles']:6.1f}%")
    read_mean = sum(count["read"] for _, count in rows) / len(rows) / cycles
    write_mean = sum(count["write"] for _, count in rows) / len(rows) / cycles
    say(f"{'mean':34} {'':6} {100 * read_mean:6.1f}% {'':6} {100 * write_mean:6.1f}%")
    say()
    say(f"window: {cycles} rising edges of clk in {end_ns:.3f} ns at {period_ns} ns "
        f"(the power check's workload_ns: {float(figures['workload_ns']):.3f} ns)")
    say()

    # Derivation
    say("Derivation at TT (mW)")
    say()
    say(f"macro clock pins: {edge_energy['rclk'][0]:.3f} and {edge_energy['rclk'][1]:.3f} pJ on each rise and fall "
        f"of rclk, {edge_energy['wclk'][0]:.3f} and {edge_energy['wclk'][1]:.3f} of wclk, no condition on the enables")
    say(f"one clock pin running every cycle: {pin_power_mw['rclk']:.4f} mW (rclk), {pin_power_mw['wclk']:.4f} mW (wclk)")
    say()
    say(f"{'reference total, power_mw':52} {total_reference:8.3f}")
    say(f"{'reference register files, macro_power_mw':52} {macro_reference:8.3f}")
    say(f"{'  Liberty internal':52} {sums['internal_w']:8.3f}")
    say(f"{'  Liberty switching':52} {sums['switching_w']:8.3f}")
    say(f"{'  Liberty leakage':52} {sums['leakage_w']:8.3f}")
    say(f"{'  power.macro_mw, added to each instance':52} {added_reference:8.3f}")
    say(f"{'  clock pins, every cycle (32 pins)':52} {clock_reference:8.3f}")
    say(f"{'  rest of the register files':52} {macro_rest:8.3f}")
    say(f"{'everything else (total less register files)':52} {other:8.3f}")
    say()
    say(f"{'gated rclk, enable duty per pin':52} {read_mw:8.3f}")
    say(f"{'gated wclk, enable duty per pin':52} {write_mw:8.3f}")
    for cell_name, parts, leakage, power_mw in gate_rows:
        say(f"{'  ' + str(gates) + ' x ' + cell_name + ', bound':52} {power_mw:8.3f}"
            f"   (CLK {parts['CLK']:.3f}, GCLK {parts['GCLK']:.3f}, ENA {parts['ENA']:.3f} fJ a cycle, "
            f"leakage {leakage * gate_units['leakage'] * 1e9:.1f} nW, {options.gate_slew_ps:.0f} ps, {load:.1f} fF)")
    say(f"{'clock gates, the larger bound':52} {gate_mw:8.3f}")
    if reference_gates:
        mean_uw = 1e6 * sum(reference_gates) / len(reference_gates)
        say(f"{'  the reference gates at their mean, for comparison':52} {gates * mean_uw * 1e-3:8.3f}"
            f"   ({len(reference_gates)} gates, {mean_uw:.2f} uW each)")
    say()
    say(f"{'expected release 2.0 power_mw':52} {expected:8.3f}")
    say(f"{'  everything else':52} {other:8.3f}")
    say(f"{'  rest of the register files':52} {macro_rest:8.3f}")
    say(f"{'  gated clock pins':52} {clock_gated:8.3f}")
    say(f"{'  clock gates':52} {gate_mw:8.3f}")
    say(f"{'saving on the reference':52} {total_reference - expected:8.3f}")

    Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"power_estimate: EXPECTED {expected:.1f} mW")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, IndexError, TypeError, ValueError) as error:
        print(f"power_estimate: FAIL {error}", file=sys.stderr)
        sys.exit(1)
