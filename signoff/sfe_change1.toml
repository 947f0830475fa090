# Danville-SFE change 1 sign-off configuration

include = ["signoff/sfe_change1.limits.toml", "signoff/sfe.feeds.toml"]
design = "build/change1/src/design.json"
patience = 4

[files]
synth = "build/change1/1_synth.v"
odb = "build/change1/6_final.odb"
gds = "build/change1/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sfe_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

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

# The change is an ECO on the routed release database. Ports, pin shapes and
# order, the outline and the clock tree stay as signed off, because the
# change touches only the data cone of the shower-maximum registers and adds
# no register.
[frozen]
start = "build/sfe/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "change 1 rewires only the next-state logic of u_readout's max_energy and max_layer registers on the signed-off layout"

# Bounds of the ECO, from its cone: 159 gates replace 152 in the patched
# netlist, with up to 100 repair buffers and the single-site fill beside
# them; fill under new cells is removed; nets of the cone, nets whose M1
# or M2 wires cross a new cell and the nets of the clean-up's spacing
# markers are routed again
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1000

# Feed points of the IR analysis, the same grid as the release
[[rebuilt]]
committed = "signoff/sfe.feeds.toml"
built = "build/change1/sfe.feeds.toml"
