# Hold buffer census

source [file join [file dirname [info script]] .. flow settings.tcl]
set database [expr {[info exists ::env(SFE_DB)] ? $::env(SFE_DB) : "build/sfe/6_final.odb"}]
set spef [expr {[info exists ::env(SFE_SPEF)] ? $::env(SFE_SPEF) : "[file rootname $database].spef"}]
set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "build/hold_buffers.rpt"}]
set started [clock seconds]

# Stop with a failure on any error, so that a census that can't run never passes
proc fail {message} {
    puts "hold_buffers: FAIL $message"
    exit 1
}

proc progress {message} {
    puts [format "hold_buffers: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
}

# Read the layout with the slow and fast views
foreach input [list $database $spef] {
    if {![file readable $input]} { fail "cannot read $input" }
}
progress "reading $database"
if {[catch {
    open_stage $database 1 {slow fast}
    set ::clock_tree_built 1
    read_flow_constraints
} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $database" }
set microns [$block getDbUnitsPerMicron]

# Find the hold buffers. repair_timing -hold names every buffer it inserts
# holdN, so the name is the mark, and the master must be a buffer.
set holds [dict create]
set masters [dict create]
set cells 0
set stray_delay_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set name [$master getName]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        if {![regexp {^(HB|BUF)} $name]} { fail "[$inst getName] is a $name, not a buffer" }
        dict set holds [$inst getName] $inst
        dict incr masters $name
    } elseif {[string match HB* $name]} {
        incr stray_delay_cells
    }
}
if {[dict size $holds] == 0} { fail "no hold buffers in $database" }
progress [format "%d hold buffers among %d cells without fillers and taps (%.1f%%), %d delay cells under other names" \
    [dict size $holds] $cells [expr {100.0 * [dict size $holds] / $cells}] $stray_delay_cells]

# Read the extracted parasitics
progress "reading $spef"
if {[catch {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
} message]} { fail "cannot read $spef: $message" }

# Walk back from a net through buffers to the driving pin or input port
proc net_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return [list none [$net getName]] }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [list pin $driver] }
        set net [[$inst findITerm A] getNet]
    }
}

# Kinds of load that a buffer drives, directly or through further buffers
proc buffer_loads {inst} {
    set kinds {}
    set net [[$inst findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend kinds output }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {$master eq $::macro_master} {
            lappend kinds macro
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend kinds {*}[buffer_loads $sink]
        }
    }
    return [lsort -unique $kinds]
}

# Trace each tree of hold buffers from its first buffer to the pins it feeds.
# Each end keeps the number of hold buffers between its source and itself.
proc trace {inst depth head} {
    global holds ends_of end_depth end_driver head_of
    set name [$inst getName]
    dict set head_of $name $head
    set found {}
    set net [[$inst findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
        dict set end_depth port:[$bterm getName] $depth
        dict set end_driver port:[$bterm getName] $name
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[dict exists $holds [$sink getName]]} {
            lappend found {*}[trace $sink [expr {$depth + 1}] $head]
        } else {
            lappend found [list pin $iterm]
            dict set end_depth [$sink getName]/[[$iterm getMTerm] getName] $depth
            dict set end_driver [$sink getName]/[[$iterm getMTerm] getName] $name
        }
    }
    dict set ends_of $name $found
    return $found
}
set ends_of [dict create]
set end_depth [dict create]
set end_driver [dict create]
set head_of [dict create]
set source_of [dict create]
dict for {name inst} $holds {
    set driver_is_hold 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $holds [[$iterm getInst] getName]]} { set driver_is_hold 1 }
    }
    if {$driver_is_hold} continue
    dict set source_of $name [net_source [[$inst findITerm A] getNet]]
    trace $inst 1 $name
}
if {[dict size $head_of] != [dict size $holds]} {
    fail "traced [dict size $head_of] of [dict size $holds] hold buffers, the rest sit in loops"
}
progress "[dict size $source_of] buffer trees, [dict size $end_depth] end pins"

# Class of an end pin
proc end_class {key} {
    global block
    if {[string match port:* $key]} { return port }
    set inst [$block findInst [file dirname $key]]
    set master [$inst getMaster]
    if {[$master getName] eq $::macro_master} { return regfile }
    if {[$master isSequential] && [file tail $key] eq "SI"} { return scan }
    if {[regexp {^BUF} [$master getName]]} {
        set loads [buffer_loads $inst]
        if {"macro" in $loads} { return regfile }
        if {"output" in $loads} { return port }
    }
    return functional
}
set classes {scan regfile port functional}
set end_class_of [dict create]
dict for {key depth} $end_depth { dict set end_class_of $key [end_class $key] }

