# Spare-cell census

set database [expr {[info exists ::env(SFE_DB)] ? $::env(SFE_DB) : "build/r2/6_final.odb"}]
set output [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "build/r2/reports/spare_census.rpt"}]
set reach_limit [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : 20.0}]
set clock_port clk
set passed 0
set failed 0
set lines {}

# Print a line and keep it for the report
proc say {text} {
    global lines
    puts $text
    lappend lines $text
}

# Give the verdict of one check, with its misses
proc verdict {name misses detail} {
    global passed failed
    if {[llength $misses]} {
        say "FAIL $name: [llength $misses] misses; $detail"
        foreach miss [lrange $misses 0 19] { say "  miss: $miss" }
        if {[llength $misses] > 20} { say "  ... and [expr {[llength $misses] - 20}] more" }
        incr failed
    } else {
        say "PASS $name: $detail"
        incr passed
    }
}

# Write the report and leave
proc finish {} {
    global lines output passed failed
    say "$passed passed, $failed failed"
    file mkdir [file dirname $output]
    set channel [open $output w]
    puts $channel [join $lines \n]
    close $channel
    puts "spare_census: wrote $output"
    exit [expr {$failed > 0}]
}

proc um {value} { return [expr {$value / double($::dbu)}] }

say "spare_census: reading $database"
if {![file readable $database]} {
    verdict database [list "cannot read $database"] "no layout"
    finish
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Roles of a cluster and their masters
set roles {
    inv0 INVx2_ASAP7_75t_L   inv1 INVx2_ASAP7_75t_L
    buf0 BUFx2_ASAP7_75t_L   buf1 BUFx4_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L  nor2 NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L  oai22 OAI22x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    dff0 DFFHQNx1_ASAP7_75t_L  dff1 DFFHQNx1_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
}

# Find the spares
set clusters {}
set spares {}
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_c* $name]} continue
    if {![regexp {^spare_c([0-9]+)_([a-z0-9]+)$} $name -> cluster role] || ![dict exists $roles $role]} {
        lappend strays $name
        continue
    }
    set cluster [scan $cluster %d]
    dict set clusters $cluster $role $inst
    lappend spares [list $inst $cluster $role]
}
say "spare_census: [llength $spares] spare cells in [dict size $clusters] clusters"

# Read the spares that a metal-only change has taken, with the net of each
# pin, from its assignment list
set used {}
if {[info exists ::env(SPARE_USED)]} {
    if {![file readable $::env(SPARE_USED)]} {
        verdict used [list "cannot read $::env(SPARE_USED)"] "no assignment"
        finish
    }
    set channel [open $::env(SPARE_USED)]
    while {[gets $channel line] >= 0} {
        if {![string match spare_c* $line]} continue
        set pins {}
        foreach pair [lrange $line 6 end] {
            lassign [split $pair =] pin net
            dict set pins $pin $net
        }
        dict set used [lindex $line 0] [list [lindex $line 1] $pins]
    }
    close $channel
    if {![dict size $used]} {
        verdict used [list "no spare in $::env(SPARE_USED)"] "empty assignment"
        finish
    }
    say "spare_census: [dict size $used] spares in use from $::env(SPARE_USED)"
}
if {![llength $spares]} {
    verdict census [list "no spare cell (spare_c<k>_<role>) in $database"] "nothing to count"
    foreach name {placement ties outputs scan clock reach} {
        verdict $name [list "no spare cell to check"] "not run"
    }
    finish
}

