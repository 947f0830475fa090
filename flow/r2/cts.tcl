# Clock tree of release 2.0

source [file join [file dirname [info script]] .. settings.tcl]
source $flow_dir/report.tcl
open_stage $build_dir/3_3_place.odb 1
read_flow_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the register files' clock gates, one on each macro clock pin
set macro_gates {}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "cts: [$inst getName]/$name is not driven by a clock gate"
        }
        if {[llength [[$iterm getNet] getITerms]] != 2} { error "cts: [$inst getName]/$name shares its gate" }
        dict lappend macro_gates [$inst getName] [$driver getInst]
        dict lappend macro_pins [$inst getName] $iterm
    }
}

# Size each register-file gate for its one 25 fF pin, whose slew at the
# typical corner must stay within 60 ps. ICGx8DC gives about 25 ps there and
# 28 ps of delay at the slow corner. ICGx5 also meets the slew with 40 ps,
# but its 42 ps of delay left no tap near the bank channels early enough for
# the lead.
set macro_gate_master ICGx8DC_ASAP7_75t_SL
dict for {macro gates} $macro_gates {
    foreach gate $gates { $gate swapMaster [$db findMaster $macro_gate_master] }
}

# Move the other clock gates to SLVT, one size up for the large groups
set gate_sizes [dict create $macro_gate_master [expr {2 * [dict size $macro_gates]}]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getName] eq $macro_gate_master} continue
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set size [expr {$sinks > 64 ? 2 : 1}]
    $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_SL]
    dict incr gate_sizes ICGx${size}_ASAP7_75t_SL
}
puts "cts: clock gates $gate_sizes"

# Take the register-file gates off the clock and set each beside its pin
# in the bank channel. The builder would give each gated pin a tree of its
# own and balance it to the registers, which loses the register files'
# lead, so the gates are hung on the tree below through a driver of their
# own.
set macro_clock_pins {}
dict for {macro gates} $macro_gates {
    set box [[$block findInst $macro] getBBox]
    foreach gate $gates iterm [dict get $macro_pins $macro] {
        set clock_pin [$gate findITerm CLK]
        if {[[$clock_pin getNet] getName] ne "clk"} { error "cts: [$gate getName] is not on clk" }
        $clock_pin disconnect
        dict lappend macro_clock_pins $macro $clock_pin
        lassign [$iterm getAvgXY] found x y
        set offset [expr {round(($macro_halo + 0.3) * $dbu)}]
        if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
            set x [expr {[$box xMin] - $offset - [[$gate getMaster] getWidth]}]
        } else {
            set x [expr {[$box xMax] + $offset}]
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
}

# Build the tree. The builder follows clk through every clock gate, so each
# gated net gets its own tree. It leaves the gated trees up to 60 ps apart at
# the slow corner, which the balancing step below closes.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Leaf clusters are held to 30 um across, since a 13-sink leaf spread wider
# reached 82 ps of slew at the typical corner against a 60 ps limit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_max_diameter 30 -sink_clustering_size 16 \
    -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the free part of the tree: clk and the buffer nets below it, down to
# the clock gates and registers, leaving out the register files' own buffers.
# The clock gates' delay buffers are left out too, since a register file's
# driver on the weak net behind one slows the whole group.
proc free_tree_nets {block} {
    set nets [list [[$block findBTerm clk] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match macro_driver_* [$inst getName]] || [string match clock_delay_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set feeds_macro 0
            foreach load [$output getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} { set feeds_macro 1 }
            }
            if {!$feeds_macro} { lappend nets $output }
        }
    }
    return $nets
}

proc late_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Mean late arrival at the registers that feed a register file
proc bank_register_arrival {macro} {
    set inputs {}
    foreach pin [get_pins $macro/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin name] ni {rclk wclk}} {
            lappend inputs $pin
        }
    }
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} continue
        set sum [expr {$sum + [get_property $start arrival_max_rise]}]
        incr count
    }
    if {!$count} { error "cts: no register feeds $macro" }
    return [expr {$sum / $count}]
}

