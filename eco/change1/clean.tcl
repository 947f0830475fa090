# Spacing clean-up of the change 1 wiring

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out $::env(ECO_OUT)
set round $::env(ECO_ROUND)

proc read_list {file} {
    set channel [open $file]
    set names [split [read -nonewline $channel] \n]
    close $channel
    return [lsearch -all -inline -not -exact $names {}]
}
proc write_list {file items} {
    set channel [open $file w]
    if {[llength $items]} { puts $channel [join $items \n] }
    close $channel
}

# Read a rule check report back. Each marker is its type, layer, box in
# database units and source nets.
proc read_markers {block report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set units [$block getDbUnitsPerMicron]
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set markers {}
    foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
        set nets {}
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
        }
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
        lappend markers [list $type $layer {*}$box [lsort -unique $nets]]
    }
    set entries [regexp -all {violation type:} $text]
    if {[llength $markers] != $entries} {
        error "change1: read [llength $markers] of $entries markers in $report"
    }
    return $markers
}

# Run the router's own rule check over the die
proc check_spacing {block report} {
    drt::check_drc -output_file $report -marker_name change1
    set markers [read_markers $block $report]
    set count [[$block findMarkerCategory change1] getMarkerCount]
    if {[llength $markers] != $count} { error "change1: $report lists [llength $markers] of $count markers" }
    return $markers
}

# Take the start database's markers as the reference, because sign-off's
# routing check passed on that database with them
if {$round eq "start"} {
    read_db $::env(ECO_START)
    set block [ord::get_db_block]
    set markers [check_spacing $block $out/start_drc.rpt]
    puts "change1: [llength $markers] markers on the start database, listed in $out/start_drc.rpt"
    exit
}

read_db $out/$::env(ECO_PREVIOUS)_routed.odb
set block [ord::get_db_block]
set markers [check_spacing $block $out/${round}_drc.rpt]
set known {}
foreach marker [read_markers $block $out/start_drc.rpt] { dict set known [lrange $marker 0 5] 1 }
set new {}
foreach marker $markers {
    if {![dict exists $known [lrange $marker 0 5]]} { lappend new $marker }
}
puts "change1: $round check, [llength $markers] markers, [llength $new] of them not on the start database"

# List what the last round left
if {$round eq "last"} {
    write_list $out/clean_markers.txt [lmap marker $new {
        lassign $marker type layer x0 y0 x1 y1 nets
        format "%s on %s at %.3f %.3f um: %s" $type $layer [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [join $nets { and }]
    }]
    puts "change1: [llength $new] markers not on the start database are left, listed in $out/clean_markers.txt"
    exit
}

# Route again the nets of the new markers that the earlier rounds routed.
# Against the held special shapes the scratch router still leaves a few
# corner and end-of-line misses that it does not report, so each new marker
# on M3 and above also gets a keep-out on its layer that the next route
# avoids. In a trial, keep-outs on M2, the layer that reaches the cells'
# pins, left shorts and end-of-line misses that the router did not clear,
# so both signal nets of an M2 marker are routed again instead.
set routed {}
foreach earlier $::env(ECO_EARLIER) {
    foreach name [read_list $out/${earlier}_rerouted_nets.txt] { dict set routed $name 1 }
}
proc signal_nets {block names} {
    lmap name $names {
        set net [$block findNet $name]
        expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" ? $name : [continue]}
    }
}
set freed {}
set held_only {}
set keepouts [expr {[file exists $out/$::env(ECO_PREVIOUS)_keepouts.txt] ? [read_list $out/$::env(ECO_PREVIOUS)_keepouts.txt] : {}}]
set margin [expr {[$block getDbUnitsPerMicron] / 100}]
foreach marker $new {
    lassign $marker type layer x0 y0 x1 y1 nets
    set owners [lmap name $nets { expr {[dict exists $routed $name] ? $name : [continue]} }]
    if {![llength $owners]} {
        lappend held_only "$type on $layer at [format {%.3f %.3f} [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]]: $nets"
        set owners [signal_nets $block $nets]
    }
    if {$layer eq "M2"} {
        set owners [signal_nets $block $nets]
    } else {
        lappend keepouts [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    foreach name $owners { dict set freed $name 1 }
}
foreach line $held_only { puts "change1: marker between held nets alone, $line" }

# Destroy the freed nets' wires and write the round
foreach name [dict keys $freed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "change1: net $name of a marker is not in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $out/${round}_placed.def
write_list $out/${round}_changed_nets.txt [dict keys $freed]
write_list $out/${round}_keepouts.txt [lsort -unique $keepouts]
foreach file {logic_added cells_moved} { write_list $out/${round}_$file.txt {} }
puts "change1: $round round, [dict size $freed] nets to route again, [llength [lsort -unique $keepouts]] keep-outs"
