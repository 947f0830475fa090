# Picture of change 2: the used spares and the new nets

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out $::env(ECO_OUT)
read_db $out/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the used spares from the assignment
set used {}
set channel [open $out/assignment.txt]
while {[gets $channel line] >= 0} {
    if {[string match spare_c* $line]} { lappend used [lindex $line 0] }
}
close $channel
if {![llength $used]} { error "picture: no used spare in $out/assignment.txt" }

# Show the cells dimmed, the used spares and the new nets highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
foreach name $used { gui::highlight_inst $name 0 }
set nets 0
foreach net [$block getNets] {
    if {[string match change2_* [$net getName]]} {
        gui::highlight_net [$net getName] 1
        incr nets
    }
}

set die [$block getDieArea]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 1600 $out/reports/change2_area.png
puts "picture: wrote $out/reports/change2_area.png, [llength $used] used spares and $nets new nets marked"
