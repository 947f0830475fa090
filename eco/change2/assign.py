#!/usr/bin/env python3
"""Map change 2's gate list onto free spare cells of release 2.0's layout."""
import argparse
import glob
import gzip
import math
import random
import re
import sys

# Spare masters that can take each function, best first, with the spare
# pins of each input (MUXI: select, select low, data, data). A pin left out
# stays on the cluster's tie net, so AOI22 with its B pins low is a NAND2,
# and joined inputs make an AOI22 a NOR2 and a NAND2 or NOR2 an inverter.
SPARE_PINS = {
    "INV": [("INVx2_ASAP7_75t_L", [["A"]], "Y"), ("NAND2x1_ASAP7_75t_L", [["A", "B"]], "Y"),
            ("NOR2x1_ASAP7_75t_L", [["A", "B"]], "Y")],
    "BUF": [("BUFx4_ASAP7_75t_L", [["A"]], "Y"), ("BUFx2_ASAP7_75t_L", [["A"]], "Y")],
    "NAND2": [("NAND2x1_ASAP7_75t_L", [["A"], ["B"]], "Y"), ("AOI22x1_ASAP7_75t_L", [["A1"], ["A2"]], "Y")],
    "NOR2": [("NOR2x1_ASAP7_75t_L", [["A"], ["B"]], "Y"), ("AOI22x1_ASAP7_75t_L", [["A1", "A2"], ["B1", "B2"]], "Y")],
    "MUXI": [("AOI22x1_ASAP7_75t_L", [["A1"], ["B1"], ["A2"], ["B2"]], "Y"),
             ("OAI22x1_ASAP7_75t_L", [["B1"], ["A1"], ["A2"], ["B2"]], "Y")],
    "DFF": [("DFFHQNx1_ASAP7_75t_L", [["D"]], "QN")],
}
# Cost in um of a substitute master, for each step down the list
SUBSTITUTE_COST_UM = 4.0
INPUTS = {"INV": 1, "BUF": 1, "NAND2": 2, "NOR2": 2, "MUXI": 4, "DFF": 1}

# A tap whose net has less setup slack than this in the release is critical:
# its gate takes the spare nearest to the net's driver, before any other
# gate, to keep the added wire short
CRITICAL_PS = 150.0

# Cost of a spare: its distance in um plus this much for each other net that
# must be routed again to reach its pins
COVER_COST_UM = 2.0


