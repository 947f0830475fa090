# Scan flops

source [file join [file dirname [info script]] settings.tcl]
open_stage $build_dir/2_3_taps.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every DFFHQN for the SDFH of the same drive and flavour, except the
# reset synchronizer, and tie its scan enable to scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set flops {}
set kept {}
foreach inst [$block getInsts] {
    if {![string match DFFHQNx* [[$inst getMaster] getName]]} continue
    if {[string match u_reset_sync.* [$inst getName]]} {
        lappend kept [$inst getName]
    } else {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "scan: no scan twin for $master_name" }

    # Replace the instance under its own name, since swapMaster refuses a
    # master with more pins
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
if {[llength $kept] != 2} { error "scan: expected the two synchronizer flops, found $kept" }
puts "scan: $swapped flops swapped to SDFH, kept [join $kept {, }]"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
        error "scan: [$inst getName] is still a [[$inst getMaster] getName]"
    }
}

write_db $build_dir/2_4_scan.odb
puts "scan: wrote $build_dir/2_4_scan.odb"
