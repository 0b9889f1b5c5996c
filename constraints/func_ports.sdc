# Port budgets in functional mode, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

# Load stream, west edge (reset arrives with it)
set load_inputs [get_ports {ld_valid ld_data[*] ld_last rst_n}]
set_input_delay {*}$outside -max 340 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max 340 [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]

# Result stream, east edge
set_input_delay {*}$outside -max 425 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$outside -max 425 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan ports, south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 340 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 425 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
