# Scan chains

source [file join [file dirname [info script]] settings.tcl]
open_stage $build_dir/3_1_gpl.odb
set block [ord::get_db_block]

# Collect the scan flops with their positions
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} { error "chains: only $count scan flops" }

# Net of a port, made when the port has none
proc port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "chains: no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Net on an output pin, made when the pin drives nothing
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Remove a net that nothing reads, with the cells that drive only it, and so on
# back through their inputs. The old tie and port buffer of scan_out[i] would
# otherwise keep driving a net of the port's name, which a written netlist
# joins to the port.
proc remove_dead_cone {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        puts "chains: removing [$inst getName], which drove only the old scan output"
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dead_cone $input }
    }
}

# Cut the flops into bands of equal count from south to north, and run each
# chain from west to east through its band, so that chain i starts near the
# scan inputs and ends near the scan outputs
set by_height [lsort -integer -index 2 $flops]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lsort -integer -index 1 [lrange $by_height $first $last]]

    set previous_net [port_net $block "scan_in\[$chain\]"]
    foreach entry $band {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $block [$inst findITerm QN]]
    }

    # Move scan_out[i] off its tie cell onto the last flop's output
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_term getNet]
    if {$tie_net ne "NULL"} { $out_term disconnect }
    $out_term connect $previous_net
    if {$tie_net ne "NULL"} { remove_dead_cone $tie_net }
    lappend lengths [llength $band]
}
puts "chains: $scan_chains chains over $count flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long"

write_db $build_dir/3_2_chains.odb
puts "chains: wrote $build_dir/3_2_chains.odb"
