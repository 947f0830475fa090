# Functional mode

set clock_period 943
set scan_enable 0
source [file join [file dirname [info script]] sfe_common.sdc]

# Lane interface
set_input_delay {*}$outside -max 380 [get_ports {lane_valid[*] lane_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lane_valid[*] lane_data[*]}]

# lane_ready also carries the synchronized reset through one gate after its
# flop, so that it falls in the cycle in which the reset starts. That arc is an
# ordinary register path and is held to the same budget.
set_output_delay {*}$outside -max 420 [get_ports lane_ready]
set_output_delay {*}$outside -min 0 [get_ports lane_ready]

# Feature interface
set_output_delay {*}$outside -max 470 [get_ports {feature_valid feature_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {feature_valid feature_data[*]}]

# Scan interface, a fifth of the period
set scan_budget [expr {0.2 * $clock_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
