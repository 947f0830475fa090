# Routed change 1 database from the spliced DEF

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out $::env(ECO_OUT)
set round $::env(ECO_ROUND)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $out/${round}_spliced.def
set block [ord::get_db_block]

# Count signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "change1: [llength $unrouted] signal nets without wires, first [lindex $unrouted 0]" }
check_antennas

# Fill the empty sites of the round, beside its new cells and where removed
# gates stood, so that every row stays filled as the release's are
source [file join [file dirname [info script]] edit.tcl]
filler_placement -prefix CHANGE1_[string toupper $round]_FILLER_ $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $out/${round}_routed.odb
puts "change1: every signal net has wires, wrote $out/${round}_routed.odb"