# Class of each buffer, taking the first of scan, register file, port and
# functional among its ends and its source
set class_of [dict create]
foreach class $classes {
    dict set buffer_count $class 0
    dict set end_count $class 0
}
dict for {name inst} $holds {
    set kinds {}
    foreach end [dict get $ends_of $name] {
        lassign $end kind object
        if {$kind eq "port"} {
            lappend kinds port
        } else {
            lappend kinds [dict get $end_class_of [[$object getInst] getName]/[[$object getMTerm] getName]]
        }
    }
    if {[lindex [dict get $source_of [dict get $head_of $name]] 0] eq "port"} { lappend kinds port }
    foreach class $classes {
        if {$class in $kinds} break
    }
    dict set class_of $name $class
    dict incr buffer_count $class
}
dict for {key name} $end_driver { dict incr end_count [dict get $class_of $name] }

# Hold path of a pin at the fast corner
proc fast_hold_path {pin} {
    set path_ends [find_timing_paths -path_delay min -scenes fast -to $pin]
    if {![llength $path_ends]} { return NULL }
    return [lindex $path_ends 0]
}

# Early rising clock arrival at a pin at the fast corner, in ps
proc early_clock_arrival {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ fast \S+ clk \^ \(clock prop\)} [$path tag]]} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || $time < $found} { set found $time }
    }
    $paths finish
    return $found
}

# Clock arrivals, distance and clock leaves of the two ends of a fast hold
# path, for a capture clock pin. The launch takes the early arrival and the
# capture the late one, as the hold check does.
proc measure {path_end capture clock_pin} {
    global microns
    set start [lindex [get_cells -of_objects [get_property [lindex [get_property $path_end points] 0] pin]] 0]
    set launch [sta::sta_to_db_inst $start]
    if {$launch eq "NULL" || ![[$launch getMaster] isSequential] || [[$launch getMaster] isBlock]} { return {} }
    set launch_clock {}
    foreach pin [get_pins -of_objects $start] {
        if {[get_name $pin] eq "CLK"} { set launch_clock [early_clock_arrival $pin] }
    }
    if {$launch_clock eq ""} { return {} }
    set capture_clock [expr {[[$path_end target_clk_path] arrival] * 1e12}]
    set launch_box [$launch getBBox]
    set capture_box [$capture getBBox]
    set distance [expr {(abs([$launch_box xMin] + [$launch_box xMax] - [$capture_box xMin] - [$capture_box xMax])
                        + abs([$launch_box yMin] + [$launch_box yMax] - [$capture_box yMin] - [$capture_box yMax]))
                        / 2.0 / $microns}]
    set launch_leaf [[[$launch findITerm CLK] getNet] getName]
    set capture_leaf [[[$capture findITerm $clock_pin] getNet] getName]
    return [dict create launch [$launch getName] launch_clock $launch_clock capture_clock $capture_clock \
        skew [expr {$capture_clock - $launch_clock}] distance $distance \
        leaf [expr {$launch_leaf eq $capture_leaf ? "same" : "different"}] \
        slack [expr {[$path_end slack] * 1e12}] margin [expr {[$path_end margin] * 1e12}]]
}

# Check the mark on a sample. Compare the fast hold slack of the path through
# each sampled buffer with the delay of the hold buffers on it.
progress "checking a sample of hold buffers at the fast corner"
set names [lsort -dictionary [dict keys $holds]]
set step [expr {max(1, [llength $names] / 12)}]
set sample_lines {}
set sample_needed 0
for {set index 0} {$index < [llength $names]} {incr index $step} {
    set name [lindex $names $index]
    set end [lindex [dict get $ends_of $name] 0]
    if {[lindex $end 0] ne "pin"} continue
    set iterm [lindex $end 1]
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set path_end [fast_hold_path [get_pins $key]]
    if {$path_end eq "NULL"} continue
    set delay 0.0
    set previous {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"
            && [dict exists $holds [get_full_name [get_cells -of_objects $pin]]]} {
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack - $delay < 0} { incr sample_needed }
    lappend sample_lines [format "%-10s %-20s %-52s %8.1f %8.1f %8.1f" $name \
        [[[dict get $holds $name] getMaster] getName] $key $slack $delay [expr {$slack - $delay}]]
}

