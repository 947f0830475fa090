# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/report.tcl
open_stage $build_dir/3_3_place.odb 1
read_flow_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Move the clock gates to SLVT, one size up for the large groups
set gate_sizes {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set size [expr {$sinks > 64 ? 2 : 1}]
    $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_SL]
    dict incr gate_sizes ICGx${size}_ASAP7_75t_SL
}
puts "cts: clock gates $gate_sizes"

# Take the register files' clock pins off the clock. The builder would put
# them on a tree of their own and balance it apart from the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        if {[[$iterm getNet] getName] ne "clk"} { error "cts: [$inst getName]/$name is not on clk" }
        $iterm disconnect
        dict lappend macro_clock_pins [$inst getName] $iterm
    }
}

# Build the tree. The builder follows clk through every clock gate, so each
# gated net gets its own tree, and the builder balances the gated branches
# against the free ones.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the free part of the tree: clk and the buffer nets below it, down to
# the clock gates and registers, leaving out the register files' own buffers
proc free_tree_nets {block} {
    set nets [list [[$block findBTerm clk] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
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

# Pick the tap on the free tree whose late arrival, plus the delay of the
# macro's own buffer, lands nearest the target. Taps within 40 um of the
# pins are preferred, since a longer wire adds its own delay.
proc best_tap {taps target buffer_delay x y dbu} {
    set best {}
    foreach reach {40 80 400} {
        set best_error 1e9
        foreach tap $taps {
            lassign $tap net arrival tap_x tap_y
            if {abs($tap_x - $x) + abs($tap_y - $y) > $reach * $dbu} continue
            set error [expr {abs($arrival + $buffer_delay - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best $tap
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

# Join a macro buffer's input to a tap
proc join_tap {buffer tap} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $tap 0]
}

# Hang each register file on the register tree through a buffer of its own
# beside its clock pins, so that its pins arrive about 25 ps ahead of the
# registers that feed it
set macro_lead 25.0
set buffer_delay 18.0
set macro_buffer BUFx6f_ASAP7_75t_SL
set taps [free_tree_taps $block]
set hung {}
dict for {macro iterms} $macro_clock_pins {
    set target [expr {[bank_register_arrival $macro] - $macro_lead}]
    lassign [iterm_location [lindex $iterms 0]] x y
    set name [string map {\\ "" [ "" ] "" . _} $macro]
    set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] clkbuf_${name}]
    set net [odb::dbNet_create $block clk_${name}]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    join_tap $buffer [best_tap $taps $target $buffer_delay $x $y $dbu]
    dict set hung $macro [list $buffer $target $x $y]

    # Stand the buffer in the channel beside the pins, clear of the halo, since
    # the pins' 50 fF on a long wire would add tens of picoseconds
    set box [[$block findInst $macro] getBBox]
    set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set buffer_x [expr {[$box xMin] - $offset - [[$buffer getMaster] getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $offset}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement

# Move each buffer whose register file misses its target by more than 3 ps
# to a better tap, with the buffer delay that was measured
for {set pass 1} {$pass <= 2} {incr pass} {
    set changed 0
    set taps [free_tree_taps $block]
    dict for {macro entry} $hung {
        lassign $entry buffer target x y
        set input [$buffer findITerm A]
        set error [expr {[macro_arrival [dict get $macro_clock_pins $macro]] - $target}]
        if {abs($error) <= 3.0} continue
        set delay [expr {$target + $error - [late_arrival $input]}]
        set output_net [[$buffer findITerm Y] getNet]
        set own_taps {}
        foreach tap $taps { if {[lindex $tap 0] ne $output_net} { lappend own_taps $tap } }
        set tap [best_tap $own_taps $target $delay $x $y $dbu]
        if {[lindex $tap 0] eq [$input getNet]} continue
        join_tap $buffer $tap
        incr changed
    }
    puts "cts: pass $pass moved $changed macro buffers"
    if {!$changed} break
    estimate_parasitics -placement
}

# Legalize the tree and the macro buffers
detailed_placement
check_placement
estimate_parasitics -placement

# Report the lead of each register file
set channel [open $report_dir/4_1_cts.macros.rpt w]
puts $channel [format "%-45s %10s %10s %8s" macro registers pins lead]
dict for {macro entry} $hung {
    set registers [bank_register_arrival $macro]
    set arrival [macro_arrival [dict get $macro_clock_pins $macro]]
    puts $channel [format "%-45s %10.1f %10.1f %8.1f" $macro $registers $arrival [expr {$registers - $arrival}]]
}
close $channel
puts [exec cat $report_dir/4_1_cts.macros.rpt]
tee -file $report_dir/4_1_cts.clock.rpt -quiet { report_clock_latency -include_internal_latency }

write_db $build_dir/4_1_cts.odb
puts "cts: wrote $build_dir/4_1_cts.odb"
write_stage_reports 4_1_cts
