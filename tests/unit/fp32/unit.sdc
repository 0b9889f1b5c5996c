# Arithmetic units timed alone at the slow corner

create_clock -name clk -period 851 [get_ports clk]

# Placement, wires, the 25 ps clock uncertainty and the 5% derate come later,
# so each stage is held to about 700 ps of logic here
set_clock_uncertainty -setup 151 [get_clocks clk]

# Callers drive the operands from their own registers through at most a small mux
set_input_delay 150 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst}]]
set_output_delay 425 -clock clk [all_outputs]

# The reset tree is built early in the cycle
set_input_delay 200 -clock clk [get_ports rst]
