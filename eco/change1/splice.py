#!/usr/bin/env python3
"""Splice the routed nets of the scratch session into the placed DEF."""
import sys


def sections(lines):
    """Return {name: (start, end)} for the DEF's sections, end exclusive."""
    found = {}
    start = None
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS"):
            name = words[0]
            start = index
        elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
            found[name] = (start, index + 1)
            name = None
    return found


def entries(lines, span):
    """Split a section's body into entries keyed by their first name."""
    start, end = span
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end - 1]:
        words = line.split()
        if current is None:
            if not words:
                continue
            if words[0] != "-":
                raise SystemExit(f"splice: unexpected line in a section: {line.rstrip()}")
            current = [words[1], [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            result[current[0]] = current[1]
            order.append(current[0])
            current = None
    if current is not None:
        raise SystemExit(f"splice: entry {current[0]} has no end")
    return result, order


def main():
    placed_path, routed_path, nets_path, out_path = sys.argv[1:5]
    placed = open(placed_path).readlines()
    routed = open(routed_path).readlines()
    wanted = [name for name in open(nets_path).read().split() if name]
    placed_sections = sections(placed)
    routed_sections = sections(routed)
    for label, found in (("placed", placed_sections), ("routed", routed_sections)):
        if "NETS" not in found:
            raise SystemExit(f"splice: the {label} DEF has no NETS section")

    # Take each routed net's entry from the scratch session
    placed_nets, net_order = entries(placed, placed_sections["NETS"])
    routed_nets, _ = entries(routed, routed_sections["NETS"])
    missing = [name for name in wanted if name not in routed_nets]
    if missing:
        raise SystemExit(f"splice: {len(missing)} nets are not routed in the scratch DEF, first {missing[0]}")
    kept = [name for name in wanted if name in placed_nets]
    for name in kept:
        placed_nets[name] = routed_nets[name]
    print(f"splice: {len(kept)} nets spliced")

    # Add the vias that the router made in the scratch session
    via_lines = []
    if "VIAS" in routed_sections:
        routed_vias, via_order = entries(routed, routed_sections["VIAS"])
        placed_vias = {}
        if "VIAS" in placed_sections:
            placed_vias, _ = entries(placed, placed_sections["VIAS"])
        for name in via_order:
            if name not in placed_vias:
                via_lines.extend(routed_vias[name])
    print(f"splice: {sum(1 for line in via_lines if line.split()[:1] == ['-'])} vias added")

    # Write the placed DEF with the new nets and vias
    nets_start, nets_end = placed_sections["NETS"]
    body = [line for name in net_order for line in placed_nets[name]]
    output = placed[:nets_start + 1] + body + placed[nets_end - 1:]
    if via_lines:
        if "VIAS" not in placed_sections:
            raise SystemExit("splice: the placed DEF has no VIAS section for the router's vias")
        vias_start, vias_end = placed_sections["VIAS"]
        count = len(entries(placed, placed_sections["VIAS"])[1]) + sum(
            1 for line in via_lines if line.split()[:1] == ["-"])
        header = f"VIAS {count} ;\n"
        output = (output[:vias_start] + [header] + output[vias_start + 1:vias_end - 1]
                  + via_lines + output[vias_end - 1:])
    with open(out_path, "w") as channel:
        channel.writelines(output)
    print(f"splice: wrote {out_path}")


if __name__ == "__main__":
    main()
