# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the netlist
foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_verilog $build_dir/1_synth.v
link_design sfe
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up the synthesized cell and macro area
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
puts [format "floorplan: %d cells of %.1f um2, %d macros of %.1f um2" \
    [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]

# Size the die 1.6 wide to 1 high around a core of the target utilization
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set m $core_margin
set a $aspect_ratio
set die_height [expr {($m * (1 + $a) + sqrt(pow($m * (1 + $a), 2) - $a * (4 * $m * $m - $core_target))) / $a}]

# Round the core to whole rows. The macro pins sit on M4 tracks (0.048 um)
# only when both core edges fall on a multiple of eight rows plus the margin's
# phase, so the row count is nudged to the nearest such value.
set row_height 0.27
set site_width 0.054
set margin_rows [expr {round($m / $row_height)}]
set core_rows [expr {round(($die_height - 2 * $m) / $row_height)}]
foreach step {0 1 -1 2 -2 3 -3 4} {
    if {($margin_rows + $core_rows + $step) % 8 == 0} break
}
set core_rows [expr {$core_rows + $step}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $m}]

# Take up the rounding in the core's width and centre it
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]
set core_left [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $m [expr {$core_left + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Lay out the macro rows: banks 0 to 3 north, 4 to 7 south, east end fixed
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
set bank_pitch [expr {2 * $macro_width + $bank_channel}]
set rows_x1 [expr {$core_x1 - $east_region}]
set rows_x0 [expr {$rows_x1 - 4 * $bank_pitch}]
set rows_x0 [expr {$core_x0 + floor(($rows_x0 - $core_x0) / $site_width) * $site_width}]
puts [format "floorplan: macro rows from x %.3f to %.3f um, west region %.1f um, east end %.1f um" \
    $rows_x0 [expr {$rows_x0 + 4 * $bank_pitch}] [expr {$rows_x0 - $core_x0}] \
    [expr {$core_x1 - $rows_x0 - 4 * $bank_pitch}]]
if {$rows_x0 - $core_x0 < 20.0} {
    error "floorplan: the west region is narrower than 20 um"
}

# Place each bank's macros with their pin edges facing the bank channel. The
# LEF has its pins on the west edge and the read data at the bottom, so the
# north row keeps the read data down towards the middle band and the south row
# is flipped to match.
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

# Check that the macro rows are flush with the core
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] != [$core yMax] && [$box yMin] != [$core yMin]} {
        error "floorplan: [$inst getName] is not flush with a core edge"
    }
}

# Keep rows out of the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

suppress_message PPL 70

# Spread a list of pins along one edge, from a start in the given direction
proc place_edge_pins {pins layer side start pitch} {
    global die_width die_height
    set size [expr {$side eq "south" ? {0.024 0.192} : {0.192 0.024}}]
    set position $start
    foreach pin $pins {
        switch $side {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$side eq "south" ? $position + $pitch : $position - $pitch}]
    }
}

# West edge: each lane's valid and type pins in the middle beside lane_ready,
# because they decode the end-of-event word in the cone of the crossbar's
# ready register. The other bits keep lane order from the north, two lanes
# on each side.
proc lane_field_pins {lane} {
    set pins {}
    for {set bit 0} {$bit < 38} {incr bit} { lappend pins "lane_data\[[expr {41 * $lane + $bit}]\]" }
    return $pins
}
proc lane_control_pins {lane} {
    set pins [list "lane_valid\[$lane\]"]
    for {set bit 38} {$bit < 41} {incr bit} { lappend pins "lane_data\[[expr {41 * $lane + $bit}]\]" }
    return $pins
}
set west_pins [concat [lane_field_pins 0] [lane_field_pins 1] \
    [lane_control_pins 0] [lane_control_pins 1] lane_ready [lane_control_pins 2] [lane_control_pins 3] \
    [lane_field_pins 2] [lane_field_pins 3]]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set west_pitch [expr {floor(0.9 * ($core_y1 - $core_y0) / [llength $west_pins] / 0.048) * 0.048}]
set west_start [expr {$centre_y + ([llength $west_pins] - 1) / 2 * $west_pitch}]
place_edge_pins $west_pins $pin_layer_horizontal west $west_start $west_pitch

# East edge: the feature word in bit order from the north
set east_pins [list feature_valid]
for {set bit 0} {$bit < 72} {incr bit} { lappend east_pins "feature_data\[$bit\]" }
set east_pitch [expr {floor(0.9 * ($core_y1 - $core_y0) / [llength $east_pins] / 0.048) * 0.048}]
set east_start [expr {$centre_y + ([llength $east_pins] - 1) / 2.0 * $east_pitch}]
place_edge_pins $east_pins $pin_layer_horizontal east $east_start $east_pitch

# South edge: clk at the mouth of the bank channel nearest the die's centre
set best_x 0
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$rows_x0 + $column * $bank_pitch + $macro_width + $bank_channel / 2}]
    if {abs($x - $die_width / 2) < abs($best_x - $die_width / 2)} { set best_x $x }
}
place_edge_pins [list clk] $pin_layer_vertical south $best_x 0

# South edge: reset and scan inputs in the west part, scan outputs in the east
set south_west_pins [list rst_n scan_en]
set south_east_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend south_west_pins "scan_in\[$chain\]"
    lappend south_east_pins "scan_out\[$chain\]"
}
set west_span [expr {$rows_x0 - $core_x0}]
set south_pitch [expr {floor($west_span / ([llength $south_west_pins] + 1) / 0.048) * 0.048}]
place_edge_pins $south_west_pins $pin_layer_vertical south [expr {$core_x0 + $south_pitch}] $south_pitch
set east_x0 [expr {$rows_x0 + 4 * $bank_pitch}]
set south_pitch [expr {floor(($core_x1 - $east_x0) / ([llength $south_east_pins] + 1) / 0.048) * 0.048}]
place_edge_pins $south_east_pins $pin_layer_vertical south [expr {$east_x0 + $south_pitch}] $south_pitch

# Check that every port is placed
set unplaced {}
foreach term [$block getBTerms] {
    if {[[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "floorplan: unplaced ports $unplaced" }

write_db $build_dir/2_1_floorplan.odb
puts "floorplan: wrote $build_dir/2_1_floorplan.odb"
