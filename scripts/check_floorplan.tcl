# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
set database [expr {[info exists ::env(SFE_DB)] ? $::env(SFE_DB) : "$build_dir/3_3_place.odb"}]
set netlist $build_dir/1_synth.v
set passed 0
set failed 0

# Run one check; a check that stops with an error counts as failed
proc check {name body} {
    global passed failed
    if {[catch {uplevel 1 $body} detail]} {
        puts "FAIL $name: $detail"
        incr failed
    } else {
        puts "PASS $name: $detail"
        incr passed
    }
}

proc um {value} { return [expr {$value / double($::dbu)}] }

puts "check_floorplan: reading $database"
if {![file exists $database]} {
    puts "FAIL database: $database is missing"
    puts "0 passed, 1 failed"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Flow settings
check "routing layers" {
    if {$min_routing_layer ne "M2" || $max_routing_layer ne "M7"} {
        error "the flow routes on $min_routing_layer to $max_routing_layer, not M2 to M7"
    }
    format "M2 to M7"
}

# Die shape
check "aspect ratio" {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    if {abs($ratio / 1.6 - 1) > 0.02} { error [format "die is %.3f:1, not 1.6:1 within 2%%" $ratio] }
    format "die %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio
}

# Outline fixed at the RTL freeze
check "frozen outline" {
    set frozen {0 0 240192 150120 4968 3240 235278 146880}
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    if {[$block getDbUnitsPerMicron] != 1000 || $outline ne $frozen} {
        error "die and core are {$outline} nm, not the frozen {$frozen}"
    }
    format "die 240.192 x 150.120 um, core 230.310 x 143.640 um at (4.968, 3.240)"
}

# Starting utilization from the synthesized netlist
check "starting utilization" {
    set areas {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            dict set areas [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set area 0.0
    set instances 0
    foreach {line cell} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
        if {![dict exists $areas $cell]} continue
        set area [expr {$area + [dict get $areas $cell]}]
        incr instances
    }
    if {$instances == 0} { error "no cells found in $netlist" }
    set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    if {abs($utilization - 52.0) > 2.0} { error [format "%.1f%% over the core, not 52 +- 2" $utilization] }
    format "%d instances, %.1f um2, %.1f%% of the core" $instances $area $utilization
}

# Macros by bank and half
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_regfile_([ab])\.u_macro$} [$inst getName] -> bank half]} {
        dict set macros $bank $half $inst
    }
}

check "macro count" {
    set found 0
    dict for {bank halves} $macros { incr found [dict size $halves] }
    if {$found != 16 || [dict size $macros] != 8} { error "found $found of the 16 register-file macros" }
    format "16 macros in 8 banks"
}

# Centre of a macro pin, in microns
proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

check "macro rows" {
    for {set bank 0} {$bank < 8} {incr bank} {
        foreach half {a b} {
            set box [[dict get $macros $bank $half] getBBox]
            if {$bank < 4 && [$box yMax] != [$core yMax]} { error "bank $bank $half is not flush with the north core edge" }
            if {$bank >= 4 && [$box yMin] != [$core yMin]} { error "bank $bank $half is not flush with the south core edge" }
            if {$bank < 4} {
                set below [[dict get $macros [expr {$bank + 4}] $half] getBBox]
                if {[$below xMin] != [$box xMin]} { error "bank [expr {$bank + 4}] $half is not below bank $bank" }
            }
        }
    }
    format "banks 0 to 3 flush north, 4 to 7 flush south, bank b above b+4"
}

check "macro orientation" {
    set expected {north {a MY b R0} south {a R180 b MX}}
    dict for {bank halves} $macros {
        set row [expr {$bank < 4 ? "north" : "south"}]
        dict for {half inst} $halves {
            if {[$inst getOrient] ne [dict get $expected $row $half]} {
                error "bank $bank $half is [$inst getOrient], not [dict get $expected $row $half]"
            }
        }
    }
    format "north MY and R0, south R180 and MX"
}

