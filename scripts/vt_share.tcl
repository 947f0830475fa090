# SLVT share of the placed cells

set database [expr {[info exists ::env(SFE_DB)] ? $::env(SFE_DB) : "build/sfe/6_final.odb"}]
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]

if {![file exists $database]} {
    puts "vt_share: FAIL $database is missing"
    exit 1
}
read_db $database

# Count logic cells by threshold flavour, from the master's name
set counts [dict create L 0 R 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    # Leave out cells that carry no logic
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        incr other
        puts "vt_share: cell of no known flavour: [$master getName]"
    }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "vt_share: %s: %d cells, LVT %d, RVT %d, SLVT %d" $database $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$total == 0 || $other > 0} {
    puts "vt_share: FAIL cells could not be counted"
    exit 1
}

# Judge the share
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_pct} {
    puts [format "vt_share: FAIL SLVT share %.1f%% is above %.1f%%" $share $limit_pct]
    exit 1
}
puts [format "vt_share: PASS SLVT share %.1f%% is within %.1f%%" $share $limit_pct]
