# Probe of coupling neighbours: lists the nets of the given lists whose wires
# run on the same layer within GAP nm of a target net's wires, with the
# distance and the length side by side (nm).
#
#   openroad -python -no_init -exit scripts/near_wires.py DB NET LIST...
#
# Each LIST is a file of net names, one a line (for example the ECO's
# *_rerouted_nets.txt). Shapes come from the wire paths, whose segments
# include their end extensions; RECT patches are not read.
import os
import sys

import odb
from openroad import Design, Tech

GAP = int(os.environ.get("GAP", "100"))

if len(sys.argv) < 4:
    sys.exit("near_wires: usage DB NET LIST...")
db_path, target, lists = sys.argv[1], sys.argv[2], sys.argv[3:]
tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()


def shapes(net):
    """Wire shapes of a net as (layer, x0, y0, x1, y1), vias left out."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            box = item.shape
            if box.isVia():
                continue
            found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


net = block.findNet(target)
if net is None:
    sys.exit(f"near_wires: no net {target} in {db_path}")
own = shapes(net)
if not own:
    sys.exit(f"near_wires: net {target} has no wires in {db_path}")
names = set()
for name in lists:
    with open(name) as listing:
        names |= {line.strip() for line in listing if line.strip()}
print(f"near_wires: {target} has {len(own)} wire shapes; {len(names)} nets listed")
close = 0
for name in sorted(names):
    other = block.findNet(name)
    if other is None or other == net:
        continue
    sides = []
    for layer, x0, y0, x1, y1 in shapes(other):
        for own_layer, a0, b0, a1, b1 in own:
            if layer != own_layer:
                continue
            dx = max(a0 - x1, x0 - a1, 0)
            dy = max(b0 - y1, y0 - b1, 0)
            if max(dx, dy) > GAP or min(dx, dy) > 0:
                continue
            along = min(x1, a1) - max(x0, a0) if dy > 0 else min(y1, b1) - max(y0, b0)
            sides.append(f"{layer} {max(dx, dy)} nm apart over {along} nm")
    if sides:
        close += 1
        print(f"{name}: " + "; ".join(sides))
print(f"near_wires: {close} listed nets within {GAP} nm of {target}")
