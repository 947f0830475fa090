# Slack of the changed cone on extracted wires

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set database $::env(TIMING_DB)
set spef $::env(TIMING_SPEF)
set report $::env(TIMING_REPORT)
source $::env(ECO_CONE)

open_stage $database 1 {slow fast}
foreach corner {slow fast} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
read_sdc $flow_dir/sfe_func.sdc

# Take the worst setup and hold path into the changed registers at each corner
set pins {}
foreach name [dict keys $cone_registers] { lappend pins {*}[get_pins -quiet $name/D] }
if {[llength $pins] != [dict size $cone_registers]} { error "cone_timing: [llength $pins] data pins found for [dict size $cone_registers] registers" }
set lines {}
file delete $report.rpt
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -to $pins -path_delay $delay -scenes $corner -group_path_count 1]
        if {![llength $ends]} { error "cone_timing: no $check path into the cone at $corner" }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        lappend lines [format "%s %s %.1f" $corner $check $slack]
        tee -file $report.rpt -append -quiet [list report_checks -to $pins -path_delay $delay -scenes $corner \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    }
}
lappend lines [format "design setup %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend lines [format "design hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set channel [open $report.txt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines { puts "cone_timing: $line ps" }
