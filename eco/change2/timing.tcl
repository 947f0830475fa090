# Slack of every net and of change 2's paths

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set report $::env(TIMING_REPORT)
open_stage $::env(TIMING_DB) 1 {slow typical fast}
foreach corner {slow typical fast} { read_spef -corner $corner $::env(TIMING_SPEF) }
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]

# Report the paths into the changed registers: the spare flip-flops in use
# and the last valid stage
set endpoints {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_c*_dff* $name]} {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL" || [string match spare_c*_low [$net getName]]} continue
    } elseif {$name ne {u_feature.stage_valid\[20\]$_SDFF_PN0_}} {
        continue
    }
    lappend endpoints [sta::find_pin $name/D]
}
puts "timing: [llength $endpoints] changed endpoints"
close [open $report.paths.rpt w]
foreach endpoint $endpoints {
    tee -file $report.paths.rpt -append -quiet [list report_checks -path_delay max -to $endpoint \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    tee -file $report.paths.rpt -append -quiet [list report_checks -path_delay min -to $endpoint \
        -format full_clock_expanded -digits 1]
}

# Write the worst setup and hold slack at the driver of every signal net,
# with its signal type
set channel [open $report.net_slack.txt w]
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [sta::find_pin [$driver getName /]]
    if {$pin eq "NULL"} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $channel "[$net getName] $setup $hold [$net getSigType]"
    incr count
}
close $channel
puts "timing: wrote the slack of $count nets to $report.net_slack.txt"

# Report the worst slew on the pins of the changed nets, which must stay
# 12 ps inside the limit like those of the slew stage
if {[info exists ::env(CHANGED_NETS)]} {
    set limit [expr {[info exists ::env(CHANGED_SLEW_MAX)] ? $::env(CHANGED_SLEW_MAX) : 308.0}]
    set worst 0.0
    set worst_pin ""
    set names {}
    foreach file $::env(CHANGED_NETS) {
        set channel [open $file]
        foreach name [split [read -nonewline $channel] \n] { dict set names $name 1 }
        close $channel
    }
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "timing: no changed net $name" }
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [$iterm getName /]]
            if {$pin eq "NULL"} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [$iterm getName /]
            }
        }
    }
    set line [format "timing: worst slew on the pins of %d changed nets %.1f ps at %s, limit %.1f ps" \
        [dict size $names] $worst $worst_pin $limit]
    puts $line
    set channel [open $report.changed_slew.txt w]
    puts $channel $line
    close $channel
    if {$worst > $limit} { error "timing: a changed net's slew is over $limit ps" }
}
