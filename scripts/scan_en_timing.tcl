# Scan enable timing: every load of scan_en timed from the port, at one corner
#
# Walks the scan_en tree from its port through buffers and inverters to its
# loads, reads the shift-mode constraints on the extracted layout at one
# corner (one corner a session), and requires each load pin to be timed for
# setup and for hold with no negative slack. The loads are the SE pins of the
# scan flip-flops and the SE (test-enable) pins of the clock gates, whose
# clock-gating setup and hold are the checks at those pins. Prints the worst
# paths from the port and a verdict line; exits 1 on any failure.
#
# SFE_DB          layout; its extracted parasitics are the .spef beside it
# SCAN_EN_CORNER  slow, typical or fast (default slow)
# SCAN_EN_SDC     shift-mode constraints (default flow/sfe_shift.sdc)
# SCAN_EN_PARASITICS=placement  estimate the wires from placement instead, for
#                 a layout that is not routed; the verdict line says so

source [file join [file dirname [info script]] .. flow settings.tcl]
set db [expr {[info exists ::env(SFE_DB)] ? $::env(SFE_DB) : "$build_dir/6_final.odb"}]
set corner [expr {[info exists ::env(SCAN_EN_CORNER)] ? $::env(SCAN_EN_CORNER) : "slow"}]
set sdc [expr {[info exists ::env(SCAN_EN_SDC)] ? $::env(SCAN_EN_SDC) : "$flow_dir/sfe_shift.sdc"}]
set estimate [expr {[info exists ::env(SCAN_EN_PARASITICS)] && $::env(SCAN_EN_PARASITICS) eq "placement"}]

# Stop with a failure on any error, so that a check that can't run never passes
proc fail {message} {
    global corner
    puts "scan_en_timing: $corner: FAILED: $message"
    exit 1
}
foreach path [list $db $sdc] {
    if {![file exists $path]} { fail "missing $path" }
}
if {![dict exists $corner_libs $corner]} { fail "no corner $corner" }
set spef [file rootname $db].spef
if {!$estimate && ![file exists $spef]} { fail "missing $spef" }

if {[catch {
    open_stage $db 1 [list $corner]
    if {$estimate} {
        estimate_parasitics -placement
        set wires "wires estimated from placement"
    } else {
        read_spef -corner $corner $spef
        set wires "parasitics from $spef"
    }
    set ::clock_tree_built 1
    read_sdc $sdc
} message]} { fail "cannot read the layout and constraints: $message" }
puts "scan_en_timing: $corner, $sdc, $wires"

# The loads of scan_en, through the buffers and inverters of its tree
set port [get_ports scan_en]
if {[llength $port] != 1} { fail "no port scan_en" }
set loads {}
set tree_cells 0
set bterm [[ord::get_db_block] findBTerm scan_en]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_en drives no net" }
set nets [get_nets [[$bterm getNet] getName]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                incr tree_cells
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend next [get_nets -of_objects $out]
                }
            } else {
                lappend loads $pin
            }
        }
    }
    set nets $next
}
if {![llength $loads]} { fail "scan_en reaches no load" }

# Sort the loads by kind; every kind is checked alike
set kinds {}
foreach pin $loads {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match SDF* $master] && $name eq "SE"} {
        set kind "scan flip-flop SE"
    } elseif {[string match ICG* $master] && $name eq "SE"} {
        set kind "clock gate SE"
    } else {
        set kind "other ($master/$name)"
    }
    dict lappend kinds $kind $pin
}

# Each load must carry a finite setup and hold slack, none negative. A pin
# that no path reaches has an infinite slack, which the property gives as a
# figure of 1e29 ps or more, or as INF.
proc slack_ps {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) >= 1e29} { return "" }
    return $value
}
set failures {}
foreach {kind pins} $kinds {
    foreach property {slack_max slack_min} check {setup hold} {
        set untimed 0
        set worst ""
        set worst_pin ""
        foreach pin $pins {
            set slack [slack_ps $pin $property]
            if {$slack eq ""} { incr untimed; continue }
            if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin [get_full_name $pin] }
        }
        set timed [expr {[llength $pins] - $untimed}]
        if {$worst eq ""} {
            puts [format "scan_en_timing: %s, %s: %d pins, %d timed for %s" $corner $kind [llength $pins] $timed $check]
        } else {
            puts [format "scan_en_timing: %s, %s: %d pins, %d timed for %s, worst %.2f ps at %s" \
                $corner $kind [llength $pins] $timed $check $worst $worst_pin]
        }
        if {$untimed} { lappend failures "$untimed $kind pins untimed for $check" }
        if {$worst ne "" && $worst < 0} { lappend failures "$kind $check slack $worst ps" }
    }
}

# The worst paths from the port, as the record shows them
report_checks -from $port -path_delay max -fields {slew cap fanout} -digits 1
report_checks -from $port -path_delay min -fields {slew cap fanout} -digits 1

set count [llength $loads]
if {[llength $failures]} {
    fail "[join $failures {; }] ($count loads behind $tree_cells tree cells)"
}
puts "scan_en_timing: $corner: PASS, $count loads behind $tree_cells tree cells timed for setup and hold, none negative"