check "macro pin edges" {
    set narrowest 1e9
    dict for {bank halves} $macros {
        set a [dict get $halves a]
        set b [dict get $halves b]
        set a_box [$a getBBox]
        set b_box [$b getBBox]
        lassign [pin_centre $a rclk] a_x
        lassign [pin_centre $b rclk] b_x
        if {abs($a_x - [um [$a_box xMax]]) > 0.1} { error "bank $bank a has its pins away from the channel" }
        if {abs($b_x - [um [$b_box xMin]]) > 0.1} { error "bank $bank b has its pins away from the channel" }
        set narrowest [expr {min($narrowest, [um [expr {[$b_box xMin] - [$a_box xMax]}]])}]

        # Read data next to the middle band
        foreach inst [list $a $b] {
            lassign [pin_centre $inst {rdata_out[0]}] x y
            set box [$inst getBBox]
            set near [expr {$bank < 4 ? [um [$box yMin]] : [um [$box yMax]]}]
            if {abs($y - $near) > 9.2} { error "bank $bank [$inst getName] has its read data away from the middle band" }
        }
    }
    if {$narrowest < 16.0} { error [format "a bank channel is %.2f um wide, under 16" $narrowest] }
    format "pins face the bank channels, narrowest %.2f um, read data towards the middle band" $narrowest
}

check "banks back to back" {
    foreach start {0 4} {
        for {set bank $start} {$bank < $start + 3} {incr bank} {
            set east [[dict get $macros $bank b] getBBox]
            set west [[dict get $macros [expr {$bank + 1}] a] getBBox]
            if {[$east xMax] != [$west xMin]} { error "banks $bank and [expr {$bank + 1}] do not abut" }
        }
    }
    format "neighbouring banks abut"
}

check "halos" {
    set halo [expr {round($macro_halo * $dbu)}]
    set zones {}
    dict for {bank halves} $macros {
        dict for {half inst} $halves {
            set box [$inst getBBox]
            lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set intruders 0
    set example ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr intruders
                set example [$inst getName]
                break
            }
        }
    }
    if {$intruders} { error "$intruders cells inside a macro halo, such as $example" }
    format "no cell within %.1f um of a macro" $macro_halo
}

