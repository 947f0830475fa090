# Danville-SFE release 2.0 sign-off configuration

include = ["signoff/sfe_r2.limits.toml", "signoff/sfe.feeds.toml"]
design = "build/r2/src/design.json"
patience = 4

[files]
synth = "build/r2/1_synth.v"
odb = "build/r2/6_final.odb"
gds = "build/r2/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sfe_shift.sdc"]

# Register-file model of release 2.0, which detects a same-edge read and
# write of one entry by the time of the two gated clocks' edges, or by the
# other clock's level, whatever the order of their events
[[macro]]
name = "fakeregfile_128x64"
model = ["build/r2/src/macros/fakeregfile_128x64.v"]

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

# Feed points of the IR analysis, the same grid as release 1.0
[[rebuilt]]
committed = "signoff/sfe.feeds.toml"
built = "build/r2/sfe.feeds.toml"

# Release 2.0 is laid out afresh inside release 1.0's outline, pins and pin
# order. The start is a DEF of release 1.0's die, core rows, macros and pins,
# written by scripts/frozen_start.tcl from release 1.0's final database, so
# that this sign-off does not need release 1.0 rebuilt. Cells and nets are
# new, so the check's cell and net figures carry no goal.
[frozen]
start = "signoff/sfe_r2.frozen_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip keeps release 1.0's abstract of the block, so its outline, ports and pin shapes and order stay as released"

# Workload power at the typical corner with the register-file clocks gated:
# 120.3 mW expected from the enable duty of the workload run on the RTL
# (specification, Power), plus 5.1 mW for the rebuilt clock tree, a fresh
# synthesis and the spread between layouts
[[goal]]
figure = "power_mw"
max = 125.4
