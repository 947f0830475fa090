# Read-back checks of the hand-off views

source [file join [file dirname [info script]] .. flow settings.tcl]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set check $::env(VIEWS_CHECK)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]

# Stop with a failure on any error, so that a check that can't run never passes
proc fail {message} {
    puts "check_views $::check: FAIL: $message"
    exit 1
}

# Fail on a missing input
proc need {path} {
    if {![file exists $path]} { fail "no $path" }
    return $path
}

# Run a script and return what it printed
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

# Read the cell views of a corner and the netlist without physical cells
proc read_netlist {corner} {
    global corner_libs views_dir
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_verilog [need $views_dir/sfe.v]
    link_design sfe
}

# Side and layers of every pin shape, relative to the outline
proc pin_sides {boxes width height} {
    set found {}
    foreach {layer x0 y0 x1 y1} $boxes {
        if {$x0 == 0} {
            set side left
        } elseif {$x1 == $width} {
            set side right
        } elseif {$y0 == 0} {
            set side bottom
        } elseif {$y1 == $height} {
            set side top
        } else {
            set side inside
        }
        lappend found "$layer $side"
    }
    return [lsort -unique $found]
}

# Compare the abstract with the final database: outline, pins, supplies and
# obstructions
proc check_lef {} {
    global tech_lef views_dir build_dir
    read_lef $tech_lef
    read_lef [need $views_dir/sfe.lef]
    set abstract [[ord::get_db] findMaster sfe]
    if {$abstract eq "NULL"} { fail "the LEF has no macro sfe" }

    set final [odb::dbDatabase_create]
    odb::read_db $final [need $build_dir/6_final.odb]
    set block [[$final getChip] getBlock]
    set die [$block getDieArea]
    set width [$die dx]
    set height [$die dy]
    set unit [$block getDbUnitsPerMicron]
    puts [format "check_views lef: outline %.3f x %.3f um in the LEF, %.3f x %.3f um in the database" \
        [expr {double([$abstract getWidth]) / $unit}] [expr {double([$abstract getHeight]) / $unit}] \
        [expr {double($width) / $unit}] [expr {double($height) / $unit}]]
    if {[$abstract getWidth] != $width || [$abstract getHeight] != $height} { fail "outline differs" }

    # Collect the database's pins
    set expected {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [[$box getTechLayer] getName] \
                    [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]
            }
        }
        dict set expected [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] \
            [pin_sides $boxes $width $height] [expr {[llength $boxes] / 5}]]
    }

    # Collect the abstract's pins
    set written {}
    foreach mterm [$abstract getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict set written [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] \
            [pin_sides $boxes $width $height] [expr {[llength $boxes] / 5}]]
    }
    puts "check_views lef: [dict size $written] pins in the LEF, [dict size $expected] in the database"

    # Compare pin by pin
    set misses 0
    set sides {}
    dict for {name facts} $expected {
        if {![dict exists $written $name]} {
            puts "check_views lef: pin $name is missing from the LEF"
            incr misses
            continue
        }
        lassign $facts type direction placement
        if {$type in {POWER GROUND}} {
            lassign [dict get $written $name] lef_type lef_direction lef_placement lef_count
            lassign $facts type direction placement count
            set layers [lsort -unique [lmap shape $placement { lindex $shape 0 }]]
            set lef_layers [lsort -unique [lmap shape $lef_placement { lindex $shape 0 }]]
            puts "check_views lef: supply $name, $lef_type, $lef_count shapes on $lef_layers (database $type, $count on $layers)"
            if {$lef_type ne $type || $lef_count != $count || $lef_layers ne $layers} { incr misses }
            continue
        }
        if {[lrange [dict get $written $name] 0 2] ne [lrange $facts 0 2]} {
            puts "check_views lef: pin $name is [lrange [dict get $written $name] 0 2] in the LEF, [lrange $facts 0 2] in the database"
            incr misses
        }
        dict incr sides [join $placement]
    }
    foreach name [dict keys $written] {
        if {![dict exists $expected $name]} {
            puts "check_views lef: pin $name is in the LEF only"
            incr misses
        }
    }
    dict for {side count} $sides { puts "check_views lef: $count signal pins on $side" }
    foreach supply {VDD VSS} {
        if {![dict exists $written $supply]} { puts "check_views lef: no supply pin $supply"; incr misses }
    }

    # Expect obstructions on M1 to M7 alone
    set blocked {}
    foreach box [$abstract getObstructions] { lappend blocked [[$box getTechLayer] getName] }
    set blocked [lsort -dictionary -unique $blocked]
    puts "check_views lef: obstructions on $blocked"
    if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} { incr misses }

    if {$misses} { fail "$misses differences between the LEF and the database" }
    puts "check_views lef: PASS"
}

