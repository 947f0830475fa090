# Clock, ports and derates shared by the modes

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Hold the scan enable at the mode's value, which the shift mode releases again
set_case_analysis $scan_enable [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 4 [all_outputs]

# Derate cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so their delays take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Count port delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
# rst_n is asynchronous to clk and drives only the first stage of the reset
# synchronizer, which resolves its timing, so the port delay is zero and the
# max delay below is its bound.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Bound the wire into the synchronizer, so that the synchronizer rather than the
# route decides when a change of rst_n is seen. Clock latency is no part of an
# asynchronous arrival.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]

# Hold means nothing for an input asynchronous to clk, since the synchronizer
# takes either value at any edge.
set_false_path -hold -from [get_ports rst_n]
