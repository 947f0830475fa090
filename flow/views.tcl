# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set views_dir $build_dir/views
file mkdir $views_dir

# Read the final layout
open_stage $build_dir/6_final.odb

# Write the abstract with every used layer blocked
write_abstract_lef -bloat_occupied_layers $views_dir/sfe.lef

# Keep the obstructions on M1 to M7 only. The tool also blocks M8, whose only
# shapes are the supply pins that the chip's M9 grid lands on, and the
# threshold-voltage implant layers, which no router reads.
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set channel [open $views_dir/sfe.lef]
set lines [split [read $channel] \n]
close $channel
set kept {}
set obstruction 0
set keep 1
foreach line $lines {
    set words [string trim $line " ;"]
    if {$words eq "OBS"} {
        set obstruction 1
    } elseif {$obstruction && $words eq "END"} {
        set obstruction 0
        set keep 1
    } elseif {$obstruction && [lindex $words 0] eq "LAYER"} {
        set keep [expr {[lindex $words 1] in $routing_layers}]
    }
    if {$keep} { lappend kept $line }
}
set channel [open $views_dir/sfe.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "views: wrote $views_dir/sfe.lef, obstructions on $routing_layers"

# Find the fill, decap and tap masters
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_masters [$master getName] }
    }
}

# Write the netlist whole, and without those cells
write_verilog $views_dir/sfe_physical.v
write_verilog -remove_cells $physical_masters $views_dir/sfe.v
puts "views: wrote $views_dir/sfe_physical.v and sfe.v, [llength $physical_masters] physical masters left out of sfe.v"

# Extract with the kit's one rule set, which serves every corner
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/sfe_slow.spef
foreach corner {typical fast} { file copy -force $views_dir/sfe_slow.spef $views_dir/sfe_$corner.spef }
puts "views: wrote sfe_slow.spef in [expr {[clock seconds] - $start}] s, copied to sfe_typical.spef and sfe_fast.spef"