# Constraints for the arc comparison. The model sets port delays and derates
# aside while it is written, so the comparison takes the written functional
# constraints without them and without driving cells, keeps the output loads,
# and puts every port at zero delay from clk.
proc arc_constraints {corner} {
    global views_dir report_dir
    set written [open [need $views_dir/sfe_func_$corner.sdc]]
    set text [string map [list "\\\n" ""] [read $written]]
    close $written
    set path $report_dir/check_views_arcs_$corner.sdc
    set channel [open $path w]
    foreach line [split $text \n] {
        if {[lindex [split [string trim $line]] 0] in {current_design set_driving_cell set_timing_derate set_input_delay set_output_delay}} continue
        puts $channel $line
    }
    puts $channel {set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]}
    puts $channel {set_output_delay 0 -clock clk [all_outputs]}
    close $channel
    return $path
}

# Ports whose arcs are compared
set arc_ports {lane_valid[*] lane_data[*] scan_in[*] lane_ready feature_valid feature_data[*] scan_out[*]}

# Setup and hold slack of each compared port, in the session's unit (ps)
proc port_slacks {} {
    set found {}
    foreach port [get_ports $::arc_ports] {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        dict set found [get_full_name $port] [list [get_property $port direction] $setup $hold]
    }
    return $found
}

# Time the flat netlist at the corner and keep its port slacks
proc check_liberty_flat {} {
    global corner views_dir report_dir
    file delete $report_dir/check_views_flat_$corner.txt
    read_netlist $corner
    read_spef [need $views_dir/sfe_$corner.spef]
    read_sdc [arc_constraints $corner]
    set slacks [port_slacks]
    set channel [open $report_dir/check_views_flat_$corner.txt w]
    dict for {name facts} $slacks { puts $channel "$name $facts" }
    close $channel
    puts "check_views liberty_flat: [dict size $slacks] ports timed flat at $corner"
    puts "check_views liberty_flat: PASS"
}

# Time the model in a wrapper with the same constraints and compare port by
# port with the flat netlist
proc check_liberty {} {
    global corner views_dir report_dir build_dir
    set limit [expr {[info exists ::env(ARC_LIMIT)] ? $::env(ARC_LIMIT) : 2.0}]
    set flat {}
    set channel [open [need $report_dir/check_views_flat_$corner.txt]]
    foreach line [split [string trim [read $channel]] \n] { dict set flat [lindex $line 0] [lrange $line 1 end] }
    close $channel

    # Wrap the model in a top with the block's ports
    set header {}
    set netlist [open [need $views_dir/sfe.v]]
    while {[gets $netlist line] >= 0 && ![regexp {^\s*wire} $line]} {
        if {[regexp {^\s*(input|output)\s} $line]} { lappend header $line }
    }
    close $netlist
    set names [lmap line $header { string trimright [lindex $line end] ";" }]
    set top $report_dir/check_views_model_$corner.v
    set channel [open $top w]
    puts $channel "module sfe_model ([join $names {, }]);"
    puts $channel [join $header \n]
    puts $channel " sfe block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_liberty -max [need $views_dir/sfe_$corner.lib]
    read_liberty -min [need $views_dir/sfe_${corner}_early.lib]
    read_verilog $top
    link_design sfe_model
    read_sdc [arc_constraints $corner]
    set model [port_slacks]
    puts "check_views liberty: sfe_$corner.lib (late) and sfe_${corner}_early.lib (early) against the flat netlist at $corner, [dict size $model] ports"

    # Compare setup and hold at every port
    set worst {}
    set misses 0
    dict for {name facts} $flat {
        lassign $facts direction setup hold
        if {![dict exists $model $name]} { puts "check_views liberty: no port $name in the model"; incr misses; continue }
        lassign [dict get $model $name] - model_setup model_hold
        set group [regsub {\[\d+\]$} $name ""]
        foreach {kind value model_value} [list setup $setup $model_setup hold $hold $model_hold] {
            if {![string is double $value] || ![string is double $model_value] || abs($value) > 1e6 || abs($model_value) > 1e6} {
                puts "check_views liberty: $name $kind is $value flat, $model_value in the model"
                incr misses
                continue
            }
            set difference [expr {$model_value - $value}]
            if {![dict exists $worst "$group $kind"] || abs($difference) > abs([lindex [dict get $worst "$group $kind"] 0])} {
                dict set worst "$group $kind" [list $difference $name $value $model_value]
            }
            if {abs($difference) > $limit} { incr misses }
        }
    }
    puts [format "check_views liberty: %-22s %-6s %10s %10s %10s  %s" port check flat model difference worst]
    dict for {key facts} $worst {
        lassign $key group kind
        lassign $facts difference name value model_value
        puts [format "check_views liberty: %-22s %-6s %10.2f %10.2f %10.2f  %s" $group $kind $value $model_value $difference $name]
    }
    set largest [tcl::mathfunc::max {*}[lmap facts [dict values $worst] { expr {abs([lindex $facts 0])} }]]
    puts [format "check_views liberty: worst difference %.2f ps at %s, limit %.1f ps" $largest $corner $limit]
    if {$misses} { fail "$misses port checks differ by more than $limit ps or are missing" }
    puts "check_views liberty: PASS"
}

