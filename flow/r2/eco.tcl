# Timing repair on the routed layout of release 2.0

source [file join [file dirname [info script]] .. settings.tcl]
set fillers {}
foreach flavour $vt_flavours { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# The ECO runs in two rounds, each a stage of the Makefile. The first (eco)
# reads the routed layout, balances the clock and repairs timing; the second
# (eco2) reads the first's result with its wires extracted again and repairs
# timing alone, without clock changes, so that no net is left with estimated
# wires where it repairs. ECO_INPUT, ECO_NAME and ECO_CLOCK choose the round.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/5_2_route.odb"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_3_eco"}]
set eco_clock [expr {[info exists ::env(ECO_CLOCK)] ? $::env(ECO_CLOCK) : 1}]
puts "eco: round $eco_name from $eco_input, clock changes [expr {$eco_clock ? {on} : {off}}]"
open_stage $eco_input 1 {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Read the extracted wires of the routed layout, written by a session of its
# own, since extraction in this one would drop the router's patches. The
# constraints follow them, so that port delays count from the mean clock
# arrival on these wires.
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_name.before.spef }
set ::clock_tree_built 1
read_flow_constraints

proc timing_summary {} {
    return [format "setup WNS %.1f ps, %d setup misses, hold WNS %.1f ps, %d hold misses" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}
puts "eco: before repair, [timing_summary]"
tee -file $report_dir/$eco_name.before.rpt -quiet {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
tee -file $report_dir/$eco_name.before.rpt -append -quiet {
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}

set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
set slew_misses [sta::max_slew_violation_count]

# Note each cell's place and master and each net's pins, and let the global
# router follow the changes from here
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
set cell_places {}
foreach inst [$block getInsts] {
    dict set cell_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set net_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
}
global_route -start_incremental

set leaf_edits {}
set resized 0
if {$eco_clock} {
# Balance the clock on the routed wires, which moved some register-file leads
# by 20 ps from the tree's estimates: delay the early leaves, then choose
# each register file's clock driver. Every choice is made on the arrivals as
# routed, before any connection changes, since a net whose pins change loses
# its extracted wires in this session (a tap net that lost 40 um of wire read
# 12 ps early in a trial). The delay of each added or removed SLVT BUFx2 is
# taken from the BUFx2 already in the tree, and only swaps of a driver's
# master, which keep the wires, are timed in place.
set lead_target 29.5
set hold_lead_min 8.0
set skew_budget 72.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set driver_candidates {}
foreach size {BUFx16f BUFx12f BUFx10 BUFx8} {
    foreach flavour {SL R L} { lappend driver_candidates ${size}_ASAP7_75t_$flavour }
}

# Late rising clock arrival at a pin at each loaded corner, in ps
proc corner_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} continue
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
    }
    $paths finish
    foreach corner {slow fast} {
        if {![dict exists $found $corner]} { error "eco: no $corner clock arrival at [get_full_name $pin]" }
    }
    return $found
}
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Every flop's arrival as routed, and its clock net
sta::worst_slack_cmd max
set flop_times {}
set flop_nets {}
set latest_flop 0.0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set pin [get_pins [$inst getName]/CLK]
    set times [corner_arrivals $pin]
    dict set flop_times [get_full_name $pin] $times
    dict lappend flop_nets [[$inst findITerm CLK] getNet] [$inst findITerm CLK]
    set latest_flop [expr {max($latest_flop, [dict get $times slow])}]
}
set pins_floor [expr {$latest_flop - $skew_budget}]
puts [format "eco: latest flop %.1f ps at the slow corner, register-file pins at %.1f ps or later" $latest_flop $pins_floor]

# The delay of one BUFx2 in the tree, from the delay buffers ahead of the
# clock gates and the register-file drivers' first stages
set sums {slow 0.0 fast 0.0}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_SL"} continue
    if {![string match clock_delay_* [$inst getName]] && ![string match macro_driver_* [$inst getName]]} continue
    set in [corner_arrivals [get_pins [$inst getName]/A]]
    set out [corner_arrivals [get_pins [$inst getName]/Y]]
    foreach corner {slow fast} {
        dict set sums $corner [expr {[dict get $sums $corner] + [dict get $out $corner] - [dict get $in $corner]}]
    }
    incr count
}
if {!$count} { error "eco: no BUFx2 in the clock tree to learn its delay from" }
set buffer_delay [dict map {corner sum} $sums { expr {$sum / $count} }]
puts [format "eco: one BUFx2 in the tree delays %.1f ps at the slow corner, %.1f ps at the fast one, from %d buffers" \
    [dict get $buffer_delay slow] [dict get $buffer_delay fast] $count]

