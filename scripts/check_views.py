#!/usr/bin/env python3
"""Netlist views against the signed-off netlist"""

import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")


def physical_masters(platform_dir):
    masters = set()
    for path in glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:2] == ["CLASS", "CORE"] and name and words[2:3] in (["SPACER"], ["WELLTAP"]):
                masters.add(name)
    return masters


def read_netlist(path):
    """Ports and {instance: (master, {pin: nets})} of a flat netlist"""
    text = open(path).read()
    ports = {}
    instances = {}
    for statement in text.split(";"):
        tokens = [token.rstrip() for token in TOKEN.findall(statement)]
        if not tokens or tokens[0] in ("module", "wire", "endmodule", "assign"):
            if tokens[:1] == ["assign"]:
                raise SystemExit(f"check_views netlist: FAIL: {path} has an assign, which this check does not read")
            continue
        if tokens[0] in ("input", "output", "inout"):
            ports[tokens[-1]] = " ".join(tokens[:-1])
            continue
        master, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            nets = []
            position += 2
            while True:
                token = tokens[position]
                position += 1
                if token in "({":
                    depth += 1
                elif token in ")}":
                    depth -= 1
                    if depth == 0:
                        break
                elif token != ",":
                    nets.append(token)
            pins[pin] = tuple(nets)
            if tokens[position] == ",":
                position += 1
        instances[name] = (master, pins)
    return ports, instances


def compare(label, ports, instances, reference_ports, reference_instances):
    misses = 0
    if ports != reference_ports:
        print(f"check_views netlist: {label}: ports differ")
        misses += 1
    only = sorted(set(instances) ^ set(reference_instances))
    for name in only[:10]:
        side = "view" if name in instances else "signed-off netlist"
        print(f"check_views netlist: {label}: instance {name} only in the {side}")
    misses += len(only)
    changed = [name for name in instances if name in reference_instances and instances[name] != reference_instances[name]]
    for name in changed[:10]:
        print(f"check_views netlist: {label}: instance {name} is {instances[name]}, signed off as {reference_instances[name]}")
    misses += len(changed)
    pins = sum(len(pins) for _, pins in instances.values())
    print(f"check_views netlist: {label}: {len(instances)} instances, {pins} pin connections, {misses} differences")
    return misses


def main():
    build_dir = os.environ.get("SFE_BUILD", "build/sfe")
    views_dir = os.environ.get("VIEWS_DIR", os.path.join(build_dir, "views"))
    platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    signed_off = os.path.join(build_dir, "6_final.v")
    for path in (signed_off, os.path.join(views_dir, "sfe.v"), os.path.join(views_dir, "sfe_physical.v")):
        if not os.path.exists(path):
            raise SystemExit(f"check_views netlist: FAIL: no {path}")

    # Sort the signed-off instances into logic and physical
    physical = physical_masters(platform_dir)
    if not physical:
        raise SystemExit(f"check_views netlist: FAIL: no fill or tap masters found in {platform_dir}/lef")
    print(f"check_views netlist: reading {signed_off}")
    reference_ports, reference = read_netlist(signed_off)
    logic = {name: cell for name, cell in reference.items() if cell[0] not in physical}
    print(f"check_views netlist: {len(reference)} signed-off instances, {len(reference) - len(logic)} of them fill, decap or tap cells")

    # Compare the view without physical cells, and the whole view
    ports, instances = read_netlist(os.path.join(views_dir, "sfe.v"))
    misses = compare("sfe.v", ports, instances, reference_ports, logic)
    kept = sum(1 for master, _ in instances.values() if master in physical)
    if kept:
        print(f"check_views netlist: sfe.v still has {kept} fill, decap or tap cells")
        misses += kept
    ports, instances = read_netlist(os.path.join(views_dir, "sfe_physical.v"))
    misses += compare("sfe_physical.v", ports, instances, reference_ports, reference)

    if misses:
        raise SystemExit(f"check_views netlist: FAIL: {misses} differences")
    print("check_views netlist: PASS")


if __name__ == "__main__":
    main()
