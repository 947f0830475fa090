#!/usr/bin/env python3
# Scan chain trace and shift check

import argparse
import json
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF")
SPARE_FLOP = re.compile(r"^spare_c\d+_dff\d$")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]",
    re.S,
)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


# Collect the output pins of every cell model
def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=[;)]|\b(?:input|inout|output)\b)", match.group(2), re.S):
                body = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", declaration.group(1))
                pins.update(name for name in re.split(r"[\s,]+", body) if name)
            outputs[match.group(1)] = pins
    return outputs


def tokens(path):
    for token in TOKEN.findall(open(path).read()):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


# Read one net expression, returning its names bit by bit
def expression(items, position):
    if items[position] == "{":
        bits = []
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            part, position = expression(items, position)
            bits.extend(part)
        return bits, position + 1
    name = identifier(items[position])
    position += 1
    if position + 2 < len(items) and items[position] == "[" and items[position + 2] == "]":
        return [f"{name}[{items[position + 1]}]"], position + 3
    return [name], position


# Read the flat netlist into ports, instances and net drivers
def read_netlist(path, outputs):
    ports = {}
    instances = {}
    drivers = {}
    module = None

    def drive(net, driver):
        drivers.setdefault(net, []).append(driver)

    for items in statements(path):
        if not items:
            continue
        head = items[0]
        if head == "endmodule":
            items = items[1:]
            if not items:
                continue
            head = items[0]
        if head == "module":
            if module is not None:
                raise ValueError(f"more than one module ({module}, {items[1]})")
            module = items[1]
        elif head in ("input", "output", "inout"):
            bus = None
            names = items[1:]
            if names and names[0] == "[":
                bus = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in (identifier(item) for item in names if item != ","):
                bits = [name] if bus is None else [
                    f"{name}[{bit}]" for bit in range(min(bus), max(bus) + 1)]
                for bit in bits:
                    ports[bit] = head
                    if head == "input":
                        drive(bit, ("port", bit))
        elif head == "wire":
            continue
        elif head == "assign":
            equal = items.index("=")
            left, _ = expression(items, 1)
            right, _ = expression(items, equal + 1)
            if len(left) != len(right):
                raise ValueError(f"assign of unequal widths: {' '.join(items)}")
            for target, source in zip(left, right):
                drive(target, ("assign", source))
        else:
            cell = head
            name = items[1][1:] if items[1].startswith("\\") else items[1]
            if cell not in outputs:
                raise ValueError(f"no model for cell {cell} of {name}")
            pins = {}
            position = 3
            while position < len(items) and items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != ".":
                    raise ValueError(f"cannot read the pins of {name}")
                pin = items[position + 1]
                position += 3
                if items[position] == ")":
                    bits = []
                else:
                    bits, position = expression(items, position)
                position += 1
                pins[pin] = bits
                if pin in outputs[cell]:
                    for index, bit in enumerate(reversed(bits)):
                        drive(bit, ("pin", name, pin if len(bits) == 1 else f"{pin}[{index}]"))
            instances[name] = (cell, pins)
    if module is None:
        raise ValueError("no module in the netlist")
    return ports, instances, drivers


def describe(driver, instances):
    if driver[0] == "pin":
        return f"{driver[1]} {instances[driver[1]][0]} {driver[2]}"
    return f"{driver[0]} {driver[1]}"


# Follow one chain back from its scan output to a scan input
def trace(index, ports, instances, drivers):
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            return flops, inverters, f"loop at net {net}"
        seen.add(net)
        driven = drivers.get(net, [])
        if not driven:
            return flops, inverters, f"net {net} has no driver"
        if len(driven) > 1:
            names = ", ".join(describe(driver, instances) for driver in driven)
            return flops, inverters, f"net {net} has {len(driven)} drivers ({names})"
        driver = driven[0]
        if driver[0] == "port":
            if net != f"scan_in[{index}]":
                return flops, inverters, f"starts at port {net}"
            flops.reverse()
            return flops, inverters, None
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin = driver[1], driver[2]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inputs = pins.get("SI", [])
        elif INVERTER.match(cell) or BUFFER.match(cell):
            inverters += 1 if INVERTER.match(cell) else 0
            inputs = pins.get("A", [])
        else:
            return flops, inverters, f"net {net} is driven by {name} ({cell} {pin})"
        if len(inputs) != 1:
            return flops, inverters, f"{name} ({cell}) has its input unconnected"
        net = inputs[0]


