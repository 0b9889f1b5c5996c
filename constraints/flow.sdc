# Synthesis and layout constraints: the 1.25 GHz grade, with scan_en left free

# No case analysis holds scan_en here. The shift paths into the scan inputs are then timed
# at the core clock and get hold repair, and scan_en gets a buffer tree. Sign-off reads
# func.sdc and shift.sdc, which hold scan_en in each mode.
set constraints [file dirname [info script]]
source [file join $constraints grade_1250.sdc]
source [file join $constraints func_clock.sdc]
source [file join $constraints func_boundary.sdc]
source [file join $constraints func_ports.sdc]

# scan_en is static in functional mode, where sign-off holds it low by case analysis, and
# changes only in shift mode, where sign-off times it at the 10 ns shift period with the
# shift SDC's input budget of 3,000 ps. Here it is timed for setup against that budget:
# the input delay is the shift budget and the check moves out by the whole functional
# periods that fit in one shift period (12 of 800 ps, 9,600 ps), so the flow's required
# time (9,600 - 3,000 ps) is never looser than the signed-off one (10,000 - 3,000 ps). The
# hold check stays at the launch edge (-hold one less), so hold repair still sees every
# path from scan_en. Without this, the flow spends area on scan_en's buffer tree to meet
# the 340 ps functional budget, which no sign-off mode times.
set shift_period_ps 10000
set shift_cycles [expr {int($shift_period_ps / $::clock_period_ps)}]
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en]
