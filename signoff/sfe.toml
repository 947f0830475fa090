# Danville-SFE sign-off configuration

include = ["signoff/sfe.limits.toml", "signoff/sfe.feeds.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sfe/1_synth.v"
odb = "build/sfe/6_final.odb"
gds = "build/sfe/6_final.gds"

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

# Feed points of the IR analysis, generated from the final layout's grid
[[rebuilt]]
committed = "signoff/sfe.feeds.toml"
built = "build/sfe/sfe.feeds.toml"
