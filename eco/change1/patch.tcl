# Change 1 patch on the routed release database

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set start $::env(ECO_START)
set out $::env(ECO_OUT)
source $::env(ECO_CONE)
source [file join [file dirname [info script]] edit.tcl]

read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
puts "change1: read $start, [llength [$block getInsts]] cells"

note_start $block

# Find the old data cones of the changed registers
proc is_boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}
set old_cone {}
set queue {}
dict for {name data_net} $cone_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "change1: register $name is not in the database" }
    lappend queue [[$inst findITerm D] getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_boundary $inst] || [dict exists $old_cone [$inst getName]]} continue
    dict set old_cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}
puts "change1: old data cones hold [dict size $old_cone] cells"

# Map the cones' boundary nets to the registers and ports of the database
set net_map {}
dict for {net boundary} $cone_boundary {
    if {[lindex $boundary 0] eq "port"} {
        set bterm [$block findBTerm [lindex $boundary 1]]
        if {$bterm eq "NULL"} { error "change1: port [lindex $boundary 1] is not in the database" }
        dict set net_map $net [$bterm getNet]
        continue
    }
    lassign $boundary kind name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "change1: register $name is not in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "change1: $name has no pin $pin" }
    if {[$iterm getNet] eq "NULL"} {
        set new_net [odb::dbNet_create $block change1_net_[dict size $net_map]]
        $iterm connect $new_net
    }
    dict set net_map $net [$iterm getNet]
}

# Create the new cells and their nets
set new_cells {}
set index 0
dict for {name entry} $cone_cells {
    lassign $entry master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "change1: no master $master_name" }
    set inst [odb::dbInst_create $block $master change1_cell_[incr index]]
    dict set new_cells [$inst getName] $inst
    foreach {pin net} $pins {
        if {![dict exists $net_map $net]} {
            dict set net_map $net [odb::dbNet_create $block change1_net_[dict size $net_map]]
        }
        [$inst findITerm $pin] connect [dict get $net_map $net]
    }
}

# Move the registers' data inputs to the new cones
dict for {name data_net} $cone_registers {
    set iterm [[$block findInst $name] findITerm D]
    $iterm disconnect
    $iterm connect [dict get $net_map $data_net]
}

# Remove the old gates that are left without loads
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $old_cone] {
        set inst [$block findInst $name]
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} { set loaded 1 }
            foreach other [$net getITerms] { if {[$other isInputSignal]} { set loaded 1 } }
        }
        if {$loaded} continue
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        lappend removed [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        dict unset old_cone $name
        foreach net $nets {
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        set changed 1
    }
}
puts "change1: [dict size $new_cells] cells added, [llength $removed] cells removed"

# Place each new cell at the mean of its drivers' and loads' places within
# the cone, repeated so that the cone settles between its registers
set sum_x 0
set sum_y 0
dict for {name data_net} $cone_registers {
    set box [[$block findInst $name] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / [dict size $cone_registers]}]
set centre_y [expr {$sum_y / [dict size $cone_registers]}]
set spot {}
dict for {name inst} $new_cells { dict set spot $name [list $centre_x $centre_y] }
for {set pass 0} {$pass < 30} {incr pass} {
    dict for {name inst} $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {![$other isOutputSignal] && ![dict exists $new_cells [$other_inst getName]] &&
                    ![dict exists $cone_registers [$other_inst getName]]} continue
                if {[dict exists $new_cells [$other_inst getName]]} {
                    lassign [dict get $spot [$other_inst getName]] x y
                } else {
                    set box [$other_inst getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set spot $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
dict for {name inst} $new_cells {
    $inst setLocation {*}[dict get $spot $name]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells and write the round
place_new_cells $block [dict values $new_cells]
write_round $block $out patch
