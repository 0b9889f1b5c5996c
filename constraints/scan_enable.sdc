# scan_en against the shift budget, for the layout flow and the timing views

# scan_en is static in functional mode, where sign-off holds it low by case analysis, and
# changes only at the shift clock. Sign-off's shift mode leaves it free and times it at the
# 10 ns shift period against a 3,000 ps input budget, setup and hold. Here its setup check
# moves out by the whole functional periods that fit in one shift period (12 of 800 ps, 11
# of 851 ps) and its input delay is the shift budget, so the required time (9,600 - 3,000 ps
# at 800 ps) is never looser than the signed-off one (10,000 - 3,000 ps). The hold check
# stays at the launch edge, so hold repair sees every path from scan_en. Timed at the 340 ps
# functional budget instead, its buffer tree took area for a path that is only exercised at
# the shift clock.
set shift_period_ps 10000
set shift_cycles [expr {int($shift_period_ps / $::clock_period_ps)}]
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en]
