# Clock insertion and skew

source [file join [file dirname [info script]] .. flow settings.tcl]
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : "$build_dir/4_1_cts.odb"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set corners {slow typical fast}

# Least lead of a register file's later clock pin over the earliest register
# that feeds it, at which one HB4xp67 delay cell closes hold at each input
# (specification, Clocking). LEAD_MIN overrides it, with one value for
# every corner or a value per corner (release 2.0's gate adds variation).
set lead_min {slow -50.0 typical -17.0 fast 2.0}
if {[info exists ::env(LEAD_MIN)] && [llength $::env(LEAD_MIN)] == 1} {
    foreach corner $corners { dict set lead_min $corner $::env(LEAD_MIN) }
} elseif {[info exists ::env(LEAD_MIN)] && [llength $::env(LEAD_MIN)]} {
    foreach corner $corners {
        if {![dict exists $::env(LEAD_MIN) $corner]} { puts "clock_report: FAILED: LEAD_MIN has no $corner value"; exit 1 }
        dict set lead_min $corner [dict get $::env(LEAD_MIN) $corner]
    }
}

# Stop with a failure on any error, so that a check that can't run never passes
proc fail {message} {
    puts "clock_report: FAILED: $message"
    exit 1
}

if {![file exists $layout]} { fail "no layout $layout" }
puts "clock_report: $layout, insertion at most $insertion_limit ps, skew within $skew_limit ps, macro hold lead at least [join [lmap {corner value} $lead_min {format "%s %.1f ps" $corner $value}] {, }]"
if {[catch {
    open_stage $layout 1 $corners
    set ::clock_tree_built 1
    read_flow_constraints
} message]} { fail "cannot read the layout: $message" }

# Use the extracted parasitics of a routed layout, else estimates from placement
set spef [file rootname $layout].spef
if {[file exists $spef]} {
    foreach corner $corners { read_spef -corner $corner $spef }
    puts "clock_report: parasitics from $spef"
} else {
    estimate_parasitics -placement
    puts "clock_report: parasitics estimated from placement"
}

# Late rising arrival at a pin, in ps, for each corner
proc arrivals {pin} {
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
    return $found
}

# Collect the sinks: every flop's clock pin and both clock pins of each register file
set block [ord::get_db_block]
set flop_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach name {rclk wclk} { dict set macro_pins [$inst getName] $name [get_pins [$inst getName]/$name] }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend flop_pins [get_pins [$inst getName]/CLK]
    }
}
puts "clock_report: [llength $flop_pins] flops, [dict size $macro_pins] register files"
if {![llength $flop_pins] || ![dict size $macro_pins]} { fail "no sinks found" }

# Measure every sink at every corner
set misses {}
set lowest {}
set highest {}
set flop_lowest {}
set flop_highest {}
proc record {name times kind} {
    global corners misses insertion_limit lowest highest flop_lowest flop_highest
    foreach corner $corners {
        if {![dict exists $times $corner]} {
            lappend misses "$name has no propagated clock at $corner"
            continue
        }
        set time [dict get $times $corner]
        if {$time > $insertion_limit} { lappend misses [format "%s: insertion %.1f ps at %s" $name $time $corner] }
        foreach {low high} [expr {$kind eq "flop" ? {flop_lowest flop_highest} : {lowest highest}}] {
            if {![dict exists [set $low] $corner] || $time < [lindex [dict get [set $low] $corner] 0]} { dict set $low $corner [list $time $name] }
            if {![dict exists [set $high] $corner] || $time > [lindex [dict get [set $high] $corner] 0]} { dict set $high $corner [list $time $name] }
        }
    }
}

sta::worst_slack_cmd max
foreach pin $flop_pins { record [get_full_name $pin] [arrivals $pin] flop }
set macro_times {}
dict for {macro pins} $macro_pins {
    dict for {name pin} $pins {
        set times [arrivals $pin]
        dict set macro_times $macro $name $times
        record [get_full_name $pin] $times macro
    }
}

# Mean and earliest arrival at the registers that feed each register file
set register_times {}
set earliest_times {}
dict for {macro pins} $macro_pins {
    set inputs {}
    foreach pin [get_pins $macro/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin name] ni {rclk wclk}} { lappend inputs $pin }
    }
    set sums {}
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} continue
        dict for {corner time} [arrivals $start] {
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + $time}]
            if {![dict exists $earliest_times $macro $corner] || $time < [dict get $earliest_times $macro $corner]} {
                dict set earliest_times $macro $corner $time
            }
        }
        incr count
    }
    if {!$count} { lappend misses "no register feeds $macro" ; continue }
    dict for {corner sum} $sums { dict set register_times $macro $corner [expr {$sum / $count}] }
}

