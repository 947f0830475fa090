# Timing repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set fillers {}
foreach flavour $vt_flavours { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

open_stage $build_dir/5_2_route.odb 1 {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]


# Extract the routed wires at both corners from the kit's one rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.before.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_3_eco.before.spef }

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
if {$setup_misses == 0 && $hold_misses == 0} {
    write_db $build_dir/5_3_eco.odb
    puts "eco: no setup or hold miss, wrote $build_dir/5_3_eco.odb unchanged"
    exit
}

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
# with estimated wires, so it keeps margins of 5 ps for setup and 4 for hold.
remove_fillers
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
puts "eco: after setup repair, [timing_summary]"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 4 -max_buffer_percent 2
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "eco: after hold repair, [timing_summary]"
detailed_placement
check_placement

# Route the whole design again from a fresh global route, as the routing
# stages do. An incremental route of the changed nets alone left the pins of
# 15,000 untouched nets outside their guides and 13,000 nets open. The ECO
# therefore runs as long as global and detailed routing together, and with
# the parasitics in memory it takes about 20 GB.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -congestion_report_file $report_dir/5_3_eco.congestion_map.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/5_3_eco.drc.rpt -verbose 1
check_antennas
filler_placement $fillers
global_connect
check_placement

write_db $build_dir/5_3_eco.odb
puts "eco: wrote $build_dir/5_3_eco.odb"
