# Self-contained constraints of one mode at one corner

source [file join [file dirname [info script]] settings.tcl]
set views_dir $build_dir/views
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Read the final layout with this corner alone and its extracted wires
open_stage $build_dir/6_final.odb 1 [list $corner]
read_spef -corner $corner $views_dir/sfe_$corner.spef

# Read the project constraints on the built tree, so that the port budgets take
# this corner's reference pin, and write them out whole
set ::clock_tree_built 1
read_sdc $flow_dir/sfe_$mode.sdc
set written $views_dir/sfe_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $written

# Find the clock gates that scan_en holds transparent
set gate_pins {}
foreach cell [get_cells *] {
    if {![string match ICG* [get_property $cell ref_name]]} continue
    set pin [get_pins [get_full_name $cell]/SE]
    if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend gate_pins $pin }
}
if {$mode eq "shift" && ![llength $gate_pins]} {
    error "views: no clock gate has SE at 1 in shift mode"
}

# Hold SE at 0 on those gates for OpenSTA, with the reason written into the file
if {[llength $gate_pins]} {
    set channel [open $written a]
    puts $channel "###############################################################################"
    puts $channel "# Clock gates"
    puts $channel "###############################################################################"
    puts $channel "# scan_en holds SE at 1, so the gates are transparent in this mode. The latch"
    puts $channel "# is set while CLK is low and GCLK follows CLK. OpenSTA times no rising edge"
    puts $channel "# through an ASAP7 ICG whose SE is held at 1, because the condition"
    puts $channel "# (ENA) + (!ENA * SE) of its falling CLK to GCLK arc is then true and drops the"
    puts $channel "# unconditional arc, the only one with a rising edge. SE is held at 0 below"
    puts $channel "# instead. ENA stays unknown, so the clock still passes, and the rising edge"
    puts $channel "# takes the same arc as with SE at 1. Only the falling GCLK edge differs, since"
    puts $channel "# it may also take the disabled-gate arc (up to 10.5 ps earlier and 0.6 ps"
    puts $channel "# later), and no register behind the gates uses that edge. OpenSTA warns once"
    puts $channel "# per pin (1521) that scan_en propagates a 1 there."
    foreach pin [lsort [lmap pin $gate_pins { get_full_name $pin }]] {
        puts $channel "set_case_analysis 0 \[get_pins {$pin}\]"
    }
    close $channel
    set_case_analysis 0 $gate_pins
}
puts "views: wrote sfe_${mode}_$corner.sdc, SE held at 0 on [llength $gate_pins] clock gates"

# Record the setup check and worst slacks of these constraints for the
# read-back check
check_setup -verbose > $report_dir/views_${mode}_$corner.check_setup.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set channel [open $report_dir/views_${mode}_$corner.slack w]
puts $channel "setup $setup"
puts $channel "hold $hold"
close $channel
puts [format "views: sfe_%s_%s.sdc gives setup %.2f ps, hold %.2f ps" $mode $corner $setup $hold]
