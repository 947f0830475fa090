# Routing of the changed nets beside held wiring

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out $::env(ECO_OUT)
set round $::env(ECO_ROUND)

# Read the placed patch from its DEF, since a scratch session read from the
# database crashes once nets are made special
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $out/${round}_placed.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc read_list {file} {
    set channel [open $file]
    set names [split [read -nonewline $channel] \n]
    close $channel
    return $names
}
set changed {}
foreach name [read_list $out/${round}_changed_nets.txt] { dict set changed $name 1 }

# Keep the clean-up rounds' routes off the places of earlier markers
set keepouts 0
if {[file exists $out/${round}_keepouts.txt]} {
    foreach line [read_list $out/${round}_keepouts.txt] {
        lassign $line layer x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
        incr keepouts
    }
}

# Keep the placed round as it is when it changed no net
if {![dict size $changed]} {
    file copy -force $out/${round}_placed.def $out/${round}_routed.def
    close [open $out/${round}_rerouted_nets.txt w]
    puts "change1: $round round changed no net, wrote $out/${round}_routed.def unchanged"
    exit
}

# Read the routing patches (RECT) of every net, which the wire's path
# iterator leaves out. Held without them, the router placed new wires at
# corner and end-of-line spacing from the held wires' outlines alone, and
# 166 such markers stood against the patches in sign-off.
set tech_layers {}
foreach layer [$tech getLayers] { dict set tech_layers [$layer getName] $layer }
set patches {}
set channel [open $out/${round}_patches.txt]
while {[gets $channel line] >= 0} {
    lassign $line name layer x0 y0 x1 y1
    dict lappend patches $name [list $layer $x0 $y0 $x1 $y1]
}
close $channel

# Note the new cells' outlines, widened by a little over two M2 tracks
set reach [expr {[$block getDbUnitsPerMicron] / 10}]
set cell_boxes {}
foreach name [concat [read_list $out/${round}_logic_added.txt] [read_list $out/${round}_cells_moved.txt]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "change1: cell $name of the round is not in the DEF" }
    set box [$inst getBBox]
    lappend cell_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
if {![llength $cell_boxes]} { lappend cell_boxes {0 0 0 0} }
set area [list [tcl::mathfunc::min {*}[lmap box $cell_boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $cell_boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $cell_boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $cell_boxes { lindex $box 3 }]]]
proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# Hold every other routed net: make it special, with its wires and vias as
# special shapes, so that the router keeps them as they are. In the
# release's own session the router stops at scan pins of untouched flops
# (DRT-1231) whenever only the changed nets are routed. A net with M1 or M2
# wires or V1 vias over a new cell is routed again with the changed nets,
# because those wires ran over fill and now block the new cells' pins: held
# in a trial, they left 174 shorts and spacing violations on M2 next to the
# new cells after the router's second pass.
set held 0
set shapes 0
set freed {}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    set blocks_cell 0
    set walk [odb::new_dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set outline [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                lappend boxes [list via $via $x $y]
                set low [[$via getBottomLayer] getName]
            } else {
                lappend boxes [list wire [$shape getTechLayer] {*}$outline]
                set low [[$shape getTechLayer] getName]
            }
            if {!$blocks_cell && $low in {M1 M2} && [boxes_overlap $outline $area]} {
                foreach box $cell_boxes {
                    if {[boxes_overlap $outline $box]} { set blocks_cell 1; break }
                }
            }
        }
    }
    odb::delete_dbWirePathItr $walk
    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            lassign $patch layer x0 y0 x1 y1
            lappend boxes [list wire [dict get $tech_layers $layer] $x0 $y0 $x1 $y1]
            if {!$blocks_cell && $layer in {M1 M2} && [boxes_overlap [list $x0 $y0 $x1 $y1] $area]} {
                foreach box $cell_boxes {
                    if {[boxes_overlap [list $x0 $y0 $x1 $y1] $box]} { set blocks_cell 1; break }
                }
            }
        }
    }
    odb::dbWire_destroy $wire
    if {$blocks_cell} {
        dict set freed [$net getName] 1
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    # Give the shapes a wire type other than NONE. The router reads a special
    # shape of type NONE as a path with extended ends and lengthens it by
    # half its width at both ends. The held wires' line ends then stood 9 nm
    # past their real place, and the router placed new line ends beside them
    # that sign-off found at corner and end-of-line spacing (140 markers).
    foreach box $boxes { odb::dbSBox_create $special {*}[lrange $box 1 end] COREWIRE }
    incr shapes [llength $boxes]
    $net setSpecial
    incr held
}
set channel [open $out/${round}_rerouted_nets.txt w]
puts $channel [join [concat [dict keys $changed] [dict keys $freed]] \n]
close $channel
puts "change1: [dict size $freed] nets over the new cells routed again"
puts "change1: $held nets held with $shapes shapes, [dict size $changed] changed nets to route, $keepouts keep-outs"

# Route the changed nets globally and in detail
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -verbose
detailed_route -output_drc $out/${round}_route.drc.rpt -verbose 1
write_def $out/${round}_routed.def
puts "change1: wrote $out/${round}_routed.def"
