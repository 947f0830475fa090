# Spare clusters for the census test

set case $::env(SPARE_CASE)
set output $::env(SPARE_OUT)
puts "make_spares: case $case from $::env(SFE_DB)"
read_db $::env(SFE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Roles of a cluster and their masters
set roles {
    inv0 INVx2_ASAP7_75t_L   inv1 INVx2_ASAP7_75t_L
    buf0 BUFx2_ASAP7_75t_L   buf1 BUFx4_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L  nor2 NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L  oai22 OAI22x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    dff0 DFFHQNx1_ASAP7_75t_L  dff1 DFFHQNx1_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
}

# Collect the clock pins of the design's flip-flops
set clock_pins {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend clock_pins [list [$box xMin] [$box yMin] [[$inst findITerm CLK] getNet]]
}

# Return the clock net of the flip-flop nearest a point
proc nearest_clock {x y} {
    global clock_pins
    set best inf
    foreach pin $clock_pins {
        lassign $pin px py net
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
            set best $distance
            set found $net
        }
    }
    return $found
}

# Return a row start near a point with room for a cluster
proc row_spot {x y width} {
    global block
    set best inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} continue
        set left [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
        set left [expr {[$box xMin] + ($left - [$box xMin]) / 54 * 54}]
        set distance [expr {abs($left - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best} {
            set best $distance
            set spot [list $left [$box yMin] [$row getOrient]]
        }
    }
    return $spot
}

# Build one cluster, leaving out the roles in skip
proc build_cluster {id x y {skip {}}} {
    global block db roles
    set width 0
    dict for {role master} $roles { incr width [[$db findMaster $master] getWidth] }
    lassign [row_spot $x $y $width] left bottom orient
    set tie_net [odb::dbNet_create $block "spare_c${id}_low"]
    set clock [nearest_clock $left $bottom]
    dict for {role master} $roles {
        if {$role in $skip} continue
        set cell [$db findMaster $master]
        set inst [odb::dbInst_create $block $cell "spare_c${id}_$role"]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr left [$cell getWidth]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set type [$mterm getSigType]
            if {$type eq "CLOCK"} {
                $iterm connect $clock
            } elseif {$type eq "SIGNAL" && ([$iterm isInputSignal] || $role eq "tie")} {
                $iterm connect $tie_net
            }
        }
    }
}

# Place 60 clusters on a 10 by 6 grid over the core
set columns 10
set lines 6
set id 0
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$core xMin] + (2 * $i + 1) * [$core dx] / (2 * $columns)}]
        set y [expr {[$core yMin] + (2 * $j + 1) * [$core dy] / (2 * $lines)}]
        dict set spots $id [list $x $y]
        incr id
    }
}
# Leave out the case's missing cells and clusters
set skips {}
if {$case eq "incomplete"} {
    dict set skips 7 buf1
    dict set skips 20 [dict keys $roles]
}
if {$case eq "reach"} {
    for {set id 50} {$id < 60} {incr id} { dict set skips $id [dict keys $roles] }
}
dict for {id spot} $spots {
    set skip [expr {[dict exists $skips $id] ? [dict get $skips $id] : {}}]
    if {[llength $skip] == [dict size $roles]} continue
    build_cluster $id {*}$spot $skip
}

# Plant the case's faults
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "make_spares: no $name" }
    return $inst
}
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }
}
switch $case {
    good {
        # Clock one cluster from the port net, as before the clock tree
        foreach role {dff0 dff1} { move_pin [spare spare_c0_$role] CLK [$block findNet clk] }
    }
    reach {}
    incomplete {
        # Give cluster 12 a NAND2x2 in place of its NAND2x1
        set inst [spare spare_c12_nand2]
        lassign [$inst getLocation] x y
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster NAND2x2_ASAP7_75t_L] spare_c12_nand2]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach pin {A B} { [$inst findITerm $pin] connect [$block findNet spare_c12_low] }
    }
    status {
        # Leave cluster 3 movable and unplace one cell of cluster 4
        foreach role [dict keys $roles] { [spare spare_c3_$role] setPlacementStatus PLACED }
        [spare spare_c4_xor2] setPlacementStatus UNPLACED
    }
    tie {
        # Float one input, and hang a foreign buffer on another cluster's tie
        move_pin [spare spare_c5_aoi22] B2 NULL
        set probe [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] probe_tie]
        [$probe findITerm A] connect [$block findNet spare_c6_low]
    }
    loaded {
        # Load one output with a foreign buffer
        set net [odb::dbNet_create $block spare_c9_probe]
        [[spare spare_c9_inv0] findITerm Y] connect $net
        set probe [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] probe_load]
        [$probe findITerm A] connect $net
    }
    scan {
        # Make one spare a scan cell, and put another's D on a scan link
        set inst [spare spare_c11_dff1]
        lassign [$inst getLocation] x y
        set clock [[$inst findITerm CLK] getNet]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] spare_c11_dff1]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        [$inst findITerm CLK] connect $clock
        foreach pin {D SI SE} { [$inst findITerm $pin] connect [$block findNet spare_c11_low] }
        set link [[lindex [[[$block findBTerm {scan_in[2]}] getNet] getITerms] 0] getInst]
        move_pin [spare spare_c13_dff0] D [[$link findITerm Y] getNet]
    }
    clock {
        # Clock spares from an undriven net, a data port's buffer and a gate
        move_pin [spare spare_c15_dff0] CLK [odb::dbNet_create $block spare_c15_float]
        set buffer [[lindex [[[$block findBTerm {lane_valid[0]}] getNet] getITerms] 0] getInst]
        move_pin [spare spare_c16_dff1] CLK [[$buffer findITerm Y] getNet]
        foreach inst [$block getInsts] {
            if {[string match NAND2x* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} break
        }
        move_pin [spare spare_c17_dff0] CLK [[$inst findITerm Y] getNet]
    }
    default { error "make_spares: unknown case $case" }
}

write_db $output
puts "make_spares: wrote $output"
