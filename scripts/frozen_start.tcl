# Frozen start of release 2.0

set database [expr {[info exists ::env(SFE_DB)] ? $::env(SFE_DB) : "build/sfe/6_final.odb"}]
set output [expr {[info exists ::env(FROZEN_DEF)] ? $::env(FROZEN_DEF) : "signoff/sfe_r2.frozen_start.def"}]
if {![file readable $database]} {
    puts "frozen_start: FAILED: cannot read $database"
    exit 1
}
puts "frozen_start: reading $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set orients {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}

# Keep the bottom and top rows
# The DEF has no core statement, so a reader takes the core as the rows'
# bounding box. The rows along the core's lower and upper edges span it.
set rows {}
set left 0x7fffffff
set right -0x7fffffff
set bottom 0x7fffffff
set top -0x7fffffff
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} continue
    if {[$row getDirection] ne "HORIZONTAL"} {
        puts "frozen_start: FAILED: row [$row getName] is not horizontal"
        exit 1
    }
    lassign [$row getOrigin] x y
    lappend rows [list [$row getName] [[$row getSite] getName] $x $y \
        [dict get $orients [$row getOrient]] [$row getSiteCount] [$row getSpacing]]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
}
set frame [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {[list $left $bottom $right $top] ne $frame} {
    puts "frozen_start: FAILED: the edge rows span {$left $bottom $right $top}, not the core {$frame}"
    exit 1
}
set rows [lsort -integer -index 3 [lsort -integer -index 2 $rows]]
puts "frozen_start: core $frame from [llength $rows] of [llength [$block getRows]] rows"

# Keep the macros
# The check reads the start as a netlist, which must hold a cell, so the
# register files go in at their places. Their places are not compared.
set statuses {PLACED PLACED FIRM FIXED LOCKED FIXED FIXED FIXED COVER COVER}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set status [$inst getPlacementStatus]
    if {![dict exists $statuses $status]} {
        puts "frozen_start: FAILED: macro [$inst getName] is not placed ($status)"
        exit 1
    }
    lassign [$inst getLocation] x y
    lappend macros [list [$inst getName] [[$inst getMaster] getName] \
        [dict get $statuses $status] $x $y [dict get $orients [$inst getOrient]]]
}
if {![llength $macros]} {
    puts "frozen_start: FAILED: no macro in $database"
    exit 1
}
puts "frozen_start: [llength $macros] macros"

# Collect the ports, their pins and nets
set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU FEEDTHRU}
set pins {}
set signal_nets {}
set supply_nets {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set net [[$term getNet] getName]
    set use [$term getSigType]
    set special [expr {$use in {POWER GROUND}}]
    if {$special} {
        dict lappend supply_nets $net $name
        dict set supply_uses $net $use
    } else {
        dict lappend signal_nets $net $name
    }
    set ports {}
    foreach pin [$term getBPins] {
        set status [$pin getPlacementStatus]
        if {![dict exists $statuses $status]} {
            puts "frozen_start: FAILED: pin of $name is not placed ($status)"
            exit 1
        }
        set boxes [$pin getBoxes]
        set first [lindex $boxes 0]
        set x [expr {([$first xMin] + [$first xMax]) / 2}]
        set y [expr {([$first yMin] + [$first yMax]) / 2}]
        set shapes {}
        foreach box $boxes {
            lappend shapes [format "+ LAYER %s ( %d %d ) ( %d %d )" [[$box getTechLayer] getName] \
                [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
                [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
        }
        lappend ports [list $shapes [dict get $statuses $status] $x $y]
    }
    if {![llength $ports]} {
        puts "frozen_start: FAILED: $name has no pin"
        exit 1
    }
    lappend pins [list $name $net $special [dict get $directions [$term getIoType]] $use $ports]
}
puts "frozen_start: [llength $pins] ports, [dict size $signal_nets] signal and [dict size $supply_nets] supply nets"

# Fingerprint the database
set digest [lindex [exec sha256sum $database] 0]

# Write the DEF
set channel [open $output w]
puts $channel "# Written by scripts/frozen_start.tcl from release 1.0's final database"
puts $channel "# ([file tail $database], sha256 $digest)."
puts $channel "# Die, core edge rows, macros and pins only. Rerun the script rather than"
puts $channel "# editing this file."
puts $channel "VERSION 5.8 ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DESIGN [$block getName] ;"
puts $channel "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $channel "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
foreach row $rows {
    lassign $row name site x y orient count spacing
    puts $channel "ROW $name $site $x $y $orient DO $count BY 1 STEP $spacing 0 ;"
}

puts $channel "COMPONENTS [llength $macros] ;"
foreach macro $macros {
    lassign $macro name master status x y orient
    puts $channel "    - $name $master + $status ( $x $y ) $orient ;"
}
puts $channel "END COMPONENTS"

puts $channel "PINS [llength $pins] ;"
foreach pin $pins {
    lassign $pin name net special direction use ports
    puts $channel "    - $name + NET $net[expr {$special ? { + SPECIAL} : {}}] + DIRECTION $direction + USE $use"
    foreach port $ports {
        lassign $port shapes status x y
        puts $channel "      + PORT"
        foreach shape $shapes {
            puts $channel "        $shape"
        }
        puts $channel "        + $status ( $x $y ) N"
    }
    puts $channel "      ;"
}
puts $channel "END PINS"

puts $channel "SPECIALNETS [dict size $supply_nets] ;"
dict for {net names} $supply_nets {
    set connections [join [lmap name $names {format "( PIN %s )" $name}]]
    puts $channel "    - $net $connections + USE [dict get $supply_uses $net] ;"
}
puts $channel "END SPECIALNETS"

puts $channel "NETS [dict size $signal_nets] ;"
dict for {net names} $signal_nets {
    puts $channel "    - $net [join [lmap name $names {format "( PIN %s )" $name}]] ;"
}
puts $channel "END NETS"
puts $channel "END DESIGN"
close $channel
puts "frozen_start: wrote $output ([file size $output] bytes)"
