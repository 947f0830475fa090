# Timing repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set fillers {}
foreach flavour $vt_flavours { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

open_stage $build_dir/5_2_route.odb 1 {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Read the extracted wires of the routed layout, written by a session of its
# own, since extraction in this one would drop the router's patches. The
# constraints follow them, so that port delays count from the mean clock
# arrival on these wires.
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_3_eco.before.spef }
set ::clock_tree_built 1
read_flow_constraints

proc timing_summary {} {
    return [format "setup WNS %.1f ps, %d setup misses, hold WNS %.1f ps, %d hold misses" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}
puts "eco: before repair, [timing_summary]"
tee -file $report_dir/5_3_eco.before.rpt -quiet {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
tee -file $report_dir/5_3_eco.before.rpt -append -quiet {
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}

# Keep the routed layout as it is when nothing misses
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
set slew_misses [sta::max_slew_violation_count]
if {$setup_misses == 0 && $hold_misses == 0 && $slew_misses == 0} {
    write_db $build_dir/5_3_eco.odb
    puts "eco: no setup, hold or slew miss, wrote $build_dir/5_3_eco.odb unchanged"
    exit
}

# Note each cell's place and master and each net's pins, and let the global
# router follow the changes from here
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
set cell_places {}
foreach inst [$block getInsts] {
    dict set cell_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set net_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
}
global_route -start_incremental

# Resize each register file's clock driver whose lead over its bank
# registers at the slow corner lies outside 26 to 33 ps on the routed wires,
# which moved some leads by 20 ps from the tree's estimates. The sizes and
# their extra delay over BUFx16f come from the tree stage's driver table.
set driver_delays {BUFx16f_ASAP7_75t_SL 0 BUFx12f_ASAP7_75t_SL 1 BUFx10_ASAP7_75t_SL 10 BUFx8_ASAP7_75t_SL 18}
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set resized 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin name] ni {rclk wclk}} { lappend inputs $pin }
    }
    set starts {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} { lappend starts $start }
    }
    set lead [expr {[mean_arrival $starts] - [mean_arrival [get_pins "$name/rclk $name/wclk"]]}]
    set driver {}
    foreach iterm [[[$inst findITerm rclk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set master [[$driver getMaster] getName]
    puts [format "eco: %s lead %.1f ps, driver %s" [string map {\\ ""} $name] $lead $master]
    if {($lead >= 26.0 && $lead <= 33.0) || ![dict exists $driver_delays $master]} continue
    set best $master
    set best_lead $lead
    dict for {size delay} $driver_delays {
        set new_lead [expr {$lead + [dict get $driver_delays $master] - $delay}]
        if {abs($new_lead - 29.5) < abs($best_lead - 29.5)} {
            set best $size
            set best_lead $new_lead
        }
    }
    if {$best ne $master} {
        $driver swapMaster [[ord::get_db] findMaster $best]
        incr resized
        puts [format "eco: driver to %s, lead about %.1f ps" $best $best_lead]
    }
}
puts "eco: $resized register-file clock drivers resized"

# Split each clock leaf whose farthest sinks see over 62 ps of slew at the
# slow corner (about 55 ps at the typical one, where the limit is 60) into
# two halves, each driven by a copy of the leaf buffer from the same parent
# net, so that both halves keep the leaf's arrival. Routed leaves of 16
# sinks came out with 27 ps of wire to their far sinks.
set leaf_nets {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict set leaf_nets [[$clock getNet] getName] 1
}
set split 0
foreach net_name [dict keys $leaf_nets] {
    set net [$block findNet $net_name]
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 4} continue
    set worst 0.0
    foreach iterm $sinks {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= 62.0} continue

    # Halve the sinks across their wider spread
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

    # Copy the leaf buffer at the far half's centre and move that half to it
    incr split
    set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$split]
    set copy_net [odb::dbNet_create $block clock_split_net_$split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach index $far {
        set iterm [lindex $sinks $index]
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x [lindex [lindex $places $index] 0]
        incr sum_y [lindex [lindex $places $index] 1]
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts [format "eco: clock leaf %s, %d sinks, %.1f ps at the slow corner: %d sinks moved to %s" \
        $net_name [llength $sinks] $worst [llength $far] [$copy getName]]
}
global_connect
puts "eco: $split clock leaves split"

# Repair slew and setup against the extracted wires, where the routes of
# long nets came out slower than their global routes, then hold with delay
# cells, and legalize around the new cells. The repair counts the new nets
# with estimated wires, so it keeps 6 ps of margin for setup and hold.
remove_fillers
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 6 -skip_buffer_removal
puts "eco: after setup repair, [timing_summary]"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 6 -max_buffer_percent 2
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "eco: after hold repair, [timing_summary]"

# Lock every cell that the repair left alone, so that legalization moves
# only new and resized cells and the routed pins of the rest stay where their
# wires end. Legalizing everything moved untouched cells off their wires.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $cell_places $name]} continue
    if {[dict get $cell_places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
puts "eco: [llength $locked] cells locked during legalization"

# Destroy the wires of every net whose pins changed, moved or were resized
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $cell_places $name] || [dict get $cell_places $name] ne $place} {
        dict set moved $name 1
    }
}
set redone 0
set new_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name]} {
        incr new_nets
        continue
    }
    set changed [expr {[dict get $net_pins $name] ne [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1; break }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr redone
    }
}
puts "eco: [dict size $moved] cells new, moved or resized, $new_nets new nets, wires of $redone nets destroyed"

# Route the changed and new nets globally, so that every other net keeps its
# global route. With the parasitics in memory the session takes about 20 GB.
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco.congestion_map.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Route every signal net in detail again along the kept guides. A detailed
# route of the changed nets alone stopped in three of three trials at a scan
# pin of an untouched flop without an access point (DRT-1231), after the
# router had recomputed the access patterns of every cell group, and a
# second detailed route in the same session kept the first one's violations
# (370 in one trial) to the end.
set others 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr others
    }
}
puts "eco: wires of all $others other signal nets destroyed, routing along the kept guides"
detailed_route -output_drc $report_dir/5_3_eco.drc.rpt -verbose 1
check_antennas
filler_placement $fillers
global_connect
check_placement

write_db $build_dir/5_3_eco.odb
puts "eco: wrote $build_dir/5_3_eco.odb"