# Measure every flop's scan input, fed through hold buffers or not
progress "measuring the scan inputs at the fast corner"
set scan_lines {}
set scan_rows [dict create]
set unmatched 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm SI] eq "NULL"} continue
    set key [$inst getName]/SI
    set buffers [expr {[dict exists $end_depth $key] ? [dict get $end_depth $key] : 0}]
    set path_end [fast_hold_path [get_pins $key]]
    set found [expr {$path_end eq "NULL" ? {} : [measure $path_end $inst CLK]}]
    if {![llength $found]} {
        incr unmatched
        continue
    }
    dict set found buffers $buffers
    dict set scan_rows $key $found
    if {$buffers > 0} {
        lappend scan_lines [format "%-52s %-44s %3d %7.1f %7.1f %7.1f %7.1f %-9s %7.1f" $key [dict get $found launch] \
            $buffers [dict get $found launch_clock] [dict get $found capture_clock] [dict get $found skew] \
            [dict get $found distance] [dict get $found leaf] [dict get $found slack]]
    }
}
progress "[dict size $scan_rows] scan inputs measured, $unmatched without a flop-to-flop hold path"

# Measure every register-file input pin
progress "measuring the register-file inputs at the fast corner"
set macro_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {rclk wclk}} continue
        set key [$inst getName]/$pin_name
        regexp {^([a-z]+_[a-z]+)} $pin_name -> group
        set clock_pin [expr {[string index $group 0] eq "r" ? "rclk" : "wclk"}]
        set path_end [fast_hold_path [get_pins $key]]
        set found [expr {$path_end eq "NULL" ? {} : [measure $path_end $inst $clock_pin]}]
        if {![llength $found]} continue
        dict set found group $group
        dict set found buffers [expr {[dict exists $end_depth $key] ? [dict get $end_depth $key] : 0}]
        dict set macro_rows $key $found
    }
}
progress "[dict size $macro_rows] register-file inputs measured"

# Class table
set out {}
lappend out "Hold buffers of $database with $spef"
lappend out [format "%d hold buffers (%s) among %d cells without fillers and taps, %.1f%%, in %d trees" \
    [dict size $holds] [join [lmap {master count} $masters {format "%d %s" $count $master}] ", "] $cells \
    [expr {100.0 * [dict size $holds] / $cells}] [dict size $source_of]]
lappend out ""
lappend out [format "%-12s %8s %7s %9s" class buffers share "end pins"]
foreach class $classes {
    lappend out [format "%-12s %8d %6.1f%% %9d" $class [dict get $buffer_count $class] \
        [expr {100.0 * [dict get $buffer_count $class] / [dict size $holds]}] [dict get $end_count $class]]
}
lappend out [format "%-12s %8d %6.1f%% %9d" total [dict size $holds] 100.0 [dict size $end_depth]]

