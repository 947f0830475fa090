# Tap cells

source [file join [file dirname [info script]] settings.tcl]
open_stage $build_dir/2_2_pdn.odb

# Tap every row, short rows beside the macros included. Every row also gets a
# tap at both ends, so a short row in a bank channel is never left untapped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
global_connect

# Check that no row lacks a tap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
}
set widest_gap 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $taps_by_row $y]} { error "taps: row [$row getName] has no tap" }
    set xs [lsort -integer [dict get $taps_by_row $y]]
    set previous [$box xMin]
    foreach x [concat $xs [$box xMax]] {
        set widest_gap [expr {max($widest_gap, $x - $previous)}]
        set previous $x
    }
}
puts [format "taps: %d rows, widest gap between taps %.2f um" [llength [$block getRows]] [expr {$widest_gap / double($dbu)}]]
if {$widest_gap / 2.0 > $tap_reach * $dbu} { error "taps: a cell can lie farther than $tap_reach um from a tap" }

write_db $build_dir/2_3_taps.odb
puts "taps: wrote $build_dir/2_3_taps.odb"