# Port positions
proc port_centre {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set box [$term getBBox]
    if {[$box xMin] == 0 && [$box xMax] == 0} { error "port $name is not placed" }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_side {name} {
    lassign [port_centre $name] x y
    set die $::die
    if {$x <= [$die xMin] + 500} { return west }
    if {$x >= [$die xMax] - 500} { return east }
    if {$y <= [$die yMin] + 500} { return south }
    if {$y >= [$die yMax] - 500} { return north }
    return inside
}

check "west pins" {
    set fields {}
    set controls {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set field {}
        for {set bit 0} {$bit < 38} {incr bit} { lappend field "lane_data\[[expr {41 * $lane + $bit}]\]" }
        lappend fields $field
        set control [list "lane_valid\[$lane\]"]
        for {set bit 38} {$bit < 41} {incr bit} { lappend control "lane_data\[[expr {41 * $lane + $bit}]\]" }
        lappend controls $control
    }
    set order [concat [lindex $fields 0] [lindex $fields 1] [lindex $controls 0] [lindex $controls 1] \
        lane_ready [lindex $controls 2] [lindex $controls 3] [lindex $fields 2] [lindex $fields 3]]
    set previous 1e12
    foreach name $order {
        if {[port_side $name] ne "west"} { error "$name is on the [port_side $name] edge" }
        set y [lindex [port_centre $name] 1]
        if {$y >= $previous} { error "$name is out of order" }
        set previous $y
    }
    set top [lindex [port_centre [lindex $order 0]] 1]
    set bottom [lindex [port_centre [lindex $order end]] 1]
    set ready [lindex [port_centre lane_ready] 1]
    if {abs($ready - ($top + $bottom) / 2.0) > 1000} { error "lane_ready is not central" }

    # Valid and type pins within 10 um of lane_ready
    set spread 0
    foreach name [concat {*}$controls] {
        set spread [expr {max($spread, abs([lindex [port_centre $name] 1] - $ready))}]
    }
    if {$spread > 10 * $::dbu} { error [format "a valid or type pin lies %.1f um from lane_ready" [expr {$spread / double($::dbu)}]] }
    format "%d lane pins in order, valid and type pins within %.1f um of the central lane_ready" \
        [llength $order] [expr {$spread / double($::dbu)}]
}

check "east pins" {
    set order [list feature_valid]
    for {set bit 0} {$bit < 72} {incr bit} { lappend order "feature_data\[$bit\]" }
    set previous 1e12
    foreach name $order {
        if {[port_side $name] ne "east"} { error "$name is on the [port_side $name] edge" }
        set y [lindex [port_centre $name] 1]
        if {$y >= $previous} { error "$name is out of bit order" }
        set previous $y
    }
    format "feature_valid then feature_data in bit order from the north"
}

check "south pins" {
    set rows_x0 [[dict get $macros 0 a] getBBox]
    set rows_x0 [$rows_x0 xMin]
    set rows_x1 [[[dict get $macros 3 b] getBBox] xMax]
    set west_names [list rst_n scan_en]
    set east_names {}
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend west_names "scan_in\[$chain\]"
        lappend east_names "scan_out\[$chain\]"
    }
    foreach name [concat $west_names $east_names clk] {
        if {[port_side $name] ne "south"} { error "$name is on the [port_side $name] edge" }
    }
    foreach name $west_names {
        if {[lindex [port_centre $name] 0] >= $rows_x0} { error "$name is not in the west part" }
    }
    foreach name $east_names {
        if {[lindex [port_centre $name] 0] <= $rows_x1} { error "$name is not in the east part" }
    }

    # clk at the mouth of the channel nearest the die's centre
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set nearest ""
    for {set bank 4} {$bank < 8} {incr bank} {
        set x0 [[[dict get $macros $bank a] getBBox] xMax]
        set x1 [[[dict get $macros $bank b] getBBox] xMin]
        if {$nearest eq "" || abs(($x0 + $x1) / 2.0 - $centre) < abs([lindex $nearest 2] - $centre)} {
            set nearest [list $x0 $x1 [expr {($x0 + $x1) / 2.0}] $bank]
        }
    }
    lassign $nearest x0 x1 middle bank
    set clock_x [lindex [port_centre clk] 0]
    if {$clock_x < $x0 || $clock_x > $x1} { error "clk is not at the mouth of the channel of bank $bank" }
    format "clk in the channel of bank %d, reset and scan inputs west, scan outputs east" $bank
}

# Scan chains, traced through buffers and inverters from each scan input
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
        foreach term [$current getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} { lappend found [list port [$term getName]] }
        }
    }
    return $found
}

check "scan chains" {
    set visited {}
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set term [$block findBTerm "scan_in\[$chain\]"]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "scan_in\[$chain\] drives nothing" }
        set net [$term getNet]
        set length 0
        while 1 {
            set loads [scan_loads $net]
            set flops [lsearch -all -inline -index 0 $loads flop]
            set ports [lsearch -all -inline -index 0 $loads port]
            if {[llength $flops] > 1} { error "chain $chain forks after $length flops" }
            if {[llength $flops] == 0} {
                if {[lsearch -exact $ports [list port "scan_out\[$chain\]"]] < 0 &&
                    [lsearch -exact $ports [list port "scan_out\\\[$chain\\\]"]] < 0} {
                    error "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
                }
                break
            }
            set inst [lindex $flops 0 1]
            if {[string match u_reset_sync.* [$inst getName]]} { error "chain $chain passes through [$inst getName]" }
            if {[dict exists $visited [$inst getName]]} { error "chain $chain meets [$inst getName] a second time" }
            dict set visited [$inst getName] $chain
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { error "chain $chain stops at [$inst getName]" }
        }
        lappend lengths $length
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { incr scan_flops }
        if {[string match u_reset_sync.* [$inst getName]] && [string match SDF* $master]} {
            error "[$inst getName] is a scan flop"
        }
    }
    if {[dict size $visited] != $scan_flops} { error "[dict size $visited] of $scan_flops scan flops are on a chain" }
    format "16 chains over %d flops, %d to %d long, synchronizer off the chains" $scan_flops \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