# Driver choices for the register-file gates, from the fastest: one large
# buffer beside the gates, a smaller one, or a small buffer ahead of either,
# with a first guess of each delay to the macro pins including the gate's
# 28 ps at the slow corner. LVT and RVT drivers fill the gap between the
# one-stage and two-stage branches, as the ECO's driver swaps do.
set driver_options {
    {BUFx16f_ASAP7_75t_SL}
    {BUFx12f_ASAP7_75t_SL}
    {BUFx10_ASAP7_75t_SL}
    {BUFx8_ASAP7_75t_SL}
    {BUFx12f_ASAP7_75t_L}
    {BUFx8_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_R}
    {BUFx8_ASAP7_75t_R}
    {BUFx2_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    {BUFx2_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    {BUFx2_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
    {BUFx2_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
}
set option_delays {56.0 54.0 60.0 63.0 61.0 67.0 67.0 73.0 77.0 77.0 78.0 79.0}
set wire_delay 0.15

# Predicted arrival at a register file's pins through a driver hung on a tap
proc predicted_arrival {tap option x y} {
    global option_delays wire_delay dbu
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    return [expr {$arrival + $wire_delay * $distance + [lindex $option_delays $option]}]
}

# Pick the tap within 30 um of the pins, else 45, and the driver whose
# predicted arrival lands nearest the target. Near taps are kept to, since a
# long wire slows the tap's other sinks, among them other register files'
# drivers: with taps up to 80 um away the drivers moved each other by up to
# 60 ps from pass to pass. The present tap is kept unless another gains over
# 8 ps, since each move of a driver moves its old and new tap's other sinks.
proc best_tap {taps target x y current_net {current_arrival 0.0}} {
    global dbu driver_options
    set best {}

    # The present tap's arrival is the one measured at the driver's input
    if {$current_net ne ""} {
        set taps [linsert [lsearch -all -inline -not -index 0 -exact $taps $current_net] 0 \
            [list $current_net $current_arrival $x $y]]
    }
    foreach reach {30 45} {
        set best_error 1e9
        foreach tap $taps {
            lassign $tap net arrival tap_x tap_y
            if {abs($tap_x - $x) + abs($tap_y - $y) > $reach * $dbu} continue
            set penalty [expr {$net eq $current_net ? 0.0 : 8.0}]
            for {set option 0} {$option < [llength $driver_options]} {incr option} {
                set error [expr {abs([predicted_arrival $tap $option $x $y] - $target) + $penalty}]
                if {$error < $best_error} {
                    set best_error $error
                    set best [list $tap $option]
                }
            }
        }
        if {[llength $best] && $best_error < 4.0} break
    }
    return $best
}

# Sinks of the free tree as taps, with their late arrival and place
proc free_tree_taps {block} {
    set taps {}
    foreach net [free_tree_nets $block] {
        # Leave out the leaves. A driver's load on a leaf moves the arrival
        # of the very registers that its lead is measured against, and the
        # drivers' choices then chase each other from pass to pass.
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} { set leaf 1 }
        }
        if {$leaf} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend taps [list $net [late_arrival $iterm] {*}[iterm_location $iterm]]
        }
    }
    return $taps
}

# Mean late arrival at a register file's clock pins
proc macro_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [late_arrival $iterm]}] }
    return [expr {$sum / [llength $iterms]}]
}

