# Spare cells

source [file join [file dirname [info script]] .. settings.tcl]
open_stage $build_dir/2_4_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of one cluster, tie first. Every data input goes to the tie cell's
# low output and every other output is left open, so a metal-only fix can
# take any of them.
set cluster_cells {
    tie   TIELOx1_ASAP7_75t_L
    inv0  INVx2_ASAP7_75t_L
    inv1  INVx2_ASAP7_75t_L
    buf0  BUFx2_ASAP7_75t_L
    buf1  BUFx4_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
    dff0  DFFHQNx1_ASAP7_75t_L
    dff1  DFFHQNx1_ASAP7_75t_L
}
set cluster_width 0
foreach {suffix master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    incr cluster_width [$master getWidth]
}

# Blocked areas: the macros with their halos
set halo [expr {round($macro_halo * $dbu)}]
set blocked {}
set channels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    # Each bank channel lies east of macro a
    if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_regfile_a\.u_macro$} [$inst getName] -> bank]} {
        set partner [$block findInst [string map {u_regfile_a u_regfile_b} [$inst getName]]]
        set west [expr {min([$box xMax], [[$partner getBBox] xMax])}]
        set east [expr {max([$box xMin], [[$partner getBBox] xMin])}]
        lappend channels [list [expr {($west + $east) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
proc is_blocked {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Cluster centres: a 9 by 6 grid over the core, less the points under the
# macros, and one cluster in the middle of each bank channel. The grid's
# pitch of about 26 by 24 um leaves every point of the standard-cell area
# within about 18 um of a cluster.
set core [$block getCoreArea]
set columns 9
set grid_rows 6
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]
        if {![is_blocked $x $y]} { lappend centres [list $x $y] }
    }
}
set centres [concat $centres $channels]

# Occupied spans of each row, from the tap cells
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc span_free {y x0 x1} {
    if {![dict exists $::taken $y]} { return 1 }
    foreach span [dict get $::taken $y] {
        lassign $span start end
        if {$x0 < $end && $x1 > $start} { return 0 }
    }
    return 1
}

# Find a free span for a cluster in the rows nearest its centre, stepping a
# site at a time away from the centre
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
proc find_span {x y} {
    global block cluster_width site_step
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    foreach entry [lsort -real -index 0 $rows] {
        lassign $entry distance row
        set box [$row getBBox]
        set origin [$box xMin]
        set start [expr {$origin + (($x - $cluster_width / 2 - $origin) / $site_step) * $site_step}]
        for {set step 0} {$step < 400} {incr step} {
            foreach sign {1 -1} {
                set x0 [expr {$start + $sign * $step * $site_step}]
                set x1 [expr {$x0 + $cluster_width}]
                if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
                if {[span_free [$box yMin] $x0 $x1]} { return [list $row $x0] }
            }
        }
    }
    error "spares: no room for a cluster near $x $y"
}

# Build and place each cluster, fixed, and keep repair off its cells and
# tie net
set clock_net [[$block findBTerm clk] getNet]
set index 0
foreach centre $centres {
    lassign $centre x y
    lassign [find_span $x $y] row position
    set row_y [[$row getBBox] yMin]
    set low [odb::dbNet_create $block spare_c${index}_low]
    foreach {suffix master_name} $cluster_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_c${index}_$suffix]
        $inst setOrient [$row getOrient]
        $inst setLocation $position $row_y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} continue
            if {[$iterm isOutputSignal]} {
                if {$suffix eq "tie"} { $iterm connect $low }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
        set position [expr {$position + [$master getWidth]}]
    }
    dict lappend taken $row_y [list [expr {$position - $cluster_width}] $position]
    incr index
}
global_connect

# Keep repair off the spares and their tie nets, once their supply pins are
# connected, since global_connect skips a dont_touch cell. The flip-flops stay
# free, so that the tree builder can hang them.
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] && ![string match *_dff* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_c*_low [$net getName]]} { $net setDoNotTouch 1 }
}

# Report the spares' share of the core, which adds to the starting
# utilization of the floorplan stage
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set spare_area [expr {$index * $cluster_width * [[$db findMaster TIELOx1_ASAP7_75t_L] getHeight] / double($dbu * $dbu)}]
puts [format "spares: %.1f um2 of spare cells, %.2f%% of the core" $spare_area [expr {100.0 * $spare_area / $core_area}]]
puts [format "spares: %d clusters of %d cells, %.2f um wide" $index [expr {[llength $cluster_cells] / 2}] \
    [expr {$cluster_width / double($dbu)}]]

write_db $build_dir/2_4_scan.odb
puts "spares: wrote $build_dir/2_4_scan.odb"
