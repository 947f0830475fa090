# Placement density per floorplan region

source [file join [file dirname [info script]] .. flow settings.tcl]
set database [expr {[info exists ::env(SFE_DB)] ? $::env(SFE_DB) : "$build_dir/3_3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "region_density: $database"

# Regions from the macro rows: the west region, the middle band, the bank
# channels and the east end
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
set rows_x0 1e12
set rows_x1 0
set band_y0 0
set band_y1 1e12
set channels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set rows_x0 [expr {min($rows_x0, [$box xMin])}]
    set rows_x1 [expr {max($rows_x1, [$box xMax])}]
    if {[$box yMin] == [$core yMin]} {
        set band_y0 [expr {max($band_y0, [$box yMax] + $halo)}]
    } else {
        set band_y1 [expr {min($band_y1, [$box yMin] - $halo)}]
    }
    if {[regexp {u_regfile_a} [$inst getName]]} {
        set partner [[$block findInst [string map {u_regfile_a u_regfile_b} [$inst getName]]] getBBox]
        set x0 [expr {min([$box xMax], [$partner xMax]) + $halo}]
        set x1 [expr {max([$box xMin], [$partner xMin]) - $halo}]
        regexp {gen_bank\\?\[(\d+)} [$inst getName] -> bank
        lappend channels [list "bank channel $bank" $x0 [$box yMin] $x1 [$box yMax]]
    }
}
if {![llength $channels]} { error "region_density: no register files in $database" }
set regions [list \
    [list "west region" [$core xMin] [$core yMin] [expr {$rows_x0 - $halo}] [$core yMax]] \
    [list "middle band" $rows_x0 $band_y0 $rows_x1 $band_y1] \
    [list "east end" [expr {$rows_x1 + $halo}] [$core yMin] [$core xMax] [$core yMax]]]
set regions [concat $regions [lsort -index 0 $channels]]

# Overlap of two boxes in square database units
proc overlap {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
    set width [expr {min($a_x1, $b_x1) - max($a_x0, $b_x0)}]
    set height [expr {min($a_y1, $b_y1) - max($a_y0, $b_y0)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# Add up the row area and the cell area inside each region
puts [format "%-16s %10s %10s %8s %7s" region "rows um2" "cells um2" density spares]
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [overlap $x0 $y0 $x1 $y1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
    set cell_area 0.0
    set spares 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set area [overlap $x0 $y0 $x1 $y1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set cell_area [expr {$cell_area + $area}]
        if {$area > 0 && [string match spare_* [$inst getName]]} { incr spares }
    }
    if {$row_area <= 0} { error "region_density: $name holds no rows" }
    puts [format "%-16s %10.1f %10.1f %7.1f%% %7d" $name [expr {$row_area / $dbu / $dbu}] \
        [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}] $spares]
}