# Build a register file's clock driver in the channel beside its gates,
# clear of the halo and the gates, or change the one built. A change keeps
# the buffers in place, swaps their masters and moves the input to the new
# tap, since a rebuilt driver lands elsewhere after legalization and its
# delay changes with its place.
proc build_driver {macro iterms tap option} {
    global block db dbu macro_halo driver_options
    set name [string map {\\ "" [ "" ] "" . _} $macro]
    set masters [lreverse [lindex $driver_options $option]]
    set last [$block findInst macro_driver_${name}_1]
    set ahead [$block findInst macro_driver_${name}_2]

    # Change the driver built before
    if {$last ne "NULL"} {
        $last swapMaster [$db findMaster [lindex $masters 0]]
        if {[llength $masters] == 1 && $ahead ne "NULL"} {
            set net [[$ahead findITerm Y] getNet]
            odb::dbInst_destroy $ahead
            odb::dbNet_destroy $net
            set ahead NULL
        } elseif {[llength $masters] == 2 && $ahead eq "NULL"} {
            set ahead [odb::dbInst_create $block [$db findMaster [lindex $masters 1]] macro_driver_${name}_2]
            set net [odb::dbNet_create $block macro_clock_${name}_2]
            $net setSigType CLOCK
            [$last findITerm A] disconnect
            [$last findITerm A] connect $net
            [$ahead findITerm Y] connect $net
            lassign [$last getLocation] x y
            set box [[$block findInst $macro] getBBox]
            if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
                $ahead setLocation [expr {$x - [[$ahead getMaster] getWidth]}] $y
            } else {
                $ahead setLocation [expr {$x + [[$last getMaster] getWidth]}] $y
            }
            $ahead setPlacementStatus PLACED
        } elseif {$ahead ne "NULL"} {
            $ahead swapMaster [$db findMaster [lindex $masters 1]]
        }
        set first [expr {$ahead eq "NULL" ? $last : $ahead}]
        [$first findITerm A] disconnect
        [$first findITerm A] connect [lindex $tap 0]
        return $first
    }

    # Build it beside the gates
    lassign [iterm_location [lindex [dict get $::macro_pins $macro] 0]] x y
    set box [[$block findInst $macro] getBBox]
    set offset [expr {round(($macro_halo + 2.5) * $dbu)}]
    set west [expr {abs($x - [$box xMin]) < abs($x - [$box xMax])}]
    set position [expr {$west ? [$box xMin] - $offset : [$box xMax] + $offset}]
    set stage 0
    set previous {}
    foreach master_name $masters {
        incr stage
        set master [$db findMaster $master_name]
        set buffer [odb::dbInst_create $block $master macro_driver_${name}_$stage]
        set net [odb::dbNet_create $block macro_clock_${name}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        if {$stage == 1} {
            foreach iterm $iterms { $iterm connect $net }
        } else {
            [$previous findITerm A] connect $net
        }
        if {$west} {
            set position [expr {$position - [$master getWidth]}]
            $buffer setLocation $position $y
        } else {
            $buffer setLocation $position $y
            set position [expr {$position + [$master getWidth]}]
        }
        $buffer setPlacementStatus PLACED
        set previous $buffer
    }
    [$previous findITerm A] connect [lindex $tap 0]
    return $previous
}

# Balance the clock-gate groups

# Walk up from a leaf driver to the clock gate above it
proc clock_gate_of {inst} {
    while {$inst ne "NULL"} {
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return NULL }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
    }
    return NULL
}

# Collect the flop clock pins on each leaf net
proc flop_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        dict lappend leaves [[$inst findITerm CLK] getNet] [$inst findITerm CLK]
    }
    return $leaves
}

proc leaf_group {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return free }
    set gate [clock_gate_of [$driver getInst]]
    return [expr {$gate eq "NULL" ? "free" : [$gate getName]}]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [late_arrival $iterm]}] }
    return [expr {$sum / [llength $iterms]}]
}

proc pin_slew {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
}

# Find the mean arrival and flop count of each group
proc group_arrivals {leaves} {
    set groups {}
    dict for {net iterms} $leaves {
        dict lappend groups [leaf_group $net] {*}$iterms
    }
    set arrivals {}
    dict for {group iterms} $groups {
        dict set arrivals $group [list [mean_arrival $iterms] [llength $iterms]]
    }
    return $arrivals
}

