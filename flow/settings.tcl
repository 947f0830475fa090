# Flow settings

set build_dir [expr {[info exists ::env(SFE_BUILD)] ? $::env(SFE_BUILD) : "build/sfe"}]
set report_dir $build_dir/reports
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $report_dir

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {L R SL}
set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib

# Corners, slow first. The register file has only its typical view, which
# every corner reads.
set corner_libs {}
foreach {corner tag} {slow SS typical TT fast FF} {
    set libs {}
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour $tag]
        }
    }
    lappend libs $macro_lib
    dict set corner_libs $corner $libs
}
set slow_libs [dict get $corner_libs slow]

# Floorplan
set aspect_ratio 1.6
set target_utilization 0.52
set core_margin 3.24
set macro_halo 2.0
set bank_channel 16.2
set east_region 25.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5

# Cells
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 30
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set scan_chains 16
set place_density 0.65

# Read the database of a stage, with timing views and wire models where asked,
# at the slow corner alone or at the corners named
proc open_stage {odb {timing 0} {corners {}}} {
    global slow_libs corner_libs platform_dir clock_wire_layer min_routing_layer max_routing_layer
    if {$timing && [llength $corners]} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
        }
    } elseif {$timing} {
        foreach lib $slow_libs { read_liberty $lib }
    }
    read_db $odb
    if {$timing} {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer $clock_wire_layer
        set_routing_layers -signal $min_routing_layer-$max_routing_layer \
            -clock $min_routing_layer-$max_routing_layer
        set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
        foreach pattern $::dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
    }
}

# Read the functional constraints with scan_en left free, so that repair also
# sees the shift paths through the scan inputs at the tighter period, and the
# hold of scan_en's own paths to the SE and clock-gate enable pins. Their setup
# is cut here: scan_en changes only between shift and capture, with the
# tester's budget, and the shift mode of sign-off, which leaves scan_en free,
# times its setup and hold from the port at the slow and fast corners.
proc read_flow_constraints {} {
    global flow_dir
    read_sdc $flow_dir/sfe_func.sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
