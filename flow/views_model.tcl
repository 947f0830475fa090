# Timing model of the block at one corner

source [file join [file dirname [info script]] settings.tcl]
set views_dir $build_dir/views
set corner $::env(VIEWS_CORNER)

# Read the final layout with this corner alone, since with several corners
# loaded the model mixes their arrivals
open_stage $build_dir/6_final.odb 1 [list $corner]
read_spef -corner $corner $views_dir/sfe_$corner.spef

# Read the functional constraints without their driving cells. The model
# counts a port's driving cell into every arc from that port, and the clock's
# into every arc of the block, while the chip times its own drivers.
set undriven $report_dir/views_func_${corner}_undriven.sdc
set written [open $views_dir/sfe_func_$corner.sdc]
set channel [open $undriven w]
foreach line [split [read $written] \n] {
    if {![string match set_driving_cell* $line]} { puts $channel $line }
}
close $written
close $channel
read_sdc $undriven

# Write the model, which sets port delays, loads and derates aside
write_timing_model -library_name sfe_$corner -cell_name sfe $views_dir/sfe_$corner.lib
puts "views: wrote sfe_$corner.lib from $undriven"

# Arrival at a port for one edge, late (max) or early (min)
proc port_arrival {port delay edge} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -${edge}_to $port -format full -digits 5
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $text - value]} {
        error "views: no $delay $edge arrival at [get_full_name $port]"
    }
    return $value
}

# Measure how much earlier each output can switch than the model's arc says.
# The model keeps one clock-to-output delay per arc, the late one, which would
# hide hold misses at the chip's receiving registers. The model carries no
# derate, so neither do these arrivals.
unset_timing_derate
set shifts {}
foreach port [all_outputs] {
    foreach edge {rise fall} {
        set late [port_arrival $port max $edge]
        set early [port_arrival $port min $edge]
        dict set shifts [get_full_name $port] cell_$edge [expr {$late - $early}]
    }
}

# Write the early model: the same library with each output's clock-to-output
# tables moved by that difference, for read_liberty -min at the chip
set late_lib [open $views_dir/sfe_$corner.lib]
set early_lib [open $views_dir/sfe_${corner}_early.lib w]
set pin ""
set table ""
set moved 0
set largest 0.0
while {[gets $late_lib line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line - pin
    regexp {^\s*(\w+)\(template_\d+\)} $line - table
    if {[regsub {^library \(sfe_\w+\)} $line "library (sfe_${corner}_early)" line]} {
        puts $early_lib $line
        continue
    }
    if {[dict exists $shifts $pin $table] && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line - head values tail]} {
        set shift [dict get $shifts $pin $table]
        set values [lmap value [split $values ,] { format %.5f [expr {[string trim $value] - $shift}] }]
        set line "$head[join $values {,}]$tail"
        set largest [expr {max($largest, $shift)}]
        incr moved
    }
    puts $early_lib $line
}
close $late_lib
close $early_lib
set expected [expr {2 * [dict size $shifts]}]
if {$moved != $expected} { error "views: moved $moved clock-to-output tables of $expected in sfe_${corner}_early.lib" }
puts [format "views: wrote sfe_${corner}_early.lib, %d output tables moved up to %.2f ps earlier" $moved $largest]
