# Clock tree leaves

source [file join [file dirname [info script]] .. flow settings.tcl]
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : "$build_dir/4_1_cts.odb"}]
set table [expr {[info exists ::env(LEAF_TABLE)] ? $::env(LEAF_TABLE) : "$report_dir/clock_tree_leaves.txt"}]
set corners {slow typical fast}
puts "clock_tree_analysis: $layout"
open_stage $layout 1 $corners
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set typical_scene [sta::find_scene typical]

# Find the late rising arrival at a pin for each corner
proc pin_arrivals {pin} {
    set arrival {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} continue
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $arrival $corner] || $time > [dict get $arrival $corner]} { dict set arrival $corner $time }
    }
    $paths finish
    return $arrival
}

proc typical_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [$vertex slew_scenes_string rise [list $::typical_scene] max 0 6]
}

# Walk up from a leaf driver to the clock gate or port above it
proc leaf_group {inst} {
    set levels 0
    while {$inst ne "NULL"} {
        if {[string match ICG* [[$inst getMaster] getName]]} { return [list [$inst getName] $levels] }
        incr levels
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
    }
    return [list free $levels]
}

# Collect the leaves, the nets that drive flop clock pins
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    dict lappend leaves [[$inst findITerm CLK] getNet] [$inst getName]
}
puts "clock_tree_analysis: [dict size $leaves] leaves"

# Measure each leaf
set root_x [[[$block findBTerm clk] getBBox] xMin]
set root_y [[[$block findBTerm clk] getBBox] yMin]
set channel [open $table w]
puts $channel [format "%-50s %-22s %5s %-45s %6s %8s %8s %8s %8s %8s %8s %8s" \
    leaf driver sinks group levels distance ss_min ss_mean ss_max tt_max ff_max tt_slew]
set flop_times {}
dict for {net flops} $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set driver_name port
        set group [list free 0]
        set distance 0.0
    } else {
        set driver_inst [$driver getInst]
        set driver_name [[$driver_inst getMaster] getName]
        set group [leaf_group $driver_inst]
        lassign [$driver_inst getLocation] x y
        set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
    }
    set stats {}
    set slew 0.0
    foreach flop $flops {
        set pin [get_pins $flop/CLK]
        dict for {corner time} [pin_arrivals $pin] {
            dict lappend stats $corner $time
            dict lappend flop_times $corner [list $time $flop]
        }
        set slew [expr {max($slew, [typical_slew $pin])}]
    }
    set slow [dict get $stats slow]
    puts $channel [format "%-50s %-22s %5d %-45s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
        [$net getName] $driver_name [llength $flops] [lindex $group 0] [lindex $group 1] $distance \
        [tcl::mathfunc::min {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] \
        [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::max {*}[dict get $stats typical]] \
        [tcl::mathfunc::max {*}[dict get $stats fast]] $slew]
}
close $channel
puts "clock_tree_analysis: wrote $table"

# Report the flop spread at each corner
puts [format "%-8s %10s %10s %10s  %s" corner earliest latest spread "earliest flop"]
foreach corner $corners {
    set sorted [lsort -real -index 0 [dict get $flop_times $corner]]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    puts [format "%-8s %10.1f %10.1f %10.1f  %s" $corner [lindex $low 0] [lindex $high 0] \
        [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1]]
}