proc flop_spread {leaves} {
    set low 1e9
    set high -1e9
    dict for {net iterms} $leaves {
        foreach iterm $iterms {
            set time [late_arrival $iterm]
            set low [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
        }
    }
    return [list $low $high]
}

# Put a delay buffer between a clock gate's clock pin and its net
proc delay_gate {gate index} {
    global block db delay_buffer
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set master [$db findMaster $delay_buffer]
    set name clock_delay_[string map {\\ "" [ "" ] "" . _} [$gate getName]]_$index
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block [$buffer getName]_clk]
    $output setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $output
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation [expr {$x - $index * [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
}

set delay_buffer BUFx2_ASAP7_75t_SL
set buffer_delay 17.0
set leaves [flop_leaves $block]
set groups [group_arrivals $leaves]
set latest 0.0
dict for {group entry} $groups { set latest [expr {max($latest, [lindex $entry 0])}] }
# Aim the groups 15 ps short of the latest, which holds them under 330 ps
set group_target [expr {$latest - 15.0}]
lassign [flop_spread $leaves] low high
puts [format "cts: flops %.1f to %.1f ps, %d groups, group target %.1f ps" $low $high [dict size $groups] $group_target]

# Delay the early groups ahead of their clock gates, one buffer each in the
# first pass, since the buffer's delay is learned from it
set delays {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set added {}
    dict for {group entry} $groups {
        if {$group eq "free"} continue
        set count [expr {int(round(($group_target - [lindex $entry 0]) / $buffer_delay))}]
        if {$count < 1} continue
        if {$pass == 1} { set count 1 }
        set gate [$block findInst $group]
        for {set index 1} {$index <= $count} {incr index} {
            dict incr delays $group
            delay_gate $gate [dict get $delays $group]
        }
        dict set added $group $count
    }
    if {![dict size $added]} break
    global_connect
    estimate_parasitics -placement
    set before $groups
    set groups [group_arrivals $leaves]

    # Learn the delay of one buffer from the groups just delayed
    set gain 0.0
    set buffers 0
    dict for {group count} $added {
        set gain [expr {$gain + [lindex [dict get $groups $group] 0] - [lindex [dict get $before $group] 0]}]
        incr buffers $count
    }
    set buffer_delay [expr {max(4.0, $gain / $buffers)}]
    lassign [flop_spread $leaves] low high
    puts [format "cts: group pass %d added %d delay buffers to %d groups, %.1f ps each, flops %.1f to %.1f ps" \
        $pass $buffers [dict size $added] $buffer_delay $low $high]
}

# Move a flop to the nearest other leaf of its group within reach
proc rehang {iterm net group leaves reach} {
    global dbu
    lassign [iterm_location $iterm] x y
    set best NULL
    set best_distance [expr {$reach * $dbu}]
    dict for {other iterms} $leaves {
        if {$other eq $net || [llength $iterms] < 3 || [llength $iterms] >= 20} continue
        if {[leaf_group $other] ne $group} continue
        set driver [$other getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [iterm_location $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { return NULL }
    $iterm disconnect
    $iterm connect $best
    return $best
}

# Remove a leaf buffer left without loads
proc remove_empty_leaf {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} return
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} return
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Rehang the flops of early one- and two-sink leaves, and flops whose clock
# slew exceeds 60 ps at the slow corner, which leaves margin for routing
# under the 60 ps limit at the typical corner
set slew_limit 60.0
set leaves [flop_leaves $block]
set groups [group_arrivals $leaves]
set moved 0
set emptied {}
dict for {net iterms} $leaves {
    set group [leaf_group $net]
    set group_arrival [lindex [dict get $groups $group] 0]
    set small [expr {[llength $iterms] <= 2 && [mean_arrival $iterms] < $group_arrival - 10.0}]
    foreach iterm $iterms {
        if {!$small && [pin_slew $iterm] <= $slew_limit} continue
        set target [rehang $iterm $net $group $leaves 40]
        if {$target eq "NULL"} {
            puts "cts: no leaf near [[$iterm getInst] getName]"
            continue
        }
        incr moved
        lappend emptied $net
    }
}
# Remove the emptied leaves in the order in which they were emptied. Sorted
# handles would follow the objects' memory addresses, which change from run
# to run, and the database ids that the next new nets take would change with
# them, and with the ids the order of routing.
set order {}
foreach net $emptied { if {$net ni $order} { lappend order $net } }
foreach net $order { remove_empty_leaf $net }
detailed_placement
estimate_parasitics -placement
set leaves [flop_leaves $block]
lassign [flop_spread $leaves] low high
puts [format "cts: moved %d flops to other leaves, flops %.1f to %.1f ps" $moved $low $high]

# Delay the early leaves. The group step cannot delay the free tree, which
# has no clock gate: in the closure run its earliest leaves arrived 62 ps
# before the latest flop on the final wires, and the builder had left the
# reset synchronizer's first stage on a trunk net 20 ps ahead of every other
# flop, with no leaf near it. A leaf whose earliest flop lies over 48 ps below the
# latest flop gets delay buffers ahead of its leaf buffer, and up to eight
# flops on a net that also drives the tree or a clock gate get delay buffers
# of their own, so that they land about 30 ps below the latest flop.
proc insert_delay {net loads name count x y} {
    global block db delay_buffer
    set master [$db findMaster $delay_buffer]
    foreach iterm $loads { $iterm disconnect }
    set input $net
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [odb::dbInst_create $block $master ${name}_$index]
        set output [odb::dbNet_create $block ${name}_${index}_clk]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x - $index * [$master getWidth]}] $y
        $buffer setPlacementStatus PLACED
        set input $output
    }
    foreach iterm $loads { $iterm connect $input }
}

proc is_leaf_buffer {inst net} {
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} { return 0 }
    }
    return 1
}

