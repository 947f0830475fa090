# Routing

source [file join [file dirname [info script]] settings.tcl]
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]

# Write the setup and hold summary of the session's corners
proc write_route_timing {stage} {
    global report_dir
    set prefix $report_dir/$stage
    tee -file $prefix.timing.rpt -quiet {
        report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout input_pin} -digits 1
    }
    foreach corner {slow fast} {
        tee -file $prefix.timing.rpt -append -quiet [list \
            report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1]
    }
    tee -file $prefix.timing.rpt -append -quiet { report_wns -max -digits 1 }
    tee -file $prefix.timing.rpt -append -quiet { report_tns -max -digits 1 }
    tee -file $prefix.timing.rpt -append -quiet { report_worst_slack -min -digits 1 }
    tee -file $prefix.timing.rpt -append -quiet { report_check_types -max_slew -max_capacitance -violators }
    return [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

if {$step eq "global"} {
    open_stage $build_dir/4_2_repair.odb 1 {slow fast}
    set ::clock_tree_built 1
    read_flow_constraints

    # Keep the clock nets on M4 and above, near the M5 wire model that the
    # tree was built and balanced with
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

    # Route globally
    global_route -congestion_report_file $report_dir/5_1_grt.congestion_map.rpt -verbose
    estimate_parasitics -global_routing

    # Count the port delays from the mean clock arrival on the routed wires
    read_flow_constraints
    puts "5_1_grt before repair: [write_route_timing 5_1_grt_before_repair]"

    # Repair setup against the routed wires, then hold where few endpoints
    # miss, and route the moved nets again. A hold repair over thousands of
    # endpoints with routed parasitics ran for over ten minutes a pass.
    global_route -start_incremental
    repair_timing -setup -repair_tns 100 -setup_margin 0 -skip_buffer_removal
    set hold_misses [sta::endpoint_violation_count min]
    puts "route: $hold_misses hold misses after global route"
    if {$hold_misses > 0 && $hold_misses <= 400} {
        unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
        repair_timing -hold -hold_margin 2 -max_buffer_percent 2
        set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    }
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.congestion_repair.rpt
    estimate_parasitics -global_routing
    set timing [write_route_timing 5_1_grt]

    # The kit's technology LEF has no antenna rules, so this check is expected
    # to find nothing and no diode is ever inserted
    set antenna_nets [check_antennas]
    if {$antenna_nets} { error "route: $antenna_nets nets break antenna rules, and the kit has no diode cell" }

    write_db $build_dir/5_1_grt.odb
    puts "route: wrote $build_dir/5_1_grt.odb"
    puts "5_1_grt: $timing"
} else {
    open_stage $build_dir/5_1_grt.odb

    # Route in detail
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
    detailed_route -output_drc $report_dir/5_2_route.drc.rpt -output_maze $report_dir/5_2_route.maze.log \
        -drc_report_iter_step 5 -verbose 1
    check_antennas

    # Keep the routed layout before filling it, since a fill error would
    # otherwise throw away half an hour of routing
    write_db $build_dir/5_2_route.odb

    # Fill the rows with fillers of every flavour, since each row takes the
    # implant of its neighbours, and tie the new cells to the supplies
    set fillers {}
    foreach flavour $vt_flavours { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
    filler_placement $fillers
    global_connect

    # Write the routed layout ahead of the checks, so that a failed check
    # leaves it to be looked at
    write_db $build_dir/5_2_route.odb
    puts "route: wrote $build_dir/5_2_route.odb"
    check_placement
}
