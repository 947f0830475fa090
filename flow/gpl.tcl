# Global placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/report.tcl
open_stage $build_dir/2_4_scan.odb 1
read_flow_constraints

# Place for timing at the real clock and for routability
global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/3_1_gpl.odb
puts "gpl: wrote $build_dir/3_1_gpl.odb"
write_stage_reports 3_1_gpl
