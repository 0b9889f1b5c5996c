# Timing views of the block for the level above, functional mode

# The outside drivers stay out, because a Liberty model would count the clock port's
# driver into every arc and read hold better than flat timing does.
set constraints [file dirname [info script]]
source [file join $constraints func_clock.sdc]
set_case_analysis 0 [get_ports scan_en]
source [file join $constraints func_ports.sdc]
