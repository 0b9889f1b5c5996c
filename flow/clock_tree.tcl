# Before the clock tree: SRAM clock gates off the tree, clock wires on an upper layer

set block [ord::get_db_block]

# Each SRAM's clock comes through its own clock gate. The tree builder would give the
# gates a tree of their own, clocked well ahead of the flops, so we take the gates' clock
# pins off here and hang them on the register tree after it is built (flow/post_cts.tcl).
set ::memory_gate_pins {}
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set gated [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    if {$gated eq "NULL" || [llength [$gated getITerms]] != 2} {
        error "clock tree: [$inst getName] has no clock net of its own"
    }
    set gate ""
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "clock tree: [$inst getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} {
        error "clock tree: the gate [$gate getName] of [$inst getName] is not on clk"
    }
    $gate_clock disconnect
    lappend ::memory_gate_pins [list $pin $gate_clock]
}
puts "Clock tree: [llength $::memory_gate_pins] SRAM clock gates taken off clk"

# The platform prices clock wires at 51 ohm/um, more than twice what they see on M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
