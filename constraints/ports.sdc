# drivers and loads of the neighbouring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# commands
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# headers
set_input_delay {*}$outside -max 450 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# descriptors and SNACKs
set_output_delay {*}$outside -max 500 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 500 [get_ports desc_ready]
set_input_delay {*}$outside -min 0 [get_ports desc_ready]

# completions
set_output_delay {*}$outside -max 610 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$outside -max 610 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]

# scan chains, timed against the core clock at 40% of its period
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# register ring
set outside [at_mean_arrival ring_clk]
set ring_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$outside -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# test access port; tdo leaves a falling-edge register and the next device samples it on the rising edge
set outside [at_mean_arrival tck]
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]