# Read every corner's parasitics onto the netlist and find every net annotated.
# The clock tree's dummy loads leave their outputs unconnected, and the report
# lists those pins too, so only pins on a net count.
proc check_spef {} {
    global views_dir
    read_netlist slow
    set misses 0
    foreach corner {slow typical fast} {
        read_spef -name $corner [need $views_dir/sfe_$corner.spef]
        set report [captured { report_parasitic_annotation -name $corner -report_unannotated }]
        if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} { fail "no annotation report for $corner" }
        set unannotated {}
        set floating 0
        foreach line [split $report \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} continue
            set pin [get_pins -quiet $name]
            if {$pin ne "" && [$pin net] eq "NULL"} {
                incr floating
            } else {
                lappend unannotated $name
            }
        }
        puts "check_views spef: sfe_$corner.spef, [llength $unannotated] nets unannotated ($listed driver pins listed, $floating of them unconnected outputs)"
        if {[llength $unannotated]} {
            puts "check_views spef: [lrange $unannotated 0 9]"
            incr misses
        }
    }
    if {$misses} { fail "unannotated nets in $misses of 3 SPEF files" }
    puts "check_views spef: PASS"
}

# Lines of a check_setup report, with OpenROAD's and OpenSTA's warning
# prefixes written alike
proc setup_lines {text} {
    set lines {}
    foreach line [split [string trim $text] \n] {
        regsub {^\[WARNING STA-(\d+)\] } $line {Warning \1: } line
        lappend lines $line
    }
    return [lsort $lines]
}

# Count the endpoints that check_setup finds unconstrained. Every line must be
# the count or one of the endpoints it lists, so that an unread report fails.
proc unconstrained_endpoints {} {
    set lines [split [string trim [captured { check_setup -verbose -unconstrained_endpoints }]] \n]
    set count 0
    set listed 0
    foreach line $lines {
        if {$line eq ""} continue
        if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> found]} {
            incr count $found
        } elseif {[regexp {^  \S+$} $line]} {
            incr listed
        } else {
            fail "unread check_setup line: $line"
        }
    }
    if {$listed != $count} { fail "check_setup counts $count unconstrained endpoints and lists $listed" }
    return $count
}

# Read a written SDC onto the netlist without the helper and expect no warning.
# Every endpoint must be timed with the installed cell libraries, and
# check_setup and the worst slacks must match those of the build session.
proc check_sdc {} {
    global corner mode views_dir report_dir
    read_netlist $corner
    read_spef [need $views_dir/sfe_$corner.spef]
    set sdc [need $views_dir/sfe_${mode}_$corner.sdc]
    set text [open $sdc]
    set sources [regexp -all -line {^\s*source\s} [read $text]]
    close $text
    if {$sources} { fail "$sdc still sources a file" }
    set warnings [captured { read_sdc $sdc }]
    if {[string trim $warnings] ne ""} {
        puts [string range $warnings 0 3000]
        fail "warnings reading $sdc"
    }
    puts "check_views sdc: sfe_${mode}_$corner.sdc read without warnings"

    # Run check_setup once, which also propagates the case values
    set found [setup_lines [captured { check_setup -verbose }]]
    set conflicts [llength [lsearch -all -glob $found {Warning 1521: *}]]

    # Count the untimed endpoints
    set endpoints [sta::endpoint_count]
    if {!$endpoints} { fail "no endpoints" }
    set untimed [unconstrained_endpoints]
    puts "check_views sdc: $mode at $corner, $untimed of $endpoints endpoints unconstrained"
    if {$untimed} { fail "$untimed endpoints unconstrained in $mode mode at $corner" }

    # Compare check_setup with the build session's
    set reference [open [need $report_dir/views_${mode}_$corner.check_setup.rpt]]
    set expected [setup_lines [read $reference]]
    close $reference
    puts "check_views sdc: check_setup gives [llength $found] lines, $conflicts of them case value warnings (1521), the build session [llength $expected]"
    if {$found ne $expected} {
        puts [string range [join $found \n] 0 3000]
        fail "check_setup differs from the build session's"
    }

    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set reference [open [need $report_dir/views_${mode}_$corner.slack]]
    set session [dict create {*}[read $reference]]
    close $reference
    puts [format "check_views sdc: %s at %s, setup %.2f ps (build session %.2f), hold %.2f ps (build session %.2f)" \
        $mode $corner $setup [dict get $session setup] $hold [dict get $session hold]]
    if {abs($setup - [dict get $session setup]) > 0.01 || abs($hold - [dict get $session hold]) > 0.01} {
        fail "worst slacks differ from the build session's"
    }
    puts "check_views sdc: PASS"
}

if {[catch {check_$check} message]} { fail $message }