# Histogram of the scan inputs by clock skew, capture minus launch
proc bin_label {value edges} {
    set low {}
    foreach edge $edges {
        if {$value < $edge} break
        set low $edge
    }
    set index [lsearch $edges $low]
    if {$low eq ""} { return [format "below %s" [lindex $edges 0]] }
    if {$index == [llength $edges] - 1} { return [format "%s and up" $low] }
    return [format "%s to %s" $low [lindex $edges [expr {$index + 1}]]]
}
proc histogram {rows field edges title} {
    set labels {}
    set low [lindex $edges 0]
    lappend labels [format "below %s" $low]
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        lappend labels [format "%s to %s" [lindex $edges $index] [lindex $edges [expr {$index + 1}]]]
    }
    lappend labels [format "%s and up" [lindex $edges end]]
    foreach label $labels {
        foreach column {buffered_same buffered_different plain buffers distance} { dict set table $label,$column 0 }
    }
    dict for {key row} $rows {
        set label [bin_label [dict get $row $field] $edges]
        if {[dict get $row buffers] > 0} {
            dict incr table $label,buffered_[dict get $row leaf]
            dict incr table $label,buffers [dict get $row buffers]
            dict set table $label,distance [expr {[dict get $table $label,distance] + [dict get $row distance]}]
        } else {
            dict incr table $label,plain
        }
    }
    set lines [list "" $title]
    lappend lines [format "%-14s %16s %16s %14s %12s %12s" "" "buffered, same" "buffered, other" "not buffered" \
        "buffers per" "mean distance"]
    lappend lines [format "%-14s %16s %16s %14s %12s %12s" "" "leaf" "leaf" "" "input" "(um)"]
    foreach label $labels {
        set buffered [expr {[dict get $table $label,buffered_same] + [dict get $table $label,buffered_different]}]
        if {$buffered + [dict get $table $label,plain] == 0} continue
        lappend lines [format "%-14s %16d %16d %14d %12s %12s" $label [dict get $table $label,buffered_same] \
            [dict get $table $label,buffered_different] [dict get $table $label,plain] \
            [expr {$buffered ? [format %.2f [expr {double([dict get $table $label,buffers]) / $buffered}]] : "-"}] \
            [expr {$buffered ? [format %.1f [expr {[dict get $table $label,distance] / $buffered}]] : "-"}]]
    }
    return $lines
}
# Scan inputs with and without hold buffers
lappend out ""
lappend out "Scan inputs with a flop-to-flop hold path at the fast corner"
lappend out [format "%-14s %7s %12s %12s %12s %12s" "" inputs "other leaf" "mean skew" "mean dist." "mean slack"]
foreach {label buffered} {"buffered" 1 "not buffered" 0} {
    set count 0
    set other 0
    set skew 0.0
    set distance 0.0
    set slack 0.0
    dict for {key row} $scan_rows {
        if {([dict get $row buffers] > 0) != $buffered} continue
        incr count
        if {[dict get $row leaf] eq "different"} { incr other }
        set skew [expr {$skew + [dict get $row skew]}]
        set distance [expr {$distance + [dict get $row distance]}]
        set slack [expr {$slack + [dict get $row slack]}]
    }
    if {$count == 0} continue
    lappend out [format "%-14s %7d %12d %9.1f ps %9.1f um %9.1f ps" $label $count $other \
        [expr {$skew / $count}] [expr {$distance / $count}] [expr {$slack / $count}]]
}
lappend out {*}[histogram $scan_rows skew {0 10 20 30 40 50 60} \
    "Scan inputs by fast-corner clock skew (capture minus launch, ps)"]
lappend out {*}[histogram $scan_rows distance {10 25 50 100 200} \
    "Scan inputs by distance between the launching and the capturing flop (um)"]

# Register-file inputs by pin group
lappend out ""
lappend out "Register-file inputs by pin group at the fast corner"
lappend out [format "%-10s %6s %9s %9s %12s %10s %10s %10s" group pins buffered buffers "per buffered" "max" \
    "skew (ps)" "hold (ps)"]
set groups {}
dict for {key row} $macro_rows { if {[dict get $row group] ni $groups} { lappend groups [dict get $row group] } }
foreach group [lsort $groups] {
    set pins 0
    set buffered 0
    set buffers 0
    set most 0
    set skew 0.0
    set margin 0.0
    dict for {key row} $macro_rows {
        if {[dict get $row group] ne $group} continue
        incr pins
        set count [dict get $row buffers]
        if {$count > 0} { incr buffered }
        incr buffers $count
        set most [expr {max($most, $count)}]
        set skew [expr {$skew + [dict get $row skew]}]
        set margin [expr {$margin + [dict get $row margin]}]
    }
    lappend out [format "%-10s %6d %9d %9d %12s %10d %10.1f %10.1f" $group $pins $buffered $buffers \
        [expr {$buffered ? [format %.2f [expr {double($buffers) / $buffered}]] : "-"}] $most \
        [expr {$skew / $pins}] [expr {$margin / $pins}]]
}
lappend out ""
lappend out [format "Sample check: %d of %d sampled hold buffers sit on a fast hold path that misses without their delay" \
    $sample_needed [llength $sample_lines]]

# Print the summary and write it with the details
puts [join $out "\n"]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $out "\n"]
puts $channel "\nSample of hold buffers: end pin, fast hold slack, delay of the hold buffers on the path, slack without them (ps)"
puts $channel [join $sample_lines "\n"]
puts $channel "\nBuffered scan inputs: launching flop, hold buffers, launch and capture clock (ps), skew (ps), distance (um), leaf, fast hold slack (ps)"
puts $channel [join $scan_lines "\n"]
close $channel

# Append the full report of one buffered scan input, to check the arrivals above
if {[llength $scan_lines]} {
    set pin [get_pins [lindex [lindex $scan_lines 0] 0]]
    tee -file $report -append -quiet [list report_checks -to $pin -path_delay min -scenes fast \
        -format full_clock_expanded -digits 1]
}
progress "wrote $report"