set leaves [flop_leaves $block]
lassign [flop_spread $leaves] low high
set leaf_target [expr {$high - 30.0}]
set delayed_leaves 0
set delayed_flops 0
set leaf_index 0
dict for {net iterms} $leaves {
    set arrivals [lmap iterm $iterms { late_arrival $iterm }]
    if {[tcl::mathfunc::min {*}$arrivals] >= $high - 48.0} continue
    set count [expr {max(1, int(round(($leaf_target - [mean_arrival $iterms]) / $buffer_delay)))}]
    set driver [$net getFirstOutput]
    incr leaf_index
    if {$driver ne "NULL" && [is_leaf_buffer [$driver getInst] $net]} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        lassign [$inst getLocation] x y
        insert_delay [$input getNet] [list $input] clock_delay_leaf_$leaf_index $count $x $y
        incr delayed_leaves
    } else {
        set early {}
        foreach iterm $iterms time $arrivals {
            if {$time < $high - 48.0} { lappend early $iterm }
        }
        if {[llength $early] > 8} {
            puts "cts: [llength $early] early flops on [$net getName], left to the group step"
            continue
        }
        lassign [iterm_location [lindex $early 0]] x y
        insert_delay $net $early clock_delay_leaf_$leaf_index $count $x $y
        incr delayed_flops [llength $early]
    }
}
global_connect
estimate_parasitics -placement
set leaves [flop_leaves $block]
lassign [flop_spread $leaves] low high
puts [format "cts: delayed %d leaves and %d flops of their own, flops %.1f to %.1f ps" \
    $delayed_leaves $delayed_flops $low $high]

# Hang each register file's gates on the register tree through a driver of
# their own, so that its pins arrive 29.5 ps ahead of the registers that feed
# it at the slow corner. The lead is made of cell delays, the gate's among
# them, and shrinks with them at the faster corners. The specification
# derives its bounds per corner (Clocking, register-file clock lead), and the
# ECO stage chooses the drivers against them on the routed wires.
set macro_lead 29.5
set taps [free_tree_taps $block]
set hung {}
dict for {macro iterms} $macro_clock_pins {
    set target [expr {[bank_register_arrival $macro] - $macro_lead}]
    lassign [iterm_location [lindex [dict get $macro_pins $macro] 0]] x y
    lassign [best_tap $taps $target $x $y {}] tap option
    set input_buffer [build_driver $macro $iterms $tap $option]
    dict set hung $macro [list $input_buffer $tap $option $target $x $y]
}
global_connect
estimate_parasitics -placement

