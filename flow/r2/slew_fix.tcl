# Slew repair on the routed layout of release 2.0, after the second ECO round
#
# The second ECO round routes every signal net again along its guides, so the
# wires it leaves are not the wires that it timed. In the clean run of
# release 2.0 one net came out longer than in the first run and its 21
# farthest loads saw up to 338 ps of slew against the library's 320 ps. This
# stage reads the extracted wires of that round's result (written by a
# session of its own), finds every pin within SLEW_MARGIN of the limit at the
# slow or fast corner, and splits the loads of each such net between its
# driver and a copy of it at the far loads. The copies are legalized with
# every other cell locked, and only the changed nets are routed again, so
# that no other wire moves. The Makefile's stage then extracts the result in
# a session of its own and fails unless it has no setup, hold or slew miss.

source [file join [file dirname [info script]] .. settings.tcl]
set fillers {}
foreach flavour $vt_flavours { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
set slew_input [expr {[info exists ::env(SLEW_INPUT)] ? $::env(SLEW_INPUT) : "$build_dir/5_4_eco2.odb"}]
set slew_name [expr {[info exists ::env(SLEW_NAME)] ? $::env(SLEW_NAME) : "5_5_slew"}]
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 12.0}]
# The kit's libraries give every pin 320 ps (default_max_transition and each
# pin's max_transition); the constraints set no tighter limit
set slew_limit 320.0
set target [expr {$slew_limit - $slew_margin}]
puts "slew: $slew_input, nets with pins above $target ps ($slew_limit ps less $slew_margin ps of margin) are split"

open_stage $slew_input 1 {slow fast}
set block [ord::get_db_block]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$slew_name.before.spef }
set ::clock_tree_built 1
read_flow_constraints

proc timing_summary {} {
    return [format "setup WNS %.1f ps, %d setup misses, hold WNS %.1f ps, %d hold misses, %d slew misses" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count]]
}
puts "slew: before repair, [timing_summary]"

# Worst slew over both corners and edges of the input pins of a net, in the
# libraries' unit of ps
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}

# The pins within the margin, read from the slew check with the limit
# lowered to the target. Every line of the report is either a header, a
# rule, a blank or a pin; anything else stops the stage.
set_max_transition $target [current_design]
set near [sta::max_slew_violation_count]
set report $report_dir/$slew_name.near.rpt
tee -file $report -quiet { report_check_types -max_slew -violators -digits 1 }
set near_pins {}
set channel [open $report]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
        error "slew: unparsed line in $report: $line"
    }
    dict set near_pins $name 1
}
close $channel
if {[dict size $near_pins] != $near} {
    error "slew: $report lists [dict size $near_pins] pins, the slew check counts $near"
}
set_max_transition $slew_limit [current_design]
puts "slew: $near pins above $target ps"

# Group the pins by the instance that drives their net
set drivers {}
foreach name [dict keys $near_pins] {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    # The database keeps the netlist's escaped brackets in its names
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "slew: no instance for pin $name" }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "slew: net [$net getName] of $name has no driving cell" }
    dict lappend drivers [[$driver getInst] getName] $name
}

if {![dict size $drivers]} {
    write_db $build_dir/$slew_name.odb
    puts "slew: no pin above $target ps, wrote $build_dir/$slew_name.odb unchanged"
    exit
}

# Note each cell's place as routed, and let the global
# router follow the changes from here
set cell_places {}
foreach inst [$block getInsts] {
    dict set cell_places [$inst getName] [list {*}[$inst getLocation]]
}
global_route -start_incremental

