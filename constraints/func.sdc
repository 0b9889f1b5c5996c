# Functional mode, at the speed grade's period (a grade file is read first)

set constraints [file dirname [info script]]
source [file join $constraints func_clock.sdc]

# Functional mode holds scan_en low. Every flop then takes D, and every clock gate follows
# its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints func_boundary.sdc]
source [file join $constraints func_ports.sdc]