def trace_command(arguments):
    outputs = read_outputs(arguments.models)
    print(f"scan: read {len(outputs)} cell models")
    try:
        ports, instances, drivers = read_netlist(arguments.netlist, outputs)
    except (ValueError, IndexError) as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    print(f"scan: read {len(instances)} instances and {len(drivers)} driven nets from {arguments.netlist}")
    shorted = [net for net, driven in drivers.items() if len(driven) > 1]
    if shorted:
        print(f"scan: {len(shorted)} nets with more than one driver, e.g. {shorted[0]}")

    problems = []
    for index in range(CHAINS):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in ports:
                problems.append(f"port {port} is missing")
    extra = [port for port in ports if re.match(r"scan_(in|out)\[(\d+)\]", port)
             and int(re.search(r"\d+", port).group()) >= CHAINS]
    if extra:
        problems.append(f"{len(extra)} scan ports beyond {CHAINS} chains, e.g. {extra[0]}")

    # Trace every chain from its output back to its input
    chains = []
    owner = {}
    for index in range(CHAINS):
        flops, inverters, error = trace(index, ports, instances, drivers)
        for flop in flops:
            if flop in owner:
                problems.append(f"{flop} is on chains {owner[flop]} and {index}")
            owner.setdefault(flop, index)
        stages = len(flops) + inverters
        chains.append({
            "index": index,
            "length": len(flops) if error is None else None,
            "inverters": inverters,
            "inverted": stages % 2 == 1,
            "error": error,
            "flops": flops,
        })
        state = error if error else f"{len(flops)} flops, {inverters} inverters"
        print(f"scan: chain {index}: {state}")

    # Check that the chains are balanced, since the stitching cuts the flops
    # into bands of equal count
    lengths = [chain["length"] for chain in chains if chain["length"] is not None]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths range from {min(lengths)} to {max(lengths)}, more than one flop apart")

    # Check that every scan flop is on a chain, and that only the reset
    # synchronizer and the spare flip-flops stay off. The spares carry no
    # function until a metal fix takes one, so they are kept off the chains.
    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    loose = [name for name in scan_flops if name not in owner]
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, e.g. {loose[0]}")
    plain = sorted(name for name, (cell, _) in instances.items()
                   if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell))
    spares = [name for name in plain if SPARE_FLOP.match(name)]
    synchronizer = [name for name in plain if name.startswith("u_reset_sync.")]
    strays = [name for name in plain if name not in spares and name not in synchronizer]
    if strays:
        problems.append(f"{len(strays)} flops without scan, e.g. {strays[0]}")
    if len(synchronizer) != 2:
        problems.append(f"expected the two reset synchronizer flops off the chains, found {len(synchronizer)}")
    print(f"scan: {len(scan_flops)} scan flops, {len(owner)} on chains, off chains: "
          f"{', '.join(synchronizer) or 'no synchronizer'} and {len(spares)} spare flip-flops")

    with open(arguments.out, "w") as handle:
        json.dump({"netlist": arguments.netlist, "scan_flops": len(scan_flops),
                   "chains": chains, "problems": problems}, handle, indent=1)
    print(f"scan: wrote {arguments.out}")


# Find the delay and polarity at which an output repeats an input, judging
# only delays that leave at least `least` bits to compare
def observed(bits_in, bits_out, least):
    flipped = bits_in.translate(str.maketrans("01", "10"))
    for delay in range(len(bits_out) - least + 1):
        window = bits_out[delay:]
        if window == bits_in[:len(window)]:
            return delay, False
        if window == flipped[:len(window)]:
            return delay, True
    return None, None


def check_command(arguments):
    report = json.load(open(arguments.chains))
    lines = [line.split() for line in open(arguments.log) if line.strip()]
    if not lines or any(len(line) != 2 or len(line[0]) != CHAINS or len(line[1]) != CHAINS for line in lines):
        fail(f"cannot read the shift log {arguments.log}")
    cycles = len(lines)
    print(f"scan: {cycles} cycles in {arguments.log}")

    failures = list(report["problems"])
    rows = []
    for chain in report["chains"]:
        index = chain["index"]
        bits_in = "".join(line[0][CHAINS - 1 - index] for line in lines)
        bits_out = "".join(line[1][CHAINS - 1 - index] for line in lines)
        delay, inverted = observed(bits_in, bits_out, arguments.margin // 2)
        length = chain["length"]
        seen = "none" if delay is None else f"{delay} {'inverted' if inverted else 'true'}"
        if chain["error"]:
            result = "FAIL"
            failures.append(f"chain {index} is broken: {chain['error']}")
        elif cycles < length + arguments.margin:
            result = "FAIL"
            failures.append(f"chain {index} needs {length + arguments.margin} cycles, the log has {cycles}")
        elif delay != length or inverted != chain["inverted"]:
            result = "FAIL"
            expected = f"{length} {'inverted' if chain['inverted'] else 'true'}"
            failures.append(f"chain {index} shifts as {seen}, the netlist gives {expected}")
        else:
            result = "pass"
        rows.append((index, "-" if length is None else length, chain["inverters"],
                     "-" if length is None else ("inverted" if chain["inverted"] else "true"), seen, result))

    print()
    header = ("chain", "length", "inverters", "polarity", "observed", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print()

    lengths = [chain["length"] for chain in report["chains"] if chain["length"] is not None]
    if lengths:
        print(f"scan: {sum(lengths)} of {report['scan_flops']} scan flops on {len(lengths)} traced chains, "
              f"{min(lengths)} to {max(lengths)} long")
    for failure in failures:
        print(f"scan: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("scan: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("netlist")
    tracer.add_argument("out")
    tracer.add_argument("models", nargs="+")
    checker = commands.add_parser("check")
    checker.add_argument("chains")
    checker.add_argument("log")
    checker.add_argument("--margin", type=int, default=64)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace_command(arguments)
    else:
        check_command(arguments)


if __name__ == "__main__":
    main()
