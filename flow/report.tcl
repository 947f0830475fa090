# Stage reports

# Write timing, area and congestion reports for the design in this session
proc write_stage_reports {stage} {
    global report_dir build_dir
    set prefix $report_dir/$stage
    estimate_parasitics -placement

    # Timing at the slow corner, derated, with uncertainty
    tee -file $prefix.timing.rpt -quiet {
        report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout input_pin} -digits 1
    }
    tee -file $prefix.timing.rpt -append -quiet {
        report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
    }
    tee -file $prefix.timing.rpt -append -quiet { report_wns -max -digits 1 }
    tee -file $prefix.timing.rpt -append -quiet { report_tns -max -digits 1 }
    tee -file $prefix.timing.rpt -append -quiet { report_worst_slack -min -digits 1 }
    tee -file $prefix.timing.rpt -append -quiet { report_check_types -max_slew -max_capacitance -violators }
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

    # Area and utilization
    tee -file $prefix.area.rpt -quiet { report_design_area }
    tee -file $prefix.area.rpt -append -quiet { report_cell_usage }
    set area_text [exec cat $prefix.area.rpt]
    regexp {(\d+)% utilization} $area_text -> utilization

    # Share of SLVT cells
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
    set slvt_share [expr {100.0 * $slvt / $cells}]

    # Congestion from a global route
    tee -file $prefix.congestion.rpt -quiet {
        global_route -allow_congestion -verbose -congestion_report_file $prefix.congestion_map.rpt
    }
    set overflow "?"
    regexp -line {^Total\s+.*\s(\d+)\s*$} [exec cat $prefix.congestion.rpt] -> overflow

    set summary [format "%s: WNS %.1f ps, TNS %.1f ps, utilization %s%%, %d cells (%.1f%% SLVT), global-route overflow %s" \
        $stage $wns $tns $utilization $cells $slvt_share $overflow]
    set channel [open $prefix.summary.txt w]
    puts $channel $summary
    close $channel
    puts $summary
}
