# Synthesis and layout constraints: the 1.25 GHz grade, with scan_en free of case analysis

# No case analysis holds scan_en here. The shift paths into the scan inputs are then timed
# at the core clock and get hold repair, and scan_en gets a buffer tree. Sign-off reads
# func.sdc, which holds scan_en low, and shift.sdc, which leaves it free at the shift clock.
set constraints [file dirname [info script]]
source [file join $constraints grade_1250.sdc]
source [file join $constraints func_clock.sdc]
source [file join $constraints func_boundary.sdc]
source [file join $constraints func_ports.sdc]
source [file join $constraints scan_enable.sdc]