# Decide the early leaves' delays. A leaf whose earliest flop lies over 50 ps
# below the latest flop gets BUFx2 delay buffers ahead of its leaf buffer,
# to land its mean about 32 ps below the latest flop. A register file's
# driver hung on such a leaf is delayed with it, and its choice below counts
# that. Up to eight early flops on a net that also drives the tree or a clock
# gate get buffers of their own, and more early flops on such a net go to a
# copy of its leaf buffer behind the delay buffers.
set leaf_edits {}
set flop_shift {}
set tap_shift {}
dict for {net iterms} $flop_nets {
    set names [lmap iterm $iterms { get_full_name [get_pins [[$iterm getInst] getName]/CLK] }]
    set times [lmap name $names { dict get $flop_times $name slow }]
    if {[tcl::mathfunc::min {*}$times] >= $latest_flop - 50.0} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {max(1, int(round(($latest_flop - 32.0 - $mean) / [dict get $buffer_delay slow])))}]
    set driver [$net getFirstOutput]
    set leaf [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_flop [$iterm getInst]] && ![string match macro_driver_* [[$iterm getInst] getName]]} {
            set leaf 0
        }
    }
    if {$leaf} {
        lappend leaf_edits [list leaf [$driver getInst] $count]
        foreach name $names { dict set flop_shift $name $count }
        dict set tap_shift [$net getName] $count
        puts [format "eco: leaf %s, %d flops from %.1f ps: %d delay buffers ahead of its buffer" \
            [$net getName] [llength $iterms] [tcl::mathfunc::min {*}$times] $count]
    } else {
        set early {}
        foreach iterm $iterms name $names time $times {
            if {$time < $latest_flop - 50.0} { lappend early $iterm $name }
        }
        set loads {}
        foreach {iterm name} $early {
            lappend loads $iterm
            dict set flop_shift $name $count
        }
        if {[llength $loads] <= 8} {
            lappend leaf_edits [list own $net $loads $count]
            puts [format "eco: %d flops on %s from %.1f ps: %d delay buffers of their own" \
                [llength $loads] [$net getName] [tcl::mathfunc::min {*}$times] $count]
        } elseif {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaf_edits [list split [$driver getInst] $loads $count]
            puts [format "eco: %d flops on %s from %.1f ps: %d delay buffers ahead of a copy of its leaf buffer" \
                [llength $loads] [$net getName] [tcl::mathfunc::min {*}$times] $count]
        } else {
            foreach {iterm name} $early { dict unset flop_shift $name }
            puts "eco: [llength $loads] early flops on [$net getName] behind a clock gate, left as they are"
        }
    }
}

# A flop's arrival with its decided delay
proc flop_arrival {name corner} {
    global flop_times flop_shift buffer_delay
    set time [dict get $flop_times $name $corner]
    if {[dict exists $flop_shift $name]} {
        set time [expr {$time + [dict get $flop_shift $name] * [dict get $buffer_delay $corner]}]
    }
    return $time
}