# Print the register files. The lead is the registers' mean over the pins'
# mean; the hold lead, which is judged, is the earliest register over the
# later pin.
puts ""
puts "Insertion of each clock pin, the lead of its mean over the registers that feed it, and the hold lead (ps)"
set header [format "%-40s" "register file"]
foreach corner $corners { append header [format " %13s %13s" "rclk $corner" "wclk $corner"] }
foreach corner $corners { append header [format " %13s" "lead $corner"] }
foreach corner $corners { append header [format " %13s" "hold $corner"] }
puts $header
dict for {macro times} $macro_times {
    set line [format "%-40s" [string map {\\ ""} $macro]]
    foreach corner $corners {
        foreach name {rclk wclk} {
            set value [expr {[dict exists $times $name $corner] ? [format %.1f [dict get $times $name $corner]] : "-"}]
            append line [format " %13s" $value]
        }
    }
    set holds {}
    foreach corner $corners {
        set value "-"
        set hold "-"
        if {[dict exists $register_times $macro $corner] && [dict exists $times rclk $corner] && [dict exists $times wclk $corner]} {
            set rclk [dict get $times rclk $corner]
            set wclk [dict get $times wclk $corner]
            set value [format %.1f [expr {[dict get $register_times $macro $corner] - ($rclk + $wclk) / 2}]]
            set lead [expr {[dict get $earliest_times $macro $corner] - max($rclk, $wclk)}]
            set hold [format %.1f $lead]
            if {$lead < [dict get $lead_min $corner]} {
                lappend misses [format "%s: hold lead %.1f ps at %s, under %.1f" \
                    [string map {\\ ""} $macro] $lead $corner [dict get $lead_min $corner]]
            }
        } else {
            lappend misses "[string map {\\ {}} $macro] has no lead at $corner"
        }
        append line [format " %13s" $value]
        lappend holds $hold
    }
    foreach hold $holds { append line [format " %13s" $hold] }
    puts $line
}

# Mean insertion at every register, which the port budgets count from, and at
# the registers on the lane and feature paths, which the neighbours balance to
set port_registers {}
foreach pin [get_fanout -from [get_ports {lane_valid[*] lane_data[*]}] -endpoints_only -flat] {
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
    dict set port_registers $inst 1
}
foreach pin [get_fanin -to [get_ports {lane_ready feature_valid feature_data[*]}] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
        set inst [get_property $pin full_name]
        dict set port_registers [string range $inst 0 [expr {[string last / $inst] - 1}]] 1
    }
}
set sums {}
foreach pin $flop_pins {
    set name [get_full_name $pin]
    set port [dict exists $port_registers [string range $name 0 [expr {[string last / $name] - 1}]]]
    dict for {corner time} [arrivals $pin] {
        dict lappend sums $corner,all $time
        if {$port} { dict lappend sums $corner,port $time }
    }
}
puts ""
puts "Mean insertion at the registers (ps)"
puts [format "%-8s %14s %14s %10s" corner "all registers" "port registers" "ports"]
foreach corner $corners {
    if {![dict exists $sums $corner,all] || ![dict exists $sums $corner,port]} {
        lappend misses "no register arrivals at $corner"
        continue
    }
    set all [dict get $sums $corner,all]
    set port [dict get $sums $corner,port]
    puts [format "%-8s %14.1f %14.1f %10d" $corner [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
        [expr {[tcl::mathop::+ {*}$port] / [llength $port]}] [llength $port]]
}

# Print each corner and judge the skew over every sink
puts ""
puts [format "%-8s %10s %10s %10s %10s %10s %10s" corner "flop min" "flop max" "flop skew" "all min" "all max" "all skew"]
foreach corner $corners {
    if {![dict exists $flop_lowest $corner]} continue
    set flop_low [lindex [dict get $flop_lowest $corner] 0]
    set flop_high [lindex [dict get $flop_highest $corner] 0]
    set low [expr {min($flop_low, [lindex [dict get $lowest $corner] 0])}]
    set high [expr {max($flop_high, [lindex [dict get $highest $corner] 0])}]
    puts [format "%-8s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $corner $flop_low $flop_high \
        [expr {$flop_high - $flop_low}] $low $high [expr {$high - $low}]]
    if {$high - $low > $skew_limit} { lappend misses [format "skew %.1f ps at %s" [expr {$high - $low}] $corner] }
}
puts ""

if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] { puts "clock_report: $miss" }
    if {[llength $misses] > 20} { puts "clock_report: and [expr {[llength $misses] - 20}] more" }
    fail "[llength $misses] misses"
}
puts "clock_report: passed"
exit 0