# Learn each driver's delay from the ones built, then rebuild every driver
# whose register file misses its target by more than 1.5 ps
proc correct_drivers {pass} {
    global block hung macro_clock_pins macro_pins option_delays
    set sums {}
    dict for {macro entry} $hung {
        lassign $entry input_buffer tap option
        set delay [expr {[macro_arrival [dict get $macro_pins $macro]] - [late_arrival [$input_buffer findITerm A]]}]
        dict lappend sums $option $delay
    }
    dict for {option delays} $sums {
        lset option_delays $option [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }

    set changed 0
    set taps [free_tree_taps $block]
    dict for {macro entry} $hung {
        lassign $entry input_buffer tap option target x y
        set iterms [dict get $macro_clock_pins $macro]
        set arrival [macro_arrival [dict get $macro_pins $macro]]
        puts [format "cts: pass %s %s target %.1f arrival %.1f, driver %d" $pass $macro $target $arrival $option]
        if {abs($arrival - $target) <= 3.0} continue

        # Take the tap's present arrival, which the other drivers have moved.
        # The gate and its wires make each branch differ from the drivers'
        # mean delay by up to 20 ps, so the branch's own difference is kept
        # and the tap is chosen for the target less it.
        set current_net [[$input_buffer findITerm A] getNet]
        set current_arrival [late_arrival [$input_buffer findITerm A]]
        set residual [expr {$arrival - $current_arrival - [lindex $option_delays $option]}]
        lassign [best_tap $taps [expr {$target - $residual}] $x $y $current_net $current_arrival] tap option
        set input_buffer [build_driver $macro $iterms $tap $option]
        dict set hung $macro [list $input_buffer $tap $option $target $x $y]
        incr changed
    }
    puts "cts: pass $pass rebuilt $changed macro drivers, driver delays [lmap delay $option_delays {format %.1f $delay}]"
    if {$changed} {
        global_connect
        estimate_parasitics -placement
    }
    return $changed
}

for {set pass 1} {$pass <= 4} {incr pass} {
    if {![correct_drivers $pass]} break
}

# Legalize the tree and the macro buffers, then correct the drivers once
# more against the registers' arrivals after legalization
for {set pass 1} {$pass <= 5} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
    foreach macro [dict keys $hung] {
        set entry [dict get $hung $macro]
        dict set hung $macro [lreplace $entry 3 3 [expr {[bank_register_arrival $macro] - $macro_lead}]]
    }
    if {![correct_drivers legalized_$pass]} break
}
detailed_placement
check_placement
estimate_parasitics -placement

# Read the constraints again, so that the reports count port delays from
# the mean arrival of the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Report the lead of each register file
set channel [open $report_dir/4_1_cts.macros.rpt w]
puts $channel [format "%-45s %10s %10s %8s %7s" macro registers pins lead stages]
dict for {macro entry} $hung {
    set registers [bank_register_arrival $macro]
    set arrival [macro_arrival [dict get $macro_pins $macro]]
    puts $channel [format "%-45s %10.1f %10.1f %8.1f %7d" $macro $registers $arrival \
        [expr {$registers - $arrival}] [llength [lindex $driver_options [lindex $entry 2]]]]
}
close $channel
puts [exec cat $report_dir/4_1_cts.macros.rpt]
tee -file $report_dir/4_1_cts.clock.rpt -quiet { report_clock_latency -include_internal_latency }

write_db $build_dir/4_1_cts.odb
puts "cts: wrote $build_dir/4_1_cts.odb"
write_stage_reports 4_1_cts
