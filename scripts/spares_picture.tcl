# Placement picture with the spare cells marked

source [file join [file dirname [info script]] .. flow settings.tcl]
set database [expr {[info exists ::env(SFE_DB)] ? $::env(SFE_DB) : "$build_dir/3_3_place.odb"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$report_dir/spares.png"}]
read_db $database

# Show the cells and macros, and mark the spares
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
set marked [select -type Inst -name spare_* -highlight 2]
if {$marked == 0} { error "spares_picture: no spare cell in $database" }

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 640 $picture
puts "spares_picture: $marked spare cells marked in $picture"
