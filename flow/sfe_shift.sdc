# Scan shift mode

set clock_period 10000
set scan_enable 1
source [file join [file dirname [info script]] sfe_common.sdc]

# Leave scan_en free, so that it is timed from its port to the SE pin of every
# scan flip-flop and the test-enable pin of every clock gate (setup, hold and
# the clock-gating checks) with the tester's budget below. A port under case
# analysis starts no path. The scan muxes and clock gates then take either
# value, so the functional paths are timed at this period too.
unset_case_analysis [get_ports scan_en]

# Every other port, a fifth of the period for the tester
set tester_budget [expr {0.2 * $clock_period}]
set timed_inputs [get_ports {lane_valid[*] lane_data[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max $tester_budget $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max $tester_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
