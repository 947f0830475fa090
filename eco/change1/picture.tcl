# Picture of the changed area

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out $::env(ECO_OUT)
read_db $out/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Select the cells that the change added
set cells {}
foreach file {patch_logic_added.txt repair_logic_added.txt} {
    set channel [open $out/$file]
    foreach name [split [read -nonewline $channel] \n] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend cells $inst }
    }
    close $channel
}
if {![llength $cells]} { error "picture: no added cell found" }
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
foreach inst $cells { gui::highlight_inst [$inst getName] 0 }

# Frame them with 4 um around
set xs {}
set ys {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin 4.0
save_image -area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $margin}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $margin}] \
    [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $margin}]] \
    -width 1600 $out/reports/change1_area.png
puts "picture: wrote $out/reports/change1_area.png with [llength $cells] added cells marked"
