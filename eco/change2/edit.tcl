# Spare rewiring of change 2

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out $::env(ECO_OUT)
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Read the assignment
set gates {}
set rewires {}
set covering {}
set channel [open $out/assignment.txt]
while {[gets $channel line] >= 0} {
    if {[string match "# covering*" $line]} { set covering [lrange $line 2 end] }
    if {[string index $line 0] eq "#" || $line eq ""} continue
    if {[lindex $line 0] eq "rewire"} {
        lappend rewires [lrange $line 1 end]
    } else {
        lappend gates $line
    }
}
close $channel
puts "change2: [llength $gates] spares, [llength $rewires] rewired pins, [llength $covering] covering nets"

proc change2_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match change2_* $name]} { error "change2: no net $name" }
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Move one pin to a net, noting both nets as changed
set changed {}
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] 1
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] 1
}

# Take each spare off its tie net and onto the gate list's nets
foreach line $gates {
    lassign $line name master function gate
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "change2: no spare $name of $master" }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { error "change2: spare $name is not fixed" }
    $inst setDoNotTouch 0
    foreach pair [lrange $line 6 end] {
        lassign [split $pair =] pin net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "change2: $name has no pin $pin" }
        move_pin $iterm [change2_net $net_name]
    }
}

# Move the registers' pins to their new nets
foreach rewire $rewires {
    lassign $rewire name pin net_name
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "change2: no cell $name" }
    move_pin [$inst findITerm $pin] [change2_net $net_name]
}

# Route again the changed nets and the nets over the used spares. Every
# other wire stays.
foreach name $covering {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "change2: no covering net $name" }
    if {[$net getSigType] eq "CLOCK"} { error "change2: covering net $name is a clock net" }
    dict set changed $name 1
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Write the round as the held-wire route of change 1 reads it: the used
# spares take the place of its new cells, but no cell moved, so no net is
# freed by place
write_db $out/patch_placed.odb
write_def $out/patch_placed.def
set channel [open $out/patch_changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
foreach list {logic_added cells_moved} { close [open $out/patch_$list.txt w] }
puts "change2: [dict size $changed] nets to route, wrote $out/patch_placed.def"
