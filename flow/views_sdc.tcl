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

# The shift mode leaves scan_en free, so that the views time it to every SE
# and test-enable pin. Stop if any clock gate's SE is held constant there.
if {$mode eq "shift"} {
    set held 0
    set gates 0
    foreach cell [get_cells *] {
        if {![string match ICG* [get_property $cell ref_name]]} continue
        incr gates
        set pin [get_pins [get_full_name $cell]/SE]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr held }
    }
    if {!$gates || $held} {
        error "views: shift mode holds SE constant on $held of $gates clock gates"
    }
    puts "views: wrote sfe_shift_$corner.sdc, SE free on all $gates clock gates"
} else {
    puts "views: wrote sfe_${mode}_$corner.sdc"
}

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