# Split each such net: the half of its loads that lies farther from the
# driver, across the loads' wider spread, moves to a copy of the driver
# placed at that half's centre and fed from the driver's own input, so that
# both halves keep the driver's arrival. A larger driver does not help these
# nets: on net4720 of the clean run the driver's output slew is 12 ps and
# the far loads' 325 ps even with BUFx16f, since the wire's resistance to
# loads 43 um away makes the slew. A net driven by another kind of cell, or
# by a port, stops the stage.
set split 0
set changed_nets {}
set splits {}
dict for {name pins} $drivers {
    set driver [$block findInst $name]
    set master [$driver getMaster]
    if {![regexp {^(BUF|INV)x} [$master getName]]} {
        error "slew: $name ([$master getName]) drives [llength $pins] pins above $target ps and is not a buffer or inverter"
    }
    set net [[$driver findITerm Y] getNet]
    if {[llength [$net getBTerms]]} { error "slew: net [$net getName] of $name reaches a port" }
    set input [[$driver findITerm A] getNet]
    set sinks {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
    if {[llength $sinks] < 2} { error "slew: net [$net getName] has [llength $sinks] loads, too few to split" }
    set before [net_slew $net]

    set places [lmap iterm $sinks { lrange [$iterm getAvgXY] 1 2 }]
    set xs [lsort -integer [lmap place $places { lindex $place 0 }]]
    set ys [lsort -integer [lmap place $places { lindex $place 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set order [lsort -integer -indices [lmap place $places { lindex $place $axis }]]
    set driver_at [lindex [$driver getLocation] $axis]
    set low [lindex $places [lindex $order 0] $axis]
    set high [lindex $places [lindex $order end] $axis]
    if {abs($low - $driver_at) > abs($high - $driver_at)} {
        set far [lrange $order 0 [expr {[llength $order] / 2 - 1}]]
    } else {
        set far [lrange $order [expr {[llength $order] / 2}] end]
    }

    incr split
    set copy [odb::dbInst_create $block $master slew_split_$split]
    set copy_net [odb::dbNet_create $block slew_split_net_$split]
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach index $far {
        set iterm [lindex $sinks $index]
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x [lindex $places $index 0]
        incr sum_y [lindex $places $index 1]
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    lappend changed_nets [$net getName] [$copy_net getName] [$input getName]
    lappend splits [list $name [$master getName] [$net getName] [llength $sinks] [llength $far] \
        [$copy getName] [$copy_net getName] [$input getName] $before]
    puts [format "slew: %s (%s) on %s, %d loads up to %.1f ps: %d loads across %s moved to %s at (%.2f, %.2f) um" \
        $name [$master getName] [$net getName] [llength $sinks] $before [llength $far] \
        [expr {$axis ? "y" : "x"}] [$copy getName] [expr {$sum_x / [llength $far] / 1000.0}] \
        [expr {$sum_y / [llength $far] / 1000.0}]]
}
global_connect
remove_fillers
# The timing graph takes the new cells' arcs only once it is built again: in
# a trial without this, the copies read 0 ps of delay and their loads kept
# the old slews. The constraints are kept: a trial that also cleared them
# read no constrained path at all.
sta::network_changed_non_sdc

# Time the split nets on estimated wires from placement, every other net on
# its extracted wires, as the ECO rounds do, and stop unless every pin of the
# changed nets lies within the margin and setup and hold are met
set changed_nets [lsort -unique $changed_nets]
set channel [open $build_dir/$slew_name.changed_nets.txt w]
puts $channel [join $changed_nets \n]
close $channel
file delete {*}[glob -nocomplain $build_dir/$slew_name.estimate*.spef]
estimate_parasitics -placement -spef_file $build_dir/$slew_name.estimate.spef
set estimates [glob -nocomplain $build_dir/$slew_name.estimate*.spef]
if {[llength $estimates] < 1} { error "slew: estimate_parasitics wrote no SPEF" }
puts [exec python3 $flow_dir/spef_merge.py $build_dir/$slew_name.before.spef [lindex [lsort $estimates] 0] \
    $build_dir/$slew_name.changed_nets.txt $build_dir/$slew_name.merged.spef]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$slew_name.merged.spef }
foreach name $changed_nets {
    set worst [net_slew [$block findNet $name]]
    puts [format "slew: %s at most %.1f ps on estimated wires" $name $worst]
    if {$worst > $target} { error "slew: $name reads [format %.1f $worst] ps after the split, above $target ps" }
}
puts "slew: after the split, [timing_summary]"
foreach side {max min} {
    if {abs([sta::time_sta_ui [sta::worst_slack_cmd $side]]) > 1e5} {
        error "slew: no constrained $side path after the split, the constraints were lost"
    }
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0 ||
    [sta::max_slew_violation_count]} {
    error "slew: the split leaves a setup, hold or slew miss"
}

# Write down the splits ahead of the route. A report opened after the
# detailed route in a trial ended the session with a closed-channel error
# after the database was written.
set channel [open $report_dir/$slew_name.changes.rpt w]
puts $channel "# Nets split by the slew repair after the second ECO round, written by flow/r2/slew_fix.tcl"
puts $channel "# driver master net loads moved copy copy_net input_net worst_load_slew_before_ps"
foreach entry $splits { puts $channel "[lrange $entry 0 end-1] [format %.1f [lindex $entry end]]" }
close $channel

# Legalize the new drivers with every other cell locked, so that no other
# pin moves off its wires
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cell_places [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cell_places $name] && [dict get $cell_places $name] ne [list {*}[$inst getLocation]]} {
        error "slew: legalization moved $name, which was locked"
    }
}
puts "slew: [llength $locked] cells locked during legalization"

# Route the changed nets again, globally and then in detail, with every other
# net keeping its wires
foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "slew: wires of [llength $changed_nets] nets destroyed: [join $changed_nets {, }]"
global_route -end_incremental -congestion_report_file $report_dir/$slew_name.congestion_map.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/$slew_name.drc.rpt -verbose 1
check_antennas
filler_placement $fillers
global_connect
check_placement

# Every signal net of two or more pins has wires again
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "slew: $unrouted signal nets have no wires after the route" }

write_db $build_dir/$slew_name.odb
puts "slew: $split nets split, wrote $build_dir/$slew_name.odb"