def fail(message):
    sys.exit(f"assign: FAIL {message}")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Cells with their pins."""
    cells = {}
    text = open(path).read()
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body) if net.strip()}
        cells[plain(name)] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def read_functions(liberty_dir, masters):
    """Liberty function of each output pin of the given masters."""
    functions = {}
    files = glob.glob(f"{liberty_dir}/*_TT_*.lib*")
    if not files:
        fail(f"no Liberty files in {liberty_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            master = match.group(1)
            if master not in masters or master in functions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            found = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;'
                               r'[^{}]*?function\s*:\s*"([^"]*)"', body, re.S)
            if found:
                functions[master] = dict(found)
    return functions


def read_places(def_path):
    """Lower-left corner in um of every component of the DEF."""
    places = {}
    pattern = re.compile(r"^\s+- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    units = 1000.0
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                places[plain(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        fail(f"no placed components in {def_path}")
    return places


def read_patch(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if words:
            entries.append((number, words))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cover", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"assign: reading {args.netlist}")
    cells = read_netlist(args.netlist)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    functions = read_functions(args.liberty, {master for master, _ in cells.values()})
    places = read_places(args.def_path)
    print(f"assign: {len(cells)} cells, {len(functions)} masters with functions, {len(places)} places")

    def net_points(net):
        points = []
        for name, _ in ([drivers[net]] if net in drivers else []) + loads.get(net, []):
            if name in places:
                points.append(places[name])
        return points

    # Read the gate list
    taps = {}
    gates = {}
    rewires = []
    for number, words in read_patch(args.patch):
        kind = words[0]
        if kind == "register" and len(words) == 3:
            name, register = words[1:]
            if register not in cells or "QN" not in cells[register][1]:
                fail(f"line {number}: no register {register} with a QN output")
            taps[name] = [cells[register][1]["QN"]]
        elif kind == "input" and len(words) == 4:
            name, instance, pin = words[1:]
            if instance not in cells or pin not in cells[instance][1]:
                fail(f"line {number}: no pin {instance}/{pin}")
            taps[name] = [cells[instance][1][pin]]
        elif kind == "cube" and len(words) >= 4:
            taps[words[1]] = ("cube", int(words[2]), words[3:])
        elif kind == "reset" and len(words) == 2:
            taps[words[1]] = ("reset",)
        elif kind == "gate" and len(words) >= 3:
            name, function = words[1:3]
            if function not in INPUTS or len(words) - 3 != INPUTS[function]:
                fail(f"line {number}: {function} with {len(words) - 3} inputs")
            gates[name] = (function, words[3:])
        elif kind == "rewire" and len(words) == 4:
            rewires.append(tuple(words[1:]))
        else:
            fail(f"line {number}: unreadable: {' '.join(words)}")
    print(f"assign: {len(gates)} gates, {len(taps)} taps, {len(rewires)} rewired pins in {args.patch}")

    # Evaluate the cones of each lane's configuration registers, as truth
    # tables over valid and the ten address bits
    variables = ["v"] + [f"a{bit}" for bit in range(10)]
    size = 1 << len(variables)
    full = (1 << size) - 1

    def literal_table(index):
        return sum(1 << row for row in range(size) if (row >> index) & 1)

    def lane_tables(lane):
        prefix = f"gen_lane[{lane}].u_lane."
        registers = [prefix + "config_valid$_SDFF_PN0_"] + [prefix + f"config_address[{bit}]$_DFF_P_" for bit in range(10)]
        tables = {}
        for index, register in enumerate(registers):
            if register not in cells:
                fail(f"no register {register}")
            tables[cells[register][1]["QN"]] = full ^ literal_table(index)
        frontier = list(tables)
        for _ in range(6):
            candidates = {name for net in frontier for name, _ in loads.get(net, [])}
            frontier = []
            for name in sorted(candidates):
                master, pins = cells[name]
                outputs = functions.get(master)
                if not outputs or master.startswith(("SDF", "DFF", "ICG")):
                    continue
                inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
                if not all(net in tables for net in inputs.values()):
                    continue
                for pin, expression in outputs.items():
                    net = pins.get(pin)
                    if net is None or net in tables:
                        continue
                    code = expression
                    for input_pin in sorted(inputs, key=len, reverse=True):
                        code = re.sub(rf"\b{input_pin}\b", f"T['{input_pin}']", code)
                    code = code.replace("!", "~").replace("*", "&").replace("+", "|")
                    tables[net] = eval(code, {"T": {p: tables[n] for p, n in inputs.items()}}) & full
                    frontier.append(net)
        return tables

    lane_cache = {}
    cube_literals = {name: tap[1:] for name, tap in taps.items() if tap[0] == "cube"}
    for name, tap in list(taps.items()):
        if tap[0] != "cube":
            continue
        _, lane, literals = tap
        if lane not in lane_cache:
            lane_cache[lane] = lane_tables(lane)
        wanted = full
        for literal in literals:
            variable = literal.lstrip("~")
            if variable not in variables:
                fail(f"cube {name}: unknown literal {literal}")
            table = literal_table(variables.index(variable))
            wanted &= (full ^ table) if literal.startswith("~") else table
        found = sorted(net for net, table in lane_cache[lane].items() if table == wanted)
        if not found:
            fail(f"cube {name}: no net of lane {lane} reads {' & '.join(literals)}")
        taps[name] = found

    # Find the internal reset, high, on the synchronizer's buffer tree
    reset_nets = []
    synchronizer = "u_reset_sync.second_stage$_DFF_P_"
    if synchronizer not in cells:
        fail(f"no register {synchronizer}")
    queue = [(cells[synchronizer][1]["QN"], True)]
    seen = set()
    while queue:
        net, high = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if high:
            reset_nets.append(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            outputs = functions.get(master, {})
            if len(outputs) != 1 or len(pins) - len(outputs) != 1:
                continue
            expression = list(outputs.values())[0].replace(" ", "")
            output = pins.get(list(outputs)[0])
            if output and expression in ("A", "(A)"):
                queue.append((output, high))
            elif output and expression in ("!A", "(!A)"):
                queue.append((output, not high))
    for name, tap in taps.items():
        if tap[0] == "reset":
            taps[name] = sorted(reset_nets)
    print(f"assign: {len(reset_nets)} nets carry the internal reset high")
    for name, nets in taps.items():
        if not nets:
            fail(f"tap {name} found no net")

    # Prefer the decode nets with the most setup slack in the release
    slack = {}
    for line in open(args.slack):
        words = line.split()
        if len(words) == 4 and words[1] not in ("INF", "inf"):
            slack[plain(words[0])] = float(words[1])
    if not slack:
        fail(f"no slack read from {args.slack}")
    for name, nets in taps.items():
        if name not in cube_literals:
            continue
        best = max(slack.get(net, 1e9) for net in nets)
        taps[name] = [net for net in nets if slack.get(net, 1e9) >= best - 5.0]
        if best < CRITICAL_PS:
            taps[name] = [min(taps[name], key=lambda net: (len(loads.get(net, [])), net))]
    critical = {}
    for name, (function, inputs) in gates.items():
        for source in inputs:
            if source in taps and len(taps[source]) == 1 and slack.get(taps[source][0], 1e9) < CRITICAL_PS:
                net = taps[source][0]
                if name not in critical or slack[net] < critical[name][0]:
                    critical[name] = (slack[net], net)
    for name, (worst, net) in sorted(critical.items(), key=lambda item: item[1][0]):
        print(f"assign: critical tap of {name}: {net} at {worst:.1f} ps")

    # Check the gate list's function against the change, on random values of
    # the registers it reads
    check_function(gates, taps, cube_literals)

    # Read the spares and the nets over them; a gate whose outline a clock
    # wire crosses is left out, and a flip-flop may carry its own clock only
    spares = {}
    for line in open(args.cover):
        words = line.split()
        if len(words) < 6:
            fail(f"unreadable cover line: {line.strip()}")
        name, master = words[0], words[1]
        x0, y0, x1, y1 = (int(value) / 1000.0 for value in words[2:6])
        covering = dict(zip(words[6::2], words[7::2]))
        clocks = [net for net, clock in covering.items() if clock == "1"]
        own_clock = cells.get(name, ("", {}))[1].get("CLK")
        if any(net != own_clock for net in clocks):
            continue
        others = [net for net, clock in covering.items() if clock == "0" and not net.startswith("spare_c")]
        spares[name] = (master, ((x0 + x1) / 2, (y0 + y1) / 2), others)
    if not spares:
        fail(f"no usable spare in {args.cover}")
    print(f"assign: {len(spares)} spare cells without a clock wire over them")

    # Place each gate at the mean of its fan-in and fan-out, repeated until
    # the chain between the fixed points settles
    consumers = {name: [] for name in gates}
    for name, (function, inputs) in gates.items():
        for source in inputs:
            if source in gates:
                consumers[source].append(name)
            elif source not in taps:
                fail(f"gate {name}: input {source} is neither a gate nor a tap")
    fixed_sinks = {name: [] for name in gates}
    for instance, pin, source in rewires:
        if source not in gates:
            fail(f"rewire {instance}/{pin}: {source} is not a gate")
        fixed_sinks[source].append(places[instance])

    def nearest(points, spot):
        return min(points, key=lambda point: math.dist(point, spot))

    spot = {name: (120.0, 75.0) for name in gates}
    assigned = {}

    def settle():
        for _ in range(200):
            for name, (function, inputs) in gates.items():
                if name in assigned:
                    continue
                if name in critical:
                    spot[name] = net_points(critical[name][1])[0]
                    continue
                # Repeaters follow the gates at their ends and pull on nothing
                buffer = function == "BUF"
                points = []
                for source in inputs:
                    if source in gates:
                        if buffer or gates[source][0] != "BUF":
                            points.append(spot[source])
                    else:
                        points.append(nearest([point for net in taps[source] for point in net_points(net)[:1]],
                                              spot[name]))
                points += [spot[consumer] for consumer in consumers[name]
                           if buffer or gates[consumer][0] != "BUF"] + fixed_sinks[name]
                spot[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Take the gate nearest to a free spare of its kind first
    free = dict(spares)
    while len(assigned) < len(gates):
        settle()
        best = None
        waiting = [name for name in gates if name not in assigned]
        urgent = sorted((name for name in waiting if name in critical), key=lambda name: critical[name][0])
        for name in urgent[:1] or waiting:
            function = gates[name][0]
            masters = [master for master, _, _ in SPARE_PINS[function]]
            for spare, (master, centre, others) in free.items():
                if master not in masters:
                    continue
                cost = (math.dist(centre, spot[name]) + COVER_COST_UM * len(others)
                        + SUBSTITUTE_COST_UM * masters.index(master))
                if best is None or cost < best[0]:
                    best = (cost, name, spare)
        if best is None:
            fail("no free spare is left for " + ", ".join(sorted(set(gates) - set(assigned))))
        _, name, spare = best
        assigned[name] = spare
        spot[name] = free[spare][1]
        del free[spare]

    # Connect each use of a tap to its candidate net nearest to the gate,
    # preferring nets with few pins, since a tapped net is routed again
    def tap_net(source, name):
        return min(taps[source], key=lambda net: (
            min(math.dist(point, spot[name]) for point in net_points(net) or [(1e6, 1e6)]) + len(net_points(net))))

    lines = []
    tapped = set()
    covering = set()
    for name, (function, inputs) in gates.items():
        spare = assigned[name]
        master = spares[spare][0]
        pins, output = next((pins, output) for candidate, pins, output in SPARE_PINS[function] if candidate == master)
        nets = []
        for input_pins, source in zip(pins, inputs):
            net = f"change2_{source}" if source in gates else tap_net(source, name)
            if source not in gates:
                tapped.add(net)
            nets.extend(f"{pin}={net}" for pin in input_pins)
        nets.append(f"{output}=change2_{name}")
        covering.update(spares[spare][2])
        x, y = spares[spare][1]
        lines.append(f"{spare} {master} {function} {name} {x:.3f} {y:.3f} {' '.join(nets)}")
    for instance, pin, source in rewires:
        lines.append(f"rewire {instance} {pin} change2_{source}")

    with open(args.output, "w") as out:
        out.write("# Change 2 spare assignment, written by eco/change2/assign.py from eco/change2/patch.txt\n")
        out.write("# spare master function gate x_um y_um pin=net ...\n")
        out.write("\n".join(lines) + "\n")
        out.write("# tapped " + " ".join(sorted(tapped)) + "\n")
        out.write("# covering " + " ".join(sorted(covering - tapped)) + "\n")

    # Summarize by master and by spare cluster
    used = {}
    for name, spare in assigned.items():
        used.setdefault(spares[spare][0], 0)
        used[spares[spare][0]] += 1
    clusters = sorted({spare.split("_")[1] for spare in assigned.values()}, key=lambda c: int(c[1:]))
    print("assign: spares used by master: " + ", ".join(f"{master} {count}" for master, count in sorted(used.items())))
    print(f"assign: {len(clusters)} clusters used: {' '.join(clusters)}")
    print(f"assign: {len(tapped)} existing nets tapped, {len(covering - tapped)} other nets over the used spares")
    print(f"assign: wrote {args.output}")


def check_function(gates, taps, cube_literals):
    """Simulate the gate list against the change's next-state functions."""
    generator = random.Random(1)
    order = []
    done = set(taps)
    while len(order) < len(gates):
        progress = False
        for name, (function, inputs) in gates.items():
            if name in done or not all(source in done or gates.get(source, ("",))[0] == "DFF" for source in inputs):
                continue
            order.append(name)
            done.add(name)
            progress = True
        if not progress:
            fail("the gate list has a combinational loop")
    mismatches = 0
    for trial in range(4000):
        # Random register values; the taps of a lane decode follow them
        lane = [{"v": generator.random() < 0.7, "address": generator.choice([34, 34, 32, 33, 35, 2, 38, 98, 290, 546]),
                 "value": generator.random() < 0.5} for _ in range(4)]
        state = {"zero_suppress": generator.random() < 0.5, "event": generator.random() < 0.5,
                 "reset": generator.random() < 0.2, "cluster": generator.choice([0, 0, 1, 5, 16, 31]),
                 "empty": generator.random() < 0.5, "old": generator.random() < 0.5}
        values = {}
        for name, tap in taps.items():
            values[name] = tap_value(name, lane, state, cube_literals)
        values["zero_suppress_low"] = not state["zero_suppress"]
        values["event_zero_suppress_low"] = not state["event"]
        for name in order:
            function, inputs = gates[name]
            data = [values[source] for source in inputs]
            if function == "INV":
                values[name] = not data[0]
            elif function == "BUF":
                values[name] = data[0]
            elif function == "NAND2":
                values[name] = not (data[0] and data[1])
            elif function == "NOR2":
                values[name] = not (data[0] or data[1])
            elif function == "MUXI":
                values[name] = not (data[2] if data[0] else data[3])
                if data[1] == data[0]:
                    fail(f"gate {name}: its select inputs are equal")
            elif function == "DFF":
                values[name + "/D"] = data[0]
        # Expected next state
        zero_suppress = state["zero_suppress"]
        for index in range(4):
            if lane[index]["v"] and lane[index]["address"] == 34:
                zero_suppress = lane[index]["value"]
        first = state["cluster"] == 0
        event_value = state["zero_suppress"] if first else state["event"]
        expected = {
            "zero_suppress_low/D": (not state["reset"]) and zero_suppress,
            "event_zero_suppress_low/D": (not state["reset"]) and event_value,
            "valid_next": state["old"] and not (state["empty"] and event_value),
        }
        for name, value in expected.items():
            if values.get(name) != value:
                mismatches += 1
                if mismatches <= 5:
                    print(f"assign: mismatch on {name} for {lane} {state}")
    if mismatches:
        fail(f"the gate list differs from the change on {mismatches} of 4000 random states")
    print("assign: the gate list gives the change's next states on 4000 random states")


def tap_value(name, lane, state, cube_literals):
    """Value of a tap on the random state, by its name in the gate list."""
    if name in cube_literals:
        index, literals = cube_literals[name]
        entry = lane[index]
        bits = {f"a{bit}": (entry["address"] >> bit) & 1 for bit in range(10)}
        bits["v"] = entry["v"]
        return all((not bits[literal[1:]]) if literal.startswith("~") else bits[literal] for literal in literals)
    match = re.match(r"value(\d)_low$", name)
    if match:
        return not lane[int(match.group(1))]["value"]
    match = re.match(r"cluster(\d)_low$", name)
    if match:
        return not (state["cluster"] >> int(match.group(1))) & 1
    simple = {"reset": state["reset"], "empty_low": not state["empty"], "valid_next_old": state["old"]}
    if name not in simple:
        fail(f"no value for tap {name} in the function check")
    return simple[name]


if __name__ == "__main__":
    main()
