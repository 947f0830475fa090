# Scan chains in falling clock arrival

# Restitch each chain once the tree is built. A chain link from a flop on an
# early leaf to one on a late leaf needs hold delay, and the chains stitched
# by location after placement carried most of the hold buffers. Each chain
# keeps its flops, its ends and its band, and runs through segments of its
# band from west to east, within each segment from the latest clock leaf to
# the earliest, so that only the links between segments launch early.
set block [ord::get_db_block]
set segment_width [expr {40.0 * [$block getDbUnitsPerMicron]}]

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Loads of a net, seen through buffers
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend found {*}[loads_through_buffers $output] }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# The scan input pin among the loads of a flop's output, seen through buffers
proc next_scan_pin {net} {
    foreach iterm [loads_through_buffers $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    return NULL
}

# Remove buffers that drive nothing, and the ones behind them
proc remove_dead_buffers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    if {![llength $drivers] || ![is_buffer [lindex $drivers 0]]} return
    set inst [lindex $drivers 0]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::restitch_removed
    remove_dead_buffers $input
}

set restitch_removed 0
set crossing_before 0
set crossing_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {

    # Trace the chain from its scan input to its scan output
    set head [next_scan_pin [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {$head eq "NULL"} { error "restitch: chain $chain has no first flop" }
    set head_net [$head getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set iterm $head
    while {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        lappend flops $inst
        set qn [[$inst findITerm QN] getNet]
        set iterm [next_scan_pin $qn]
    }
    set last_net [[[lindex $flops end] findITerm QN] getNet]

    # Find the input of the buffer that drives scan_out, which the new last
    # flop takes over, and check that the old last flop reaches it
    set tail port
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { set tail [[$iterm getInst] findITerm A] }
    }
    set tail_net [expr {$tail eq "port" ? $out_net : [$tail getNet]}]
    set reached [list $last_net]
    for {set index 0} {$index < [llength $reached] && [lsearch -exact $reached $tail_net] < 0} {incr index} {
        foreach load [[lindex $reached $index] getITerms] {
            if {[$load isInputSignal] && [is_buffer [$load getInst]]} {
                set output [[[$load getInst] findITerm Y] getNet]
                if {$output ne "NULL"} { lappend reached $output }
            }
        }
    }
    if {[lsearch -exact $reached $tail_net] < 0} { error "restitch: chain $chain does not reach scan_out\[$chain\]" }

    # Order the flops by segment, then by falling leaf arrival, then west to east
    set leaf_times {}
    set entries {}
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        set name [$leaf getName]
        if {![dict exists $leaf_times $name]} {
            dict set leaf_times $name [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend entries [list $inst [expr {int($x / $segment_width)}] [dict get $leaf_times $name] $name $x]
    }
    set order [lsort -integer -index 4 $entries]
    set order [lsort -dictionary -index 3 $order]
    set order [lsort -real -decreasing -index 2 $order]
    set order [lsort -integer -index 1 $order]

    # Count the links between leaves before and after
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops $index-1] findITerm CLK] getNet]} { incr crossing_before }
        if {[lindex $order $index 3] ne [lindex $order $index-1 3]} { incr crossing_after }
    }

    # Stitch in the new order
    set old_nets {}
    foreach inst $flops {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    set previous $head_net
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    if {$tail_net ne $previous} {
        if {$tail eq "port"} {
            set tail [$block findBTerm "scan_out\[$chain\]"]
        }
        $tail disconnect
        $tail connect $previous
        lappend old_nets $tail_net
    }
    # In the order of the chain, not of the handles, which follow memory
    # addresses and change from run to run
    set order {}
    foreach net $old_nets { if {$net ni $order} { lappend order $net } }
    foreach net $order { remove_dead_buffers $net }
}
puts "restitch: $scan_chains chains restitched, links between leaves $crossing_before before and $crossing_after after, $restitch_removed buffers removed"
