# Shift-mode timing of the views with and without the clock gate case
#
# A probe of hand-off views whose shift constraints hold the clock gates' SE
# at 0, as flow/views_sdc.tcl wrote them up to commit c274ac4; run it on views
# of that commit. The views written now set no case analysis in the shift
# mode, and this probe fails on them at its count of held gates.

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]
set views_dir $build_dir/views

proc fail {message} {
    puts "views_shift_gates: FAILED: $message"
    exit 1
}
proc need {path} {
    if {![file exists $path]} { fail "missing $path" }
    return $path
}
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

# Count the endpoints that check_setup lists as unconstrained. With SE at 0
# it also warns once for each gate that the constant 1 propagated from
# scan_en differs from the case value (STA-1521); those lines are counted
# apart, and any other line fails the script.
proc unconstrained {} {
    global conflicts
    set conflicts 0
    set count 0
    set lines [split [string trim [captured { check_setup -verbose -unconstrained_endpoints }]] \n]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$} $line]} {
            incr conflicts
        } elseif {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $line -> count]} {
            # The endpoints themselves follow, one a line
            incr index $count
        } elseif {$line ne ""} {
            fail "unread check_setup line: $line"
        }
    }
    return $count
}
proc slacks {} {
    return [format "setup %.2f ps, hold %.2f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_verilog [need $views_dir/sfe.v]
link_design sfe
read_spef [need $views_dir/sfe_$corner.spef]
read_sdc [need $views_dir/sfe_shift_$corner.sdc]

set gates {}
foreach cell [get_cells *] {
    if {[string match ICG* [get_property $cell ref_name]]} { lappend gates [get_pins [get_full_name $cell]/SE] }
}
if {![llength $gates]} { fail "no clock gates found" }
set held [llength [lsearch -all [lmap pin $gates { sta::pin_case_logic_value $pin }] 0]]
if {$held != [llength $gates]} { fail "sfe_shift_$corner.sdc holds SE at 0 on $held of [llength $gates] clock gates" }

set count [unconstrained]
puts [format "views_shift_gates: %s, sfe_shift_%s.sdc as written, SE at 0 on %d clock gates: %d unconstrained endpoints (%d case conflicts at SE), %s" \
    $corner $corner $held $count $conflicts [slacks]]
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

# Leave SE to the 1 that scan_en propagates, as in silicon, to see whether
# this OpenSTA still drops the gates' rising edge
unset_case_analysis $gates
puts [format "views_shift_gates: %s, with SE at 1 from scan_en: %d unconstrained endpoints, %s" \
    $corner [unconstrained] [slacks]]
