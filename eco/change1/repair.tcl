# Repair of the changed cone on extracted wires

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out $::env(ECO_OUT)
source $::env(ECO_CONE)
source [file join [file dirname [info script]] edit.tcl]

# Read the routed patch with its extracted wires. The placement estimate
# comes first only so that the repair estimates the nets that it changes;
# the SPEF then gives every net its extracted wires again.
open_stage $out/patch_routed.odb 1 {slow fast}
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $out/patch_routed.spef }
set ::clock_tree_built 1
read_flow_constraints
note_start $block

# Leave only the patch's own nets open to the repair. The cells stay free,
# because the repair stops (RSZ-3006) where a buffer would go ahead of a
# dont_touch register's data pin, and a cell whose nets are all dont_touch is
# never changed.
proc read_list {file} {
    set channel [open $file]
    set names [split [read -nonewline $channel] \n]
    close $channel
    return $names
}
set cone_nets {}
foreach name [read_list $out/patch_changed_nets.txt] { dict set cone_nets $name 1 }
foreach net [$block getNets] { $net setDoNotTouch [expr {![dict exists $cone_nets [$net getName]]}] }

set register_pins {}
foreach name [dict keys $cone_registers] { lappend register_pins {*}[get_pins $name/D] }
# Take each slack at once, since the next path search frees the path ends
proc cone_summary {} {
    global register_pins
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -to $register_pins -path_delay max -scenes slow] 0] slack]]
    set hold [sta::time_sta_ui [[lindex [find_timing_paths -to $register_pins -path_delay min -scenes fast] 0] slack]]
    return [format "cone setup %.1f ps at SS, cone hold %.1f ps at FF, design setup %.1f ps, hold %.1f ps, %d slew misses" \
        $setup $hold [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count]]
}
puts "change1: extracted, before repair, [cone_summary]"

# Repair slew and capacitance with a fifth of the limit in hand, because
# placement estimates read these long nets faster than extraction does
# (117 ps of cone setup slack against 12 ps extracted in a trial). Setup and
# hold are repaired to zero margin, which the release already meets.
repair_design -slew_margin 20 -cap_margin 20
puts "change1: after repair_design, [cone_summary]"

# Open the release's nets that the patch round routed again beside the new
# cells, and repair them without margin, since their wires are extracted.
# In a trial one broadcast bus net came out of that route 2.2 ps over the
# slew limit at its far load.
set rerouted 0
foreach name [read_list $out/patch_rerouted_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isDoNotTouch]} continue
    $net setDoNotTouch 0
    incr rerouted
}
repair_design -slew_margin 0 -cap_margin 0
puts "change1: after repair_design of $rerouted rerouted nets, [cone_summary]"
repair_timing -setup -setup_margin 0 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "change1: after timing repair, [cone_summary]"
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Legalize the new and resized cells and write the round
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cell_places $name] ||
        [dict get $cell_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        lappend changed_cells $inst
    }
}
puts "change1: repair added or resized [llength $changed_cells] cells"
if {[llength $changed_cells]} { place_new_cells $block $changed_cells }
write_round $block $out repair