# Mean lead at the slow corner, hold lead at the fast corner, earlier pin at
# the slow corner and worst pin slew of a register file, with its pins moved
# by the given delays
proc driver_figures {name starts pin_slow pin_fast} {
    sta::worst_slack_cmd max
    set sum 0.0
    set earliest 1e9
    foreach start $starts {
        set sum [expr {$sum + [flop_arrival $start slow]}]
        set earliest [expr {min($earliest, [flop_arrival $start fast])}]
    }
    set registers [expr {$sum / [llength $starts]}]
    set pins_slow {}
    set pins_fast {}
    set slew 0.0
    foreach pin [get_pins "$name/rclk $name/wclk"] {
        set times [corner_arrivals $pin]
        lappend pins_slow [expr {[dict get $times slow] + $pin_slow}]
        lappend pins_fast [expr {[dict get $times fast] + $pin_fast}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    set lead [expr {$registers - ([tcl::mathop::+ {*}$pins_slow] / [llength $pins_slow])}]
    set hold [expr {$earliest - [tcl::mathfunc::max {*}$pins_fast]}]
    return [list $lead $hold [tcl::mathfunc::min {*}$pins_slow] $slew]
}

# How far a choice lies from the bounds, then from the lead's target
proc driver_score {figures} {
    global hold_lead_min pins_floor lead_target
    lassign $figures lead hold low slew
    set miss [expr {max(0.0, $hold_lead_min - $hold) + max(0.0, $pins_floor - $low) + max(0.0, $slew - 55.0)}]
    return [list $miss [expr {abs($lead - $lead_target)}]]
}

# The driver's chain may also gain a BUFx2 ahead of its first stage, or lose
# the BUFx2 that the tree stage put there, since a swap of the last stage
# moves the pins by 5 ps at most
proc chain_ahead {driver} {
    set ahead [[[$driver findITerm A] getNet] getFirstOutput]
    if {$ahead ne "NULL" && [string match macro_driver_* [[$ahead getInst] getName]] &&
        [string match BUFx2_* [[[$ahead getInst] getMaster] getName]]} {
        return [$ahead getInst]
    }
    return NULL
}

set chain_edits {}
set resized 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin name] ni {rclk wclk}} { lappend inputs $pin }
    }
    set starts {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} { lappend starts [get_full_name $start] }
    }
    # The register file's driver feeds its two clock gates
    set gate [[[[$inst findITerm rclk] getNet] getFirstOutput] getInst]
    set driver [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set figures [driver_figures $name $starts 0.0 0.0]
    lassign $figures lead hold low slew
    puts [format "eco: %s driver %s, lead %.1f ps at slow, hold lead %.1f ps at fast, pins from %.1f ps, slew %.1f ps" \
        [string map {\\ ""} $name] $master $lead $hold $low $slew]
    if {[lsearch -exact $driver_candidates $master] < 0} continue

    # Each last stage with the chain kept, a BUFx2 added ahead, or the BUFx2
    # ahead removed, by its delay as routed
    set ahead [chain_ahead $driver]
    set tap [[[expr {$ahead eq "NULL" ? $driver : $ahead}] findITerm A] getNet]
    set shift [expr {[dict exists $tap_shift [$tap getName]] ? [dict get $tap_shift [$tap getName]] : 0}]
    set tap_slow [expr {$shift * [dict get $buffer_delay slow]}]
    set tap_fast [expr {$shift * [dict get $buffer_delay fast]}]
    set variants [list keep $tap_slow $tap_fast \
        add [expr {$tap_slow + [dict get $buffer_delay slow]}] [expr {$tap_fast + [dict get $buffer_delay fast]}]]
    if {$ahead ne "NULL"} {
        set in [corner_arrivals [get_pins [$ahead getName]/A]]
        set out [corner_arrivals [get_pins [$driver getName]/A]]
        lappend variants drop [expr {$tap_slow + [dict get $in slow] - [dict get $out slow]}] \
            [expr {$tap_fast + [dict get $in fast] - [dict get $out fast]}]
    }
    set best [list keep $master]
    set best_figures [driver_figures $name $starts $tap_slow $tap_fast]
    set best_score [driver_score $best_figures]
    lassign $best_score miss
    if {$miss == 0.0 && [lindex $best_figures 0] >= 26.0 && [lindex $best_figures 0] <= 33.0} continue
    foreach candidate $driver_candidates {
        $driver swapMaster [[ord::get_db] findMaster $candidate]
        foreach {variant pin_slow pin_fast} $variants {
            set candidate_figures [driver_figures $name $starts $pin_slow $pin_fast]
            set score [driver_score $candidate_figures]
            if {[lindex $score 0] < [lindex $best_score 0] - 0.05 ||
                ([lindex $score 0] <= [lindex $best_score 0] + 0.05 && [lindex $score 1] < [lindex $best_score 1])} {
                set best [list $variant $candidate]
                set best_score $score
                set best_figures $candidate_figures
            }
        }
    }
    lassign $best variant candidate
    $driver swapMaster [[ord::get_db] findMaster $candidate]
    if {$best ne [list keep $master]} {
        incr resized
        lappend chain_edits [list $variant $driver $ahead]
    }
    lassign $best_figures lead hold low slew
    puts [format "eco: driver to %s (%s), lead %.1f ps at slow, hold lead %.1f ps at fast, pins from %.1f ps, slew %.1f ps, predicted" \
        $candidate [dict get {keep "chain kept" add "BUFx2 added ahead" drop "BUFx2 ahead removed"} $variant] \
        $lead $hold $low $slew]
}

