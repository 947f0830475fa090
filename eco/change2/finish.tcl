# Routed change 2 database from the spliced DEF

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out $::env(ECO_OUT)
set round $::env(ECO_ROUND)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $out/${round}_spliced.def
set block [ord::get_db_block]

# Every signal net with a driver and a load must have wires
set open_nets [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    $net getName
}]
if {[llength $open_nets]} { error "change2: [llength $open_nets] signal nets have no wires, first [lindex $open_nets 0]" }
check_antennas

# Connect the supplies, which the DEF does not carry as rules
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $out/${round}_routed.odb
puts "change2: every signal net has wires, wrote $out/${round}_routed.odb"
