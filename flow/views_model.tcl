# Timing model of the block at one corner

source [file join [file dirname [info script]] settings.tcl]
set views_dir $build_dir/views
set corner $::env(VIEWS_CORNER)

# Read the final layout with this corner alone, since with several corners
# loaded the model mixes their arrivals
open_stage $build_dir/6_final.odb 1 [list $corner]
read_spef -corner $corner $views_dir/sfe_$corner.spef

# Read the functional constraints without their driving cells. The model
# counts a port's driving cell into every arc from that port, and the clock's
# into every arc of the block, while the chip times its own drivers.
set undriven $report_dir/views_func_${corner}_undriven.sdc
set written [open $views_dir/sfe_func_$corner.sdc]
set channel [open $undriven w]
foreach line [split [read $written] \n] {
    if {![string match set_driving_cell* $line]} { puts $channel $line }
}
close $written
close $channel
read_sdc $undriven

# Write the model, which sets port delays, loads and derates aside
write_timing_model -library_name sfe_$corner -cell_name sfe $views_dir/sfe_$corner.lib
puts "views: wrote sfe_$corner.lib from $undriven"
