# Fan-in cones of the changed registers

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set netlist $::env(CONE_NETLIST)
set output $::env(CONE_OUTPUT)
set patterns {u_readout.max_energy* u_readout.max_layer*}

# Read the patched netlist on its own
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_verilog $netlist
link_design sfe
set block [ord::get_db_block]

proc is_boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

# Walk back from each changed register's data input to registers and ports
set registers {}
set cells {}
set boundary {}
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched || ![[$inst getMaster] isSequential]} continue
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { error "cone: $name has no data net" }
    dict set registers $name [$net getName]
    lappend queue $net
}
if {[dict size $registers] == 0} { error "cone: no register matches $patterns" }

set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} { error "cone: net [$net getName] has no driver" }
        dict set boundary [$net getName] [list port [[lindex $bterms 0] getName]]
        continue
    }
    set inst [$driver getInst]
    if {[is_boundary $inst]} {
        dict set boundary [$net getName] [list pin [$inst getName] [[$driver getMTerm] getName]]
        continue
    }
    if {[dict exists $cells [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
        if {[$iterm isInputSignal]} { lappend queue $pin_net }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# Write the cones as Tcl dictionaries
set channel [open $output w]
puts $channel [list set cone_registers $registers]
puts $channel [list set cone_cells $cells]
puts $channel [list set cone_boundary $boundary]
close $channel
puts "cone: [dict size $registers] registers, [dict size $cells] cells, [dict size $boundary] boundary nets, written to $output"
