# Spare cells and the wiring over them

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out $::env(ECO_OUT)
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Take each spare gate's outline widened by a little over two M2 tracks, the
# reach within which the held-wire route gives a net's M1 and M2 wiring back
# to the router
set reach [expr {[$block getDbUnitsPerMicron] / 10}]
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_c* $name] || [string match *_tie $name]} continue
    set box [$inst getBBox]
    dict set spares $name [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [dict size $spares] spare cells"

# Bin the outlines by row, so that each shape is tested against its row only
set rows {}
dict for {name entry} $spares {
    lassign $entry master x0 y0 x1 y1
    dict lappend rows $y0 [list $name [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
}
set row_height [expr {[lindex $entry 4] - [lindex $entry 2]}]
proc covered {x0 y0 x1 y1} {
    global rows row_height
    set found {}
    dict for {row_y boxes} $rows {
        if {$y1 < $row_y - $row_height || $y0 > $row_y + 2 * $row_height} continue
        foreach box $boxes {
            lassign $box name bx0 by0 bx1 by1
            if {min($x1, $bx1) > max($x0, $bx0) && min($y1, $by1) > max($y0, $by0)} { lappend found $name }
        }
    }
    return $found
}

# Find the M1 and M2 wiring and the vias from those layers over each spare,
# and the RECT patches that the path walk leaves out
set patches {}
set channel [open $out/r2_patches.txt]
while {[gets $channel line] >= 0} {
    lassign $line name layer x0 y0 x1 y1
    if {$layer in {M1 M2}} { dict lappend patches $name [list $x0 $y0 $x1 $y1] }
}
close $channel
set cover {}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    set walk [odb::new_dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set low [[$via getBottomLayer] getName]
            } else {
                set low [[$shape getTechLayer] getName]
            }
            if {$low in {M1 M2}} { lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
        }
    }
    odb::delete_dbWirePathItr $walk
    if {[dict exists $patches [$net getName]]} { lappend boxes {*}[dict get $patches [$net getName]] }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach box $boxes {
        foreach name [covered {*}$box] { dict set cover $name [$net getName] $clock }
    }
}

# Write one line a spare: name, master, outline, then each covering net
# with 1 for a clock net
set channel [open $out/spare_cover.txt w]
set clocked 0
dict for {name entry} $spares {
    set nets {}
    if {[dict exists $cover $name]} {
        dict for {net clock} [dict get $cover $name] {
            lappend nets $net $clock
            if {$clock} { incr clocked }
        }
    }
    puts $channel [concat $name $entry $nets]
}
close $channel
puts "spares: wrote $out/spare_cover.txt, $clocked clock nets over spare cells"