# Make the connection changes
proc insert_delay {net loads name count x y} {
    global block delay_master
    foreach iterm $loads { $iterm disconnect }
    set input $net
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [odb::dbInst_create $block $delay_master ${name}_$index]
        set output [odb::dbNet_create $block ${name}_${index}_clk]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x - $index * [$delay_master getWidth]}] $y
        $buffer setPlacementStatus PLACED
        set input $output
    }
    foreach iterm $loads { $iterm connect $input }
}
set edit 0
set delayed_leaves 0
set delayed_flops 0
foreach entry $leaf_edits {
    incr edit
    if {[lindex $entry 0] eq "leaf"} {
        lassign $entry kind inst count
        set input [$inst findITerm A]
        lassign [$inst getLocation] x y
        insert_delay [$input getNet] [list $input] eco_clock_delay_$edit $count $x $y
        incr delayed_leaves
    } elseif {[lindex $entry 0] eq "own"} {
        lassign $entry kind net loads count
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        insert_delay $net $loads eco_clock_delay_$edit $count $x $y
        incr delayed_flops [llength $loads]
    } else {
        # A copy of the leaf buffer on its parent net, placed at the early
        # flops' centre, takes them over behind the delay buffers
        lassign $entry kind inst loads count
        set copy [odb::dbInst_create $block [$inst getMaster] eco_clock_copy_$edit]
        set copy_net [odb::dbNet_create $block eco_clock_copy_${edit}_clk]
        $copy_net setSigType CLOCK
        [$copy findITerm Y] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $copy_net
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        insert_delay [[$inst findITerm A] getNet] [list [$copy findITerm A]] eco_clock_delay_$edit $count $x $y
        incr delayed_flops [llength $loads]
    }
}
set added 0
set removed 0
foreach entry $chain_edits {
    lassign $entry variant driver ahead
    if {$variant eq "add"} {
        set first [expr {$ahead eq "NULL" ? $driver : $ahead}]
        set input [$first findITerm A]
        lassign [$first getLocation] x y
        insert_delay [$input getNet] [list $input] eco_macro_delay_[incr added] 1 $x $y
    } elseif {$variant eq "drop"} {
        set input [$driver findITerm A]
        set middle [$input getNet]
        set tap [[$ahead findITerm A] getNet]
        $input disconnect
        $input connect $tap
        odb::dbInst_destroy $ahead
        odb::dbNet_destroy $middle
        incr removed
    }
}
global_connect
puts "eco: $delayed_leaves leaves and $delayed_flops flops delayed, $resized register-file clock drivers changed, $added BUFx2 added ahead of them, $removed removed"
}

# Keep the routed layout as it is when nothing misses and the clock needs no
# change
if {$setup_misses == 0 && $hold_misses == 0 && $slew_misses == 0 && ![llength $leaf_edits] && !$resized} {
    write_db $build_dir/$eco_name.odb
    puts "eco: no setup, hold or slew miss and no clock change, wrote $build_dir/$eco_name.odb unchanged"
    exit
}

