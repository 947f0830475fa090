# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set stage $::env(PICTURE_STAGE)
read_db $build_dir/$stage.odb

# Show the cells, macros and ports without wires or supply straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 1600 $report_dir/$stage.png
puts "picture: wrote $report_dir/$stage.png"
