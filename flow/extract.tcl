# Extraction and timing of a routed layout

source [file join [file dirname [info script]] settings.tcl]
set input $::env(EXTRACT_INPUT)
set spef $::env(EXTRACT_SPEF)
set prefix $report_dir/$::env(EXTRACT_REPORT)

# Extract in a session that writes no database, because extraction drops the
# router's patches from the wires in memory and a database written after it
# reads as open pins in a later route
open_stage $input 1 {slow typical fast}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow typical fast} { read_spef -corner $corner $spef }

# Read the constraints once the wires are annotated, since the port delays
# count from the registers' mean clock arrival. Read ahead of the SPEF, the
# mean came from unannotated wires and moved the reference register by 10 ps.
set ::clock_tree_built 1
read_flow_constraints

# Report the worst paths and the slew misses at every corner
tee -file $prefix.timing.rpt -quiet {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 1
}
foreach corner {slow typical fast} {
    tee -file $prefix.timing.rpt -append -quiet [list \
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1]
}
tee -file $prefix.timing.rpt -append -quiet { report_check_types -max_slew -max_capacitance -violators }

# Count signal nets with two or more pins and no wire
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

set summary [format "%s: setup WNS %.1f ps, %d setup misses, hold WNS %.1f ps, %d hold misses, %d slew misses, %d signal nets without wires" \
    $::env(EXTRACT_REPORT) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] $unrouted]
foreach corner {slow typical fast} {
    append summary [format "\n  %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
set channel [open $prefix.summary.txt w]
puts $channel $summary
close $channel
puts $summary
