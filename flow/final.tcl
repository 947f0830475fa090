# Final views

source [file join [file dirname [info script]] settings.tcl]
set source [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "$build_dir/5_2_route.odb"}]
open_stage $source 1 {slow typical fast}
set ::clock_tree_built 1
read_flow_constraints

# Write the database, DEF and netlist ahead of extraction, which drops the
# router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "final: wrote $build_dir/6_final.odb, 6_final.def and 6_final.v"

# Stream the DEF with the cells' layouts. The technology file lists its LEFs
# relative to the DEF's folder, so it is made for this folder. The register
# file has no layout and stays an empty cell.
set klayout_tech $build_dir/6_final.lyt
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $flow_home/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $klayout_tech \
    --lef-files $tech_lef {*}$cell_lefs $macro_lef --reference-dir $build_dir
set cell_layouts {}
foreach flavour $vt_flavours { lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }
set ::env(GDS_ALLOW_EMPTY) "fake.*"
exec klayout -zz -rd design_name=sfe -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $cell_layouts] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$klayout_tech -rd layer_map= \
    -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
puts "final: wrote $build_dir/6_final.gds"

# Extract at every corner from the one rule set of the kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow typical fast} { read_spef -corner $corner $build_dir/6_final.spef }

# Report timing, with hold at every corner
set prefix $report_dir/6_final
tee -file $prefix.timing.rpt -quiet {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 1
}
foreach corner {slow typical fast} {
    tee -file $prefix.timing.rpt -append -quiet [list \
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1]
}
tee -file $prefix.timing.rpt -append -quiet { report_wns -max -digits 1 }
tee -file $prefix.timing.rpt -append -quiet { report_tns -max -digits 1 }
tee -file $prefix.timing.rpt -append -quiet { report_worst_slack -min -digits 1 }
tee -file $prefix.timing.rpt -append -quiet { report_check_types -max_slew -max_capacitance -violators }
tee -file $prefix.area.rpt -quiet { report_design_area }
puts [format "6_final: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
