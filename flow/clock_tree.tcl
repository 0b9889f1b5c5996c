# Before the clock tree: SRAM clock pins off the tree, clock wires on an upper layer

set block [ord::get_db_block]

# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the
# flops. We take their clock pins off here and hang them on the register tree after it
# is built (flow/post_cts.tcl).
set ::macro_clock_pins {}
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
        error "clock tree: [$inst getName] has no clock pin on clk"
    }
    $pin disconnect
    lappend ::macro_clock_pins $pin
}
puts "Clock tree: [llength $::macro_clock_pins] SRAM clock pins taken off clk"

# The platform prices clock wires at 51 ohm/um, more than twice what they see on M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
