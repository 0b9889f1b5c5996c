# Timing views of the block for the level above, functional mode

# The outside drivers stay out, because a Liberty model would count the clock port's
# driver into every arc and read hold better than flat timing does. scan_en is left free
# of case analysis and timed against the shift budget, as in the flow, so that the model
# has setup and hold arcs for it too. Sign-off's functional mode holds it low, which only
# takes those arcs away.
set constraints [file dirname [info script]]
source [file join $constraints func_clock.sdc]
source [file join $constraints func_ports.sdc]
source [file join $constraints scan_enable.sdc]
