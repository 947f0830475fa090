# Placement and bookkeeping of the change 1 rounds

set fillers {}
foreach flavour $vt_flavours { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { pin_name $iterm }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}
proc cell_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# Note each cell's place and master and each net's pins
proc note_start {block} {
    global cell_places before_pins
    set cell_places {}
    foreach inst [$block getInsts] {
        dict set cell_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    set before_pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before_pins [$net getName] [net_pins $net]
    }
}

# Legalize the new cells among the locked rest. The fill in a window around
# them is freed first, so that legalization can use its sites, and the fill
# that no new cell overlaps goes back afterwards with its own name. The
# sites left empty, beside new cells and where removed gates stood, are
# filled once the round is routed, in a session of its own, because the
# placer's filler placement here would not see the fill put back.
proc place_new_cells {block new_cells} {
    global fillers
    set db [ord::get_db]
    set xs {}
    set ys {}
    foreach inst $new_cells {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    set freed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fillers} continue
        if {![boxes_overlap $window [cell_box $inst]]} continue
        lappend freed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    lassign $window x0 y0 x1 y1
    puts [format "change1: fill freed in %.1f x %.1f um around the new cells, %d fill cells" \
        [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}] [llength $freed]]

    # Lock every other cell
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Put the fill back
    set boxes [lmap inst $new_cells { cell_box $inst }]
    set refilled 0
    set dropped 0
    foreach entry $freed {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
        set covered 0
        foreach cell $boxes { if {[boxes_overlap $box $cell]} { set covered 1; break } }
        if {$covered} {
            incr dropped
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr refilled
    }

    # Connect the supplies again, since a database read from DEF has lost
    # the grid's connection rules
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    check_placement
    puts "change1: $refilled fill cells put back, $dropped under new cells removed"
}

# Compare the cells and nets with the round's start, destroy the wires of
# every net whose pins changed or whose cells moved or were resized, and
# write the placed round with its lists
proc write_round {block out round} {
    global cell_places before_pins fillers
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cell_places $name]} continue
        if {[dict get $cell_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
            lappend moved $name
        }
    }
    set added {}
    set added_logic {}
    foreach inst [$block getInsts] {
        if {[dict exists $cell_places [$inst getName]]} continue
        lappend added [$inst getName]
        if {[[$inst getMaster] getName] ni $fillers} { lappend added_logic [$inst getName] }
    }
    set gone [lmap name [dict keys $cell_places] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
    set moved_cells {}
    foreach name $moved { dict set moved_cells $name 1 }
    set changed_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set same [expr {[dict exists $before_pins $name] && [dict get $before_pins $name] eq [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $moved_cells [[$iterm getInst] getName]]} { set same 0 }
        }
        if {$same} continue
        lappend changed_nets $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set vanished [lmap name [dict keys $before_pins] { expr {[$block findNet $name] eq "NULL" ? $name : [continue]} }]

    write_db $out/${round}_placed.odb
    write_def $out/${round}_placed.def
    foreach {file items} [list changed_nets $changed_nets cells_added $added logic_added $added_logic \
                              cells_removed $gone cells_moved $moved nets_removed $vanished] {
        set channel [open $out/${round}_$file.txt w]
        puts $channel [join $items \n]
        close $channel
    }
    puts "change1: $round round, [llength $added] cells added, [llength $gone] removed, [llength $moved] moved, [llength $changed_nets] nets changed, [llength $vanished] nets removed"
    puts "change1: wrote $out/${round}_placed.odb and ${round}_placed.def"
}