if {$eco_clock} {
# Split each clock leaf whose farthest sinks see over 62 ps of slew at the
# slow corner (about 55 ps at the typical one, where the limit is 60) into
# two halves, each driven by a copy of the leaf buffer from the same parent
# net, so that both halves keep the leaf's arrival. Routed leaves of 16
# sinks came out with 27 ps of wire to their far sinks.
set leaf_nets {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict set leaf_nets [[$clock getNet] getName] 1
}
set split 0
foreach net_name [dict keys $leaf_nets] {
    set net [$block findNet $net_name]
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 4} continue
    set worst 0.0
    foreach iterm $sinks {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= 62.0} continue

    # Halve the sinks across their wider spread
    set places [lmap iterm $sinks { lrange [$iterm getAvgXY] 1 2 }]
    set xs [lsort -integer [lmap place $places { lindex $place 0 }]]
    set ys [lsort -integer [lmap place $places { lindex $place 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set order [lsort -integer -indices [lmap place $places { lindex $place $axis }]]
    set driver_at [lindex [$driver getLocation] $axis]
    set low [lindex $places [lindex $order 0] $axis]
    set high [lindex $places [lindex $order end] $axis]
    if {abs($low - $driver_at) > abs($high - $driver_at)} {
        set far [lrange $order 0 [expr {[llength $order] / 2 - 1}]]
    } else {
        set far [lrange $order [expr {[llength $order] / 2}] end]
    }

    # Copy the leaf buffer at the far half's centre and move that half to it
    incr split
    set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$split]
    set copy_net [odb::dbNet_create $block clock_split_net_$split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach index $far {
        set iterm [lindex $sinks $index]
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x [lindex [lindex $places $index] 0]
        incr sum_y [lindex [lindex $places $index] 1]
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts [format "eco: clock leaf %s, %d sinks, %.1f ps at the slow corner: %d sinks moved to %s" \
        $net_name [llength $sinks] $worst [llength $far] [$copy getName]]
}
global_connect
puts "eco: $split clock leaves split"
}

remove_fillers

# A net whose pins changed has lost its extracted wires in this session, and
# with none its sinks read early: a trial that repaired against such nets
# missed setup by 1.0 ps and hold by 1.4 ps after extraction, where the
# repair had read +11.8 and +6.0 ps. Once the clock step, the leaf splits and
# the filler removal have made their changes, give the changed and new nets
# estimated wires from placement and keep the extracted wires of every other
# net, in one SPEF read at both corners. The estimate also sets the repairs
# below to estimate the nets that they change, which they otherwise leave
# without wires; an edit between it and the repairs stops them (EST-0104).
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] ||
        [dict get $net_pins $name] ne [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]} {
        lappend changed_nets $name
    }
}
foreach name [dict keys $net_pins] {
    if {[$block findNet $name] eq "NULL"} { lappend changed_nets $name }
}
if {[llength $changed_nets]} {
    set channel [open $build_dir/$eco_name.changed_nets.txt w]
    puts $channel [join $changed_nets \n]
    close $channel
    file delete {*}[glob -nocomplain $build_dir/$eco_name.estimate*.spef]
    estimate_parasitics -placement -spef_file $build_dir/$eco_name.estimate.spef
    set estimates [glob -nocomplain $build_dir/$eco_name.estimate*.spef]
    if {[llength $estimates] < 1} { error "eco: estimate_parasitics wrote no SPEF" }
    puts "eco: estimated wires in [join $estimates {, }]"
    puts [exec python3 $flow_dir/spef_merge.py $build_dir/$eco_name.before.spef [lindex [lsort $estimates] 0] \
        $build_dir/$eco_name.changed_nets.txt $build_dir/$eco_name.merged.spef]
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_name.merged.spef }
    puts "eco: [llength $changed_nets] changed nets carry estimated wires, [timing_summary]"
}

# Repair slew and setup against the extracted wires, where the routes of
# long nets came out slower than their global routes, then hold with delay
# cells, and legalize around the new cells. The repair counts the new nets
# with estimated wires, so it keeps 6 ps of margin for setup and hold.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 6 -skip_buffer_removal
puts "eco: after setup repair, [timing_summary]"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 6 -max_buffer_percent 2
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "eco: after hold repair, [timing_summary]"

# Lock every cell that the repair left alone, so that legalization moves
# only new and resized cells and the routed pins of the rest stay where their
# wires end. Legalizing everything moved untouched cells off their wires.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $cell_places $name]} continue
    if {[dict get $cell_places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
puts "eco: [llength $locked] cells locked during legalization"

# Destroy the wires of every net whose pins changed, moved or were resized
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $cell_places $name] || [dict get $cell_places $name] ne $place} {
        dict set moved $name 1
    }
}
set redone 0
set new_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name]} {
        incr new_nets
        continue
    }
    set changed [expr {[dict get $net_pins $name] ne [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1; break }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr redone
    }
}
puts "eco: [dict size $moved] cells new, moved or resized, $new_nets new nets, wires of $redone nets destroyed"

# Route the changed and new nets globally, so that every other net keeps its
# global route. With the parasitics in memory the session takes about 20 GB.
global_route -end_incremental -congestion_report_file $report_dir/$eco_name.congestion_map.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Route every signal net in detail again along the kept guides. A detailed
# route of the changed nets alone stopped in three of three trials at a scan
# pin of an untouched flop without an access point (DRT-1231), after the
# router had recomputed the access patterns of every cell group, and a
# second detailed route in the same session kept the first one's violations
# (370 in one trial) to the end.
set others 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr others
    }
}
puts "eco: wires of all $others other signal nets destroyed, routing along the kept guides"
detailed_route -output_drc $report_dir/$eco_name.drc.rpt -verbose 1
check_antennas
filler_placement $fillers
global_connect
check_placement

write_db $build_dir/$eco_name.odb
puts "eco: wrote $build_dir/$eco_name.odb"
