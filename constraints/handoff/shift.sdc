# Scan shift mode for the hand-off views, 100 MHz (ps and fF)

# As constraints/shift.sdc, without the outside driver: the hand-off SDC is read at every
# corner, and a driving cell would name the slow library.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the derate.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# No case analysis holds scan_en here, so that its paths to the scan flops' SE pins, the
# register gates' test enables and the memory gates' enables are timed at the shift period
# against the 3 ns budget, setup and hold. Each flop's D and SI inputs are then both timed.

# Every port at 3 ns, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set_load 10 [all_outputs]

set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n ld_valid ld_data[*] ld_last res_ready scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
