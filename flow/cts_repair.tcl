# Timing repair after the tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/report.tcl
open_stage $build_dir/4_1_cts.odb 1 {slow fast}

# Read the constraints again once the wires are estimated, so that the port
# delays count from the mean arrival of the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints

# Buffer every port but the clock, since a gate that meets a port directly
# takes the outside load and slew. Setup repair from here on removes no
# buffer, so that these stay.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Keep delay cells off the nets from the input ports to their buffers. Hold
# repair put a 100 ps delay cell there for the lane input registers, and it
# slowed the lane_valid path to the crossbar's ready register as well; behind
# the port buffer it delays only the loads that need it.
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk"} continue
    [$port getNet] setDoNotTouch 1
}

# Restitch the scan chains by clock leaf, now that the tree is built
source $flow_dir/restitch.tcl
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100 -setup_margin 0 -skip_buffer_removal

# Repair hold at both corners. The register files want about 50 ps of hold at
# every input, so the delay cells that the cell list bars are freed for it.
# Their clock pins get 10 ps more hold uncertainty for the repair alone,
# since routed wires took 30 ps of hold from their inputs in the first run.
set macro_clock_pins [get_pins {*u_macro/rclk *u_macro/wclk}]
if {[llength $macro_clock_pins] != 32} { error "cts_repair: found [llength $macro_clock_pins] register-file clock pins" }
set_clock_uncertainty -hold 18 $macro_clock_pins
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_clock_uncertainty -hold $macro_clock_pins

# Legalize
detailed_placement
optimize_mirroring
check_placement

# Report hold at each corner
estimate_parasitics -placement
file delete $report_dir/4_2_repair.hold.rpt
foreach corner {slow fast} {
    tee -file $report_dir/4_2_repair.hold.rpt -append -quiet [list \
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1]
}

write_db $build_dir/4_2_repair.odb
puts "cts_repair: wrote $build_dir/4_2_repair.odb"
write_stage_reports 4_2_repair
