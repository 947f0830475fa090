# Scan shift mode

set clock_period 10000
set scan_enable 1
source [file join [file dirname [info script]] sfe_common.sdc]

# Every other port, a fifth of the period for the tester
set tester_budget [expr {0.2 * $clock_period}]
set timed_inputs [get_ports {lane_valid[*] lane_data[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max $tester_budget $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max $tester_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