# Count by master and by cluster
set misses {}
foreach name $strays { lappend misses "$name is not a spare role" }
set by_master {}
foreach entry $spares {
    lassign $entry inst cluster role
    set master [[$inst getMaster] getName]
    dict incr by_master $master
    if {$master ne [dict get $roles $role]} {
        lappend misses "[$inst getName] is $master, not [dict get $roles $role]"
    }
}
set ids [lsort -integer [dict keys $clusters]]
for {set id [lindex $ids 0]} {$id <= [lindex $ids end]} {incr id} {
    if {![dict exists $clusters $id]} {
        lappend misses "cluster $id is missing"
        continue
    }
    set absent {}
    foreach role [dict keys $roles] {
        if {![dict exists $clusters $id $role]} { lappend absent $role }
    }
    if {[llength $absent]} { lappend misses "cluster $id lacks [join $absent {, }]" }
}
if {[info exists ::env(SPARE_CLUSTERS)] && [dict size $clusters] != $::env(SPARE_CLUSTERS)} {
    lappend misses "[dict size $clusters] clusters, not $::env(SPARE_CLUSTERS)"
}
set used_by_master {}
dict for {name entry} $used { dict incr used_by_master [lindex $entry 0] }
foreach master [lsort [dict keys $by_master]] {
    set taken [expr {[dict exists $used_by_master $master] ? [dict get $used_by_master $master] : 0}]
    say [format "  %-24s %5d  used %3d  free %5d" $master [dict get $by_master $master] $taken \
        [expr {[dict get $by_master $master] - $taken}]]
}
set complete 0
foreach id $ids {
    set size [dict size [dict get $clusters $id]]
    if {$size == [dict size $roles]} { incr complete }
    set x 0.0
    set y 0.0
    dict for {role inst} [dict get $clusters $id] {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $size}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $size}]
    }
    set taken [llength [lmap name [dict keys $used] { expr {[string match spare_c${id}_* $name] ? $name : [continue]} }]]
    lappend cluster_lines [format "  cluster %3d  %2d cells  %2d used  centre (%.3f, %.3f) um" $id $size $taken [um $x] [um $y]]
}
verdict census $misses "[dict size $clusters] clusters (c[lindex $ids 0] to c[lindex $ids end]), $complete complete, [llength $spares] cells"

# Check the placement status
set misses {}
foreach entry $spares {
    set inst [lindex $entry 0]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED FIXED}} { lappend misses "[$inst getName] is $status" }
}
verdict placement $misses "every spare is FIRM, LOCKED or FIXED"

# Check that every supply pin is on the supply net of its kind
set misses {}
foreach entry $spares {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        } elseif {[$net getSigType] ne $type} {
            lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
        }
    }
}
verdict supply $misses "every supply pin of a spare is on its supply net"

# Check that every used spare is connected as its assignment lists
if {[dict size $used]} {
    set misses {}
    dict for {name entry} $used {
        lassign $entry master pins
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend misses "$name is not in the layout"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} { lappend misses "$name is [[$inst getMaster] getName], not $master" }
        dict for {pin net_name} $pins {
            set iterm [$inst findITerm $pin]
            set on [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
            if {$on ne $net_name} { lappend misses "$name/$pin is on $on, not $net_name" }
        }
    }
    verdict used $misses "[dict size $used] used spares connected as listed"
}

# Check the tie nets and data inputs
set misses {}
foreach id $ids {
    set tie_name "spare_c${id}_low"
    set tie_net [$block findNet $tie_name]
    if {$tie_net eq "NULL"} {
        lappend misses "cluster $id has no net $tie_name"
    } else {
        foreach term [$tie_net getBTerms] { lappend misses "$tie_name reaches port [$term getName]" }
        foreach iterm [$tie_net getITerms] {
            set owner [[$iterm getInst] getName]
            set pin [[$iterm getMTerm] getName]
            set data [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"}]
            if {![regexp "^spare_c${id}_(\[a-z0-9\]+)\$" $owner -> role] || ![dict exists $roles $role]} {
                lappend misses "$tie_name reaches $owner/$pin, outside cluster $id"
            } elseif {$role eq "tie" && $pin ne "L" || $role ne "tie" && !$data} {
                lappend misses "$tie_name reaches $owner/$pin, not a data input"
            }
        }
    }
    dict for {role inst} [dict get $clusters $id] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$role eq "tie" && $pin eq "L" && $on ne $tie_name} {
                lappend misses "[$inst getName]/L is on $on, not $tie_name"
            } elseif {$role ne "tie" && [$iterm isInputSignal] && $on ne $tie_name
                      && !([dict exists $used [$inst getName]]
                           && [dict exists [lindex [dict get $used [$inst getName]] 1] $pin])} {
                lappend misses "[$inst getName]/$pin is on $on, not $tie_name"
            }
        }
    }
}
verdict ties $misses "every data input but the used ones is on its own cluster's tie net, and nothing else is"

# Check that no spare output has a load
set misses {}
foreach entry $spares {
    lassign $entry inst cluster role
    if {$role eq "tie" || [dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [lmap term [$net getBTerms] {$term getName}]
        foreach other [$net getITerms] {
            if {$other eq $iterm || [$other getSigType] ne "SIGNAL"} continue
            if {[$other isInputSignal] || [$other getIoType] eq "INOUT"} {
                lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
            }
        }
        if {[llength $loads]} {
            lappend misses "[$inst getName]/[[$iterm getMTerm] getName] drives [join [lrange $loads 0 2] {, }]"
        }
    }
}
verdict outputs $misses "no unused spare output drives a load"

# Collect the scan-chain nets
# Walk back from every scan input and scan_out port through buffers and
# inverters to the flip-flop or port that drives the link, so that hold
# buffers on the links are included. The spares' own scan inputs are left
# out, because a spare scan cell would otherwise pull in its tie net.
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}
set sinks {}
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} continue
    set net [net_of $inst SI]
    if {$net ne "NULL"} { lappend sinks $net }
}
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]] && [$term getNet] ne "NULL"} { lappend sinks [$term getNet] }
}
set scan_nets {}
foreach net $sinks {
    while {$net ne "NULL" && ![dict exists $scan_nets [$net getName]]} {
        dict set scan_nets [$net getName] 1
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} { set next [$input getNet] }
            }
        }
        set net $next
    }
}

