#!/usr/bin/env python3
"""List the RECT patches of every net's routing in a DEF, in absolute units."""
import re
import sys

STATEMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+"
                       r"(?:MASK\s+\d+\s+)?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main():
    def_path, out_path = sys.argv[1:3]
    in_nets = False
    net = None
    count = 0
    with open(def_path) as source, open(out_path, "w") as out:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if words[0] == "-":
                net = words[1]
            if "RECT" not in line:
                continue
            match = STATEMENT.search(line)
            if net is None or match is None:
                raise SystemExit(f"patches: unparsed RECT line: {line.rstrip()}")
            layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
            x, y = int(x), int(y)
            out.write(f"{net} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}\n")
            count += 1
    print(f"patches: {count} RECT patches listed in {out_path}")


if __name__ == "__main__":
    main()
