# After the clock tree: SRAM clock taps, constraints against the tree, setup and hold repair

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

# Each SRAM hangs on a tap net through a chain of buffers, one every repeater spacing. The
# tap is chosen by its arrival plus a rough delay of the chain, then by distance.
set spacing $::env(MACRO_CLOCK_REPEATER_SPACING)
set chains {}
foreach pin $::macro_clock_pins {
    set inst [$pin getInst]
    set name [$inst getName]
    lassign [centre_of [$pin getBBox]] x y
    set best ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set stages [expr {max(1, int(ceil($distance / $spacing)))}]
        set guess [expr {$arrival + $stages * $::env(MACRO_CLOCK_BUFFER_DELAY)}]
        set cost [expr {abs($guess - $target) + 0.05 * $distance}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set chosen [list $net $tap_x $tap_y $distance $stages $guess]
        }
    }
    lassign $chosen net tap_x tap_y distance stages guess
    $pin connect $net

    # Buffers from the SRAM back towards the tap
    set load [get_pins $name/clk]
    set tag [string map {. _} $name]
    for {set stage $stages} {$stage > 0} {incr stage -1} {
        set share [expr {($stage - 0.5) / $stages}]
        set location [list [expr {($tap_x + ($x - $tap_x) * $share) / double($dbu)}] \
            [expr {($tap_y + ($y - $tap_y) * $share) / double($dbu)}]]
        set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $load -location $location \
            -buffer_name ${tag}_clock_$stage -net_name ${tag}_clock_$stage]
        set load [get_pins [get_full_name $buffer]/A]
    }
    dict set chains $name [list [[$block findInst [get_full_name $buffer]] findITerm A] $stages $guess]
}
estimate_parasitics -placement

# One correction: a chain that misses its aim moves to a tap near its first buffer whose
# arrival makes up the difference.
dict for {name chain} $chains {
    lassign $chain input stages guess
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set error [expr {$arrival - $target}]
    if {abs($error) > $::env(MACRO_CLOCK_TOLERANCE)} {
        set old [$input getNet]
        set old_arrival [driver_arrival $old]
        lassign [centre_of [[$input getInst] getBBox]] x y
        set best ""
        foreach tap $taps {
            lassign $tap net tap_x tap_y tap_arrival
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
            set cost [expr {abs($tap_arrival - ($old_arrival - $error)) + 0.5 * $distance}]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set chosen $net
            }
        }
        if {$chosen ne $old} {
            $input disconnect
            $input connect $chosen
            puts [format "Post-CTS: %s missed by %.1f ps, moved from %s to %s" $name $error [$old getName] [$chosen getName]]
        }
    }
}
estimate_parasitics -placement
dict for {name chain} $chains {
    lassign $chain input stages guess
    puts [format "Post-CTS: %s clock from %s through %d buffers, %.1f ps (guessed %.1f)" $name \
        [[$input getNet] getName] $stages [get_property [get_pins $name/clk] arrival_max_rise] $guess]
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
