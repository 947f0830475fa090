# Danville-SFE change 2 sign-off configuration

include = ["signoff/sfe_change2.limits.toml", "signoff/sfe.feeds.toml"]
design = "$source/design.json"
patience = 4

# The patched sources; the bench's own checks take another copy
[vars]
source = "build/change2/src"

[files]
synth = "build/change2/1_synth.v"
odb = "build/change2/6_final.odb"
gds = "build/change2/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sfe_shift.sdc"]

# Register-file model of release 2.0
[[macro]]
name = "fakeregfile_128x64"
model = ["$source/macros/fakeregfile_128x64.v"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Reset synchronizer on the asynchronous rst_n
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters the two-stage synchronizer, which synchronizes both edges"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer stays off the scan chains, so shift mode sees the same two-stage chain"

# Feed points of the IR analysis, the same grid as release 2.0
[[rebuilt]]
committed = "signoff/sfe.feeds.toml"
built = "build/change2/sfe.feeds.toml"

# The spare assignment, rebuilt by make change2-assign from the committed
# gate list on release 2.0's layout
[[rebuilt]]
committed = "eco/change2/assignment.txt"
built = "build/change2/assignment.txt"

# A metal-only ECO on release 2.0's routed layout. Every cell, fill
# included, stays where it is with its master, the clock tree stays as
# built, and the supply straps on M8 and M9 with their vias are untouched.
[frozen]
start = "build/r2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "change 2 rewires 39 spare cells of release 2.0 onto the zero-suppression logic without new base layers"

# Bounds of the ECO, stated from the pin-access trial route on the chosen
# spares: 184 nets routed again (the new and tapped nets, the used clusters'
# tie nets and the nets over the used spares, no clock net) with no
# violation, plus a fifth
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 220

# Workload power at the typical corner, release 2.0's goal: the register
# stays at its default in the workload run, so the spares add only their
# leakage and the load of the tapped nets
[[goal]]
figure = "power_mw"
max = 125.4