# Check that no spare flip-flop is a scan cell
set misses {}
set flops 0
foreach entry $spares {
    lassign $entry inst cluster role
    if {![string match dff* $role]} continue
    incr flops
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { lappend misses "[$inst getName] is a scan cell ($master)" }
    foreach pin {SI SE} {
        set net [net_of $inst $pin]
        if {$net ne "NULL"} { lappend misses "[$inst getName]/$pin is on [$net getName]" }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $scan_nets [$net getName]]} {
            lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is on scan net [$net getName]"
        }
    }
}
verdict scan $misses "$flops spare flip-flops off [dict size $scan_nets] scan-chain nets"

# Check that each spare flip-flop is clocked from clk
# Walk back through buffers, inverters and clock gates to the port.
proc clock_source {net} {
    global clock_port
    set path {}
    while {[llength $path] < 64} {
        if {$net eq "NULL"} { return "an unconnected pin after [join $path { < }]" }
        lappend path [$net getName]
        foreach term [$net getBTerms] {
            if {[$term getName] eq $clock_port} { return "" }
            return "port [$term getName]"
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "undriven net [$net getName]" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [net_of $inst CLK]
        } elseif {[is_buffer $inst]} {
            set net "NULL"
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { set net [$input getNet] }
            }
        } else {
            return "[$inst getName] ($master), not a buffer, inverter or clock gate"
        }
    }
    return "no port within 64 stages"
}
set misses {}
foreach entry $spares {
    lassign $entry inst cluster role
    if {![string match dff* $role]} continue
    set net [net_of $inst CLK]
    if {$net eq "NULL"} {
        lappend misses "[$inst getName]/CLK is unconnected"
        continue
    }
    set source [clock_source $net]
    if {$source ne ""} { lappend misses "[$inst getName]/CLK on [$net getName] reaches $source" }
}
verdict clock $misses "every spare flip-flop is clocked from $clock_port"

# Bin the spare centres by 10 um
set bin [expr {10 * $dbu}]
set bins {}
foreach entry $spares {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y [$inst getName]]
}
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy]) / $bin + 1}]

# Find the nearest spare to a point, ring by ring
proc nearest {x y} {
    global bins bin span
    set column [expr {$x / $bin}]
    set line [expr {$y / $bin}]
    set best_square inf
    set best_name ""
    for {set ring 0} {$ring <= $span} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
            for {set j [expr {$line - $ring}]} {$j <= $line + $ring} {incr j $step} {
                if {![dict exists $bins "$i,$j"]} continue
                foreach spare [dict get $bins "$i,$j"] {
                    lassign $spare sx sy name
                    set square [expr {double($sx - $x) ** 2 + double($sy - $y) ** 2}]
                    if {$square < $best_square} {
                        set best_square $square
                        set best_name $name
                    }
                }
            }
        }
        if {$best_square <= double($ring * $bin) ** 2} break
    }
    return [list [expr {sqrt($best_square)}] $best_name]
}

# Sample the rows every micron
set worst -1
set samples 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set count [expr {max(1, int(ceil(double([$box dx]) / $dbu)))}]
    for {set i 0} {$i <= $count} {incr i} {
        set x [expr {[$box xMin] + $i * [$box dx] / $count}]
        lassign [nearest $x $y] distance name
        incr samples
        if {$distance > $worst} {
            set worst $distance
            set worst_point [list $x $y $name]
        }
    }
}
lassign $worst_point x y name
set detail [format "farthest row point (%.3f, %.3f) um is %.2f um from %s, limit %.1f um, %d samples" \
    [um $x] [um $y] [um $worst] $name $reach_limit $samples]
if {[um $worst] > $reach_limit} {
    verdict reach [list [format "%.2f um from the nearest spare" [um $worst]]] $detail
} else {
    verdict reach {} $detail
}

lappend lines "" "Spares by cluster" {*}$cluster_lines
finish
