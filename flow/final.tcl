# Final views

source [file join [file dirname [info script]] settings.tcl]
set source [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "$build_dir/5_2_route.odb"}]
open_stage $source

# Write the database, DEF and netlist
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
