# Floorplan of release 2.0

source [file join [file dirname [info script]] .. settings.tcl]

# Read the netlist
foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_verilog $build_dir/1_synth.v
link_design sfe
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read release 1.0's die, core and pins from the frozen start. The core is
# the extent of its rows.
set start_def [expr {[info exists ::env(FROZEN_DEF)] ? $::env(FROZEN_DEF) : "signoff/sfe_r2.frozen_start.def"}]
set channel [open $start_def]
set text [read $channel]
close $channel
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
    error "floorplan: no DIEAREA in $start_def"
}
set core_x0 1e12
set core_y0 1e12
set core_x1 -1e12
set core_y1 -1e12
foreach {-> x y orient count step_x} [regexp -all -inline {\nROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0} $text] {
    set core_x0 [expr {min($core_x0, $x)}]
    set core_y0 [expr {min($core_y0, $y)}]
    set core_x1 [expr {max($core_x1, $x + $count * $step_x)}]
    set core_y1 [expr {max($core_y1, $y + round(0.27 * $dbu))}]
}
if {$core_x1 < $core_x0} { error "floorplan: no rows in $start_def" }
set die_width [expr {($die_x1 - $die_x0) / double($dbu)}]
set die_height [expr {($die_y1 - $die_y0) / double($dbu)}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list [expr {$die_x0 / double($dbu)}] [expr {$die_y0 / double($dbu)}] \
        [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]] \
    -core_area [list [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] \
        [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the starting utilization in release 1.0's outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: %d cells of %.1f um2, %d macros of %.1f um2" \
    [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.1f%% against %.0f%%" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $target_utilization}]]

# Lay out the macro rows as release 1.0 does
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
set bank_pitch [expr {2 * $macro_width + $bank_channel}]
set rows_x1 [expr {$core_x1 - $east_region}]
set rows_x0 [expr {$rows_x1 - 4 * $bank_pitch}]
set rows_x0 [expr {$core_x0 + floor(($rows_x0 - $core_x0) / $site_width) * $site_width}]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_regfile_([ab])\.u_macro$} $name -> bank half]} {
        error "floorplan: unexpected macro $name"
    }
    set column [expr {$bank % 4}]
    set x [expr {$rows_x0 + $column * $bank_pitch}]
    if {$half eq "b"} { set x [expr {$x + $macro_width + $bank_channel}] }
    if {$bank < 4} {
        set y [expr {$core_y1 - $macro_height}]
        set orient [expr {$half eq "a" ? "MY" : "R0"}]
    } else {
        set y $core_y0
        set orient [expr {$half eq "a" ? "R180" : "MX"}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set halo [expr {round($macro_halo * $dbu)}]
    $inst setHalo $halo $halo $halo $halo 0
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place every pin where release 1.0 has it
suppress_message PPL 70
set placed 0
foreach {-> name layer x0 y0 x1 y1 x y} [regexp -all -inline \
    {\n\s*- (\S+) \+ NET [^\n]*\n\s*\+ PORT\n\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+\s*;} $text] {
    set name [string map {\\ ""} $name]
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]] \
        -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    incr placed
}
puts "floorplan: $placed pins placed from $start_def"

# Check that every port is placed
set unplaced {}
foreach term [$block getBTerms] {
    if {[[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "floorplan: unplaced ports $unplaced" }

write_db $build_dir/2_1_floorplan.odb
puts "floorplan: wrote $build_dir/2_1_floorplan.odb"
