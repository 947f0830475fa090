# Repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/report.tcl
open_stage $build_dir/3_2_chains.odb 1
read_flow_constraints
estimate_parasitics -placement

# Repair slew, capacitance and fanout, and split the tie cells
repair_design
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 0 $tie
}

# Legalize
detailed_placement
check_placement

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

write_db $build_dir/3_3_place.odb
puts "place: wrote $build_dir/3_3_place.odb"
write_stage_reports 3_3_place
