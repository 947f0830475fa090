# Danville-SFE limits, from the specification's targets

kind = "block"
kit = "asap7"

# Planned size: twice the 50,000-cell estimate; the first synthesis at 8 banks
# gave 98,289 cells, so this setting stands near the corrected size
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# IR analysis takes 2 mW for each register-file macro (an estimate)
[power.macro_mw]
fakeregfile_128x64 = 2.0

# Core clock, functional mode: 1.06 GHz, 30 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Lanes from the clustering block
[[timing.port]]
name = ["lane_valid*", "lane_data*"]
modes = ["func"]
input_ns = [0.0, 0.380]

# Ready back to the clustering block
[[timing.port]]
name = ["lane_ready"]
modes = ["func"]
output_ns = [0.0, 0.420]

# Features to the sorter
[[timing.port]]
name = ["feature_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# Scan ports in functional mode: a fifth of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# Every port in shift mode: a fifth of the 10 ns period for the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# Clock driven by a mid-size buffer of the chip's tree
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# Drivers and loads of every other port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained rate on random layers, from the workload run
[[goal]]
figure = "bench_cells_per_cycle"
min = 3.0

# 900 cells plus the readout fit one 477-cycle slot
[[goal]]
figure = "bench_slot_cycles"
max = 477

# Last feature word at most 192 cycles after the end of event, in every run
[[goal]]
figure = "bench_max_last_feature_cycles"
max = 192

# Outline fixed at RTL freeze: a 240.192 x 150.120 um die (1.6:1), whose core
# holds the synthesized cells and the register files at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 36057.0
max = 36058.2
