# After the clock tree: SRAM clock gates and taps, constraints against the tree, setup and hold repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Arrivals below are the late ones at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
    error "post-CTS: [$net getName] has no driver"
}

# Nets of the register tree above the clock gates, with their drivers' places and arrivals
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lappend taps [list $net {*}[centre_of [$inst getBBox]] [driver_arrival $net]]
        } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
}

# Mean register latency over the pins that the clock reaches (the SRAMs are still off it)
set latencies {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![get_property [get_property $pin instance] is_macro] && [string is double -strict $arrival]
        && abs($arrival) < 1e6} {
        lappend latencies $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$mean - $::env(MACRO_CLOCK_LEAD)}]
puts [format "Post-CTS: register latency %.1f to %.1f ps, mean %.1f; SRAM clocks aimed at %.1f ps" \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean $target]

# Each SRAM's clock gate sits beside the SRAM's clock pin, on the side of the logic, and
# drives one buffer at the pin, since the gate itself is too weak for the pin's load.
set gate_offset [expr {round($::env(MACRO_CLOCK_GATE_OFFSET) * $dbu)}]
foreach pins $::memory_gate_pins {
    lassign $pins pin gate_clock
    set inst [$pin getInst]
    set name [$inst getName]
    set tag [string map {. _} $name]
    lassign [centre_of [$pin getBBox]] x y
    lassign [centre_of [$inst getBBox]] macro_x
    set side [expr {$x < $macro_x ? -1 : 1}]
    set gate [$gate_clock getInst]
    $gate setLocation [expr {$x + $side * 2 * $gate_offset}] $y
    $gate setPlacementStatus PLACED
    insert_buffer -buffer_cell $::env(MACRO_CLOCK_GATE_BUFFER) -load_pins [get_pins $name/clk] \
        -location [list [expr {($x + $side * $gate_offset) / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${tag}_clock_gated -net_name ${tag}_clock_gated
}

# Each gate hangs on a tap net through a chain of buffers, at least one every repeater
# spacing. The tap and the length of the chain are chosen by the tap's arrival plus the
# delay of the chain and the gate, then by distance. A chain can carry a few buffers more
# than its length needs, since the taps' arrivals lie one tree level (about 50 ps) apart.
# The aim is at the SRAM's clock pin, behind the gate.
# The procedures below share these as globals, since the flow sources this file inside a
# procedure of its own.
set ::macro_taps $taps
set ::macro_target $target
set ::macro_spacing $::env(MACRO_CLOCK_REPEATER_SPACING)
set ::macro_dbu $dbu

proc choose_tap {x y buffer_delay gate_delay {offset 0.0}} {
    set dbu $::macro_dbu
    set best ""
    foreach tap $::macro_taps {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set least [expr {max(1, int(ceil($distance / $::macro_spacing)))}]
        for {set stages $least} {$stages <= $least + $::env(MACRO_CLOCK_EXTRA_BUFFERS)} {incr stages} {
            set guess [expr {$arrival + $stages * $buffer_delay + $gate_delay + $offset}]
            set cost [expr {abs($guess - $::macro_target) + 0.05 * $distance + 2.0 * ($stages - $least)}]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set chosen [list $net $tap_x $tap_y $stages $guess]
            }
        }
    }
    return $chosen
}

# Buffers from the gate back towards the tap
proc build_chain {name gate_clock tap} {
    set dbu $::macro_dbu
    lassign $tap net tap_x tap_y stages
    lassign [centre_of [[$gate_clock getInst] getBBox]] x y
    $gate_clock connect $net
    set load [get_pins [[$gate_clock getInst] getName]/CLK]
    set tag [string map {. _} $name]
    for {set stage $stages} {$stage > 0} {incr stage -1} {
        set share [expr {($stage - 0.5) / $stages}]
        set location [list [expr {($tap_x + ($x - $tap_x) * $share) / double($dbu)}] \
            [expr {($tap_y + ($y - $tap_y) * $share) / double($dbu)}]]
        set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $load -location $location \
            -buffer_name ${tag}_clock_$stage -net_name ${tag}_clock_$stage]
        set load [get_pins [get_full_name $buffer]/A]
    }
}

# Takes a chain's buffers out and leaves the gate's clock pin off every net
proc remove_chain {name gate_clock} {
    set tag [string map {. _} $name]
    while {1} {
        set net [$gate_clock getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        $gate_clock disconnect
        if {$driver eq "" || ![string match ${tag}_clock_\[0-9\]* [[$driver getInst] getName]]} {
            return
        }
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set upstream [$input getNet]
        $input disconnect
        $driver disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $gate_clock connect $upstream
    }
}

# Tap net and buffer count of a built chain
proc chain_of {gate_clock} {
    set stages 0
    set iterm $gate_clock
    while {1} {
        set net [$iterm getNet]
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {![string match *_clock_\[0-9\]* [[$driver getInst] getName]]} {
            return [list $net $stages]
        }
        incr stages
        set iterm [[$driver getInst] findITerm A]
    }
}

foreach pins $::memory_gate_pins {
    lassign $pins pin gate_clock
    lassign [centre_of [[$gate_clock getInst] getBBox]] x y
    build_chain [[$pin getInst] getName] $gate_clock \
        [choose_tap $x $y $::env(MACRO_CLOCK_BUFFER_DELAY) $::env(MACRO_CLOCK_GATE_DELAY)]
}
estimate_parasitics -placement

# Corrections: the delays of a chain's buffer and of the gate with its buffer are measured
# on the chains as built. Each chain that misses its aim is built again from the tap that
# these delays pick, with its own miss against them carried over, as long as that moves
# it closer.
for {set round 1} {$round <= $::env(MACRO_CLOCK_ROUNDS)} {incr round} {
    set chain_delay 0.0
    set chain_stages 0
    set gate_delay 0.0
    foreach pins $::memory_gate_pins {
        lassign $pins pin gate_clock
        lassign [chain_of $gate_clock] net stages
        set name [[$pin getInst] getName]
        set gate_arrival [get_property [get_pins [[$gate_clock getInst] getName]/CLK] arrival_max_rise]
        set chain_delay [expr {$chain_delay + $gate_arrival - [driver_arrival $net]}]
        incr chain_stages $stages
        set gate_delay [expr {$gate_delay + [get_property [get_pins $name/clk] arrival_max_rise] - $gate_arrival}]
    }
    set buffer_delay [expr {$chain_delay / $chain_stages}]
    set gate_delay [expr {$gate_delay / [llength $::memory_gate_pins]}]
    puts [format "Post-CTS: round %d, %.1f ps a chain buffer, %.1f ps for a gate and its buffer" $round $buffer_delay $gate_delay]

    set moved 0
    foreach pins $::memory_gate_pins {
        lassign $pins pin gate_clock
        set name [[$pin getInst] getName]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set error [expr {$arrival - $target}]
        if {abs($error) <= $::env(MACRO_CLOCK_TOLERANCE)} {
            continue
        }
        lassign [chain_of $gate_clock] old stages
        set model [expr {[driver_arrival $old] + $stages * $buffer_delay + $gate_delay}]
        lassign [centre_of [[$gate_clock getInst] getBBox]] x y
        set tap [choose_tap $x $y $buffer_delay $gate_delay [expr {$arrival - $model}]]
        if {abs([lindex $tap 4] - $target) >= abs($error) - 5
                || ([lindex $tap 0] eq $old && [lindex $tap 3] == $stages)} {
            continue
        }
        remove_chain $name $gate_clock
        build_chain $name $gate_clock $tap
        incr moved
        puts [format "Post-CTS: %s missed by %.1f ps, chain moved from %s to %s (%d buffers)" $name $error \
            [$old getName] [[lindex $tap 0] getName] [lindex $tap 3]]
    }
    estimate_parasitics -placement
    if {!$moved} {
        break
    }
}
foreach pins $::memory_gate_pins {
    lassign $pins pin gate_clock
    set name [[$pin getInst] getName]
    lassign [chain_of $gate_clock] net stages
    puts [format "Post-CTS: %s clock from %s through %d buffers and its gate, %.1f ps" $name \
        [$net getName] $stages [get_property [get_pins $name/clk] arrival_max_rise]]
}

# Port delays count from the mean register arrival, which the new buffers leave alone.
# The constraints are read once, here: a port delay with a reference pin must not be set
# twice in one session.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -digits 1 -scenes $corner
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# Setup first, then hold with the kit's delay cells
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -setup
set before [llength [$block getInsts]]
repair_timing_helper -hold
set hold_cells [expr {[llength [$block getInsts]] - $before}]
set_dont_use $::env(HOLD_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Post-CTS: $hold_cells cells from hold repair"
foreach corner {slow fast} {
    report_clock_latency -digits 1 -scenes $corner
}
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
