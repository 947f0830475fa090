#!/usr/bin/env python3
"""Untouched nets whose setup or hold slack moved with change 2."""
import re
import sys

LIMIT_PS = 1.0
SEQUENTIAL = ("SDF", "DFF", "ICG", "fakeregfile")


def read_slack(path):
    slack = {}
    clocks = set()
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            sys.exit(f"slack_moves: FAIL unreadable line in {path}: {line.strip()}")
        name = words[0].replace("\\", "")
        slack[name] = [None if word.upper() == "INF" else float(word) for word in words[1:3]]
        if words[3] == "CLOCK":
            clocks.add(name)
    if not slack:
        sys.exit(f"slack_moves: FAIL no slack in {path}")
    return slack, clocks


def read_graph(path):
    """Input and output nets of each combinational cell, both ways."""
    forward = {}
    backward = {}
    text = open(path).read()
    for master, body in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master.startswith(SEQUENTIAL) or master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip().lstrip("\\").replace("\\", "")
                for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body) if net.strip()}
        outputs = [net for pin, net in pins.items() if pin in ("Y", "CON", "SN")]
        for net in (net for pin, net in pins.items() if pin not in ("Y", "CON", "SN")):
            forward.setdefault(net, []).extend(outputs)
            for output in outputs:
                backward.setdefault(output, []).append(net)
    if not forward:
        sys.exit(f"slack_moves: FAIL no cells read from {path}")
    return forward, backward


def reach(starts, edges):
    seen = set(starts)
    queue = list(starts)
    while queue:
        for net in edges.get(queue.pop(), []):
            if net not in seen:
                seen.add(net)
                queue.append(net)
    return seen


def main():
    before_path, after_path, netlist_path, report_path = sys.argv[1:5]
    changed_paths = sys.argv[5:]
    if not changed_paths:
        sys.exit("slack_moves: FAIL no list of changed nets given")
    before, clocks = read_slack(before_path)
    after, _ = read_slack(after_path)
    changed = {name.replace("\\", "") for path in changed_paths for name in open(path).read().split()}

    # Nets that share a combinational path with a changed net see its new
    # delay or load; clock nets carry the slack of the paths they clock
    forward, backward = read_graph(netlist_path)
    data_changed = changed - clocks
    shared = reach(data_changed, forward) | reach(data_changed, backward)

    moves = []
    for net, old in before.items():
        if net in changed or net not in after:
            continue
        new = after[net]
        deltas = [None if a is None or b is None else b - a for a, b in zip(old, new)]
        if not any(delta is not None and abs(delta) > LIMIT_PS for delta in deltas):
            continue
        if net in clocks:
            cause = "clock net: slack of a path that it clocks"
        elif net in shared:
            cause = "shares a combinational path with a changed net"
        else:
            cause = "no path through a changed net: coupling to new or rerouted wires, its own or its registers' clock wires"
        moves.append((net, old, new, deltas, cause))

    def text(value):
        return "inf" if value is None else f"{value:.1f}"

    counts = {}
    for *_, cause in moves:
        counts[cause] = counts.get(cause, 0) + 1
    worst_setup = min((new[0] for _, _, new, _, _ in moves if new[0] is not None), default=None)
    with open(report_path, "w") as report:
        report.write(f"# Untouched nets whose setup or hold slack moved by more than {LIMIT_PS} ps\n")
        report.write("# net setup_before setup_after hold_before hold_after cause\n")
        for net, old, new, deltas, cause in sorted(moves, key=lambda move: (move[2][0] or 1e9)):
            report.write(f"{net} {text(old[0])} {text(new[0])} {text(old[1])} {text(new[1])} {cause}\n")
        for cause, count in sorted(counts.items()):
            report.write(f"# {count} nets: {cause}\n")
    print(f"slack_moves: {len(before)} nets before, {len(after)} after, {len(changed)} changed or routed again")
    for cause, count in sorted(counts.items()):
        print(f"slack_moves: {count} untouched nets moved, {cause}")
    print(f"slack_moves: least setup slack among them {text(worst_setup)} ps, wrote {report_path}")


if __name__ == "__main__":
    main()
