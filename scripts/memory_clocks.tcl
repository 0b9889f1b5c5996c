# Clock gate, clock arrival, clock slew and input hold of every SRAM

source [file join [file dirname [info script]] measure_common.tcl]

proc is_clock_gate {inst} {
    regexp {^ICGx} [get_property $inst ref_name]
}

# Instances that drive a pin's clock, nearest first, back to the clk port. The second
# item tells whether the port was reached through buffers, inverters and gates only.
proc clock_drivers {pin} {
    set drivers {}
    while {[llength $drivers] <= 64} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            return [list $drivers 0]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {![llength $driver]} {
            set ports [get_ports -quiet -of_objects $net]
            return [list $drivers [expr {[llength $ports] && [get_full_name $ports] eq "clk"}]]
        }
        set inst [get_cells -of_objects $driver]
        lappend drivers $inst
        if {[is_clock_gate $inst]} {
            set pin [get_pins [get_full_name $inst]/CLK]
        } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
            set pin [get_pins -of_objects $inst -filter "direction==input"]
        } else {
            return [list $drivers 0]
        }
    }
    error "the clock path to [get_full_name $pin] has more than 64 stages"
}

# A pin property in ps, or "" when the timer has none
proc property_ps {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    expr {$value * [picoseconds]}
}

# Worst rising or falling slew at a pin in one scene, in ps
proc scene_slew {pin scene} {
    sta::redirect_string_begin
    report_slews -scenes $scene -digits 3 $pin
    set text [string trim [sta::redirect_string_end]]
    if {![regexp {^\S+ \^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)$} $text -> rise_min rise_max fall_min fall_max]} {
        return ""
    }
    expr {max($rise_max, $fall_max) * [picoseconds]}
}

proc show {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

measure memory-clocks {
    set def [setting MEASURE_DESIGN]
    if {![string match *.def* $def]} {
        error "$def is not a DEF, and the clock tree needs placement"
    }
    set ungated [expr {[optional_setting MEASURE_UNGATED] ni {"" 0}}]

    # SS and FF for arrival and slack, TT for the clock slew. The memory models have one
    # corner and serve all three.
    define_corners slow fast typical
    foreach {corner names} {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical {TC_NLDM_LIB_FILES ADDITIONAL_LIBS}} {
        foreach name $names {
            foreach lib [setting $name] {
                if {![file readable $lib]} {
                    error "no library at $lib"
                }
                read_liberty -corner $corner $lib
            }
        }
    }
    read_design $def
    set sdc [setting MEASURE_SDC]
    if {![file readable $sdc]} {
        error "no constraints at $sdc"
    }
    read_sdc $sdc
    if {![llength [get_clocks -quiet clk]]} {
        error "the constraints define no clock clk"
    }

    # The views' SPEF files come from one extraction rule set, so the typical corner takes
    # the slow one.
    set spef [optional_setting MEASURE_SPEF]
    if {$spef ne "" && [file exists $spef]} {
        set fast_spef [setting MEASURE_FAST_SPEF]
        foreach file [list $spef $fast_spef] {
            if {![file readable $file]} {
                error "no parasitics at $file"
            }
        }
        read_spef -corner slow $spef
        read_spef -corner typical $spef
        read_spef -corner fast $fast_spef
        set parasitics "extracted ([file tail $spef] at SS and TT, [file tail $fast_spef] at FF)"
    } else {
        source [setting SET_RC_TCL]
        set parasitics "estimated from placement"
        set layer [optional_setting CLOCK_WIRE_LAYER]
        if {$layer ne ""} {
            set_wire_rc -clock -layer $layer
            append parasitics ", clock wires priced as $layer"
        }
        if {$spef ne ""} {
            append parasitics ", because there is no $spef"
        }
        estimate_parasitics -placement
    }
    set_propagated_clock [all_clocks]

    # Mean register arrival. With three corners loaded, the late arrival is the slow
    # corner's and the early one the fast corner's.
    set slow_sum 0.0
    set fast_sum 0.0
    set count 0
    set macros {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
            lappend macros [get_full_name $inst]
            continue
        }
        # Spare flops have their clock pins tied
        if {[regexp {^spare_} [get_full_name $pin]]} {
            continue
        }
        set slow [property_ps $pin arrival_max_rise]
        set fast [property_ps $pin arrival_min_rise]
        if {$slow eq "" || $fast eq ""} {
            error "[get_full_name $pin] has no clock arrival"
        }
        set slow_sum [expr {$slow_sum + $slow}]
        set fast_sum [expr {$fast_sum + $fast}]
        incr count
    }
    if {[llength $macros] != 18} {
        error "[llength $macros] SRAMs found, expected 18"
    }
    if {!$count} {
        error "no flop clock pins found"
    }
    set slow_mean [expr {$slow_sum / $count}]
    set fast_mean [expr {$fast_sum / $count}]
    if {$fast_mean >= $slow_mean} {
        error [format "the mean register arrival is no earlier at FF (%.1f ps) than at SS (%.1f ps)" $fast_mean $slow_mean]
    }

    # Every SRAM
    set slew_limit 60.0
    set problems {}
    set structure {}
    set figures {}
    set worst_slew {"" -1}
    set worst_setup {"" 1e9}
    set worst_hold {"" 1e9}
    set leads {}
    foreach name [lsort $macros] {
        set inst [get_cells $name]
        set clock [get_pins $name/clk]
        lassign [clock_drivers $clock] drivers on_tree
        set gate ""
        set between {}
        foreach driver $drivers {
            if {[is_clock_gate $driver]} {
                set gate $driver
                break
            }
            lappend between [get_full_name $driver]
        }
        # The gate, or an ungated SRAM's own buffer, must hang on the clock tree, not on the
        # clk port itself or on a logic cell
        if {$gate ne ""} {
            set above [lrange $drivers [expr {[llength $between] + 1}] end]
        } else {
            set between [lrange $between 0 0]
            set above [lrange $drivers 1 end]
        }
        if {!$on_tree || ![llength $above]} {
            lappend problems "$name: [expr {$gate eq "" ? "its clock buffer" : "its clock gate"}] is not on the clock tree"
        }
        if {$gate eq "" && !$ungated} {
            lappend problems "$name: not behind a clock gate"
        }
        set buffer_text [expr {[llength $between] ? [join $between ,] : "none"}]
        if {[llength $between]} {
            append buffer_text " ([get_property [get_cells [lindex $between 0]] ref_name])"
        }

        # Clock arrival and slew
        set slow [property_ps $clock arrival_max_rise]
        set fast [property_ps $clock arrival_min_rise]
        set slew [scene_slew $clock typical]
        set slow_slew [scene_slew $clock slow]
        set fast_slew [scene_slew $clock fast]
        foreach {value what} [list $slow "SS clock arrival" $fast "FF clock arrival" $slew "TT clock slew"] {
            if {$value eq ""} {
                lappend problems "$name: no $what"
            }
        }
        set slow_lead ""
        set fast_lead ""
        if {$slow ne "" && $fast ne ""} {
            set slow_lead [expr {$slow_mean - $slow}]
            set fast_lead [expr {$fast_mean - $fast}]
            lappend leads $slow_lead
            if {$fast >= $slow} {
                lappend problems [format "%s: FF clock arrival %.1f ps is no earlier than SS %.1f ps" $name $fast $slow]
            }
        }
        if {$slew ne ""} {
            if {$slew > $slew_limit} {
                lappend problems [format "%s: TT clock slew %.1f ps over %.0f ps" $name $slew $slew_limit]
            }
            if {$slew > [lindex $worst_slew 1]} {
                set worst_slew [list $name $slew]
            }
            # A TT slew outside the FF to SS range means the corners are mixed up
            if {$slow_slew eq "" || $fast_slew eq "" || $slew < $fast_slew - 0.1 || $slew > $slow_slew + 0.1} {
                lappend problems "$name: TT clock slew [show $slew] ps is not between FF [show $fast_slew] and SS [show $slow_slew] ps"
            }
        }

        # Enable setup at the gate, SS
        set setup ""
        set start "-"
        if {$gate ne ""} {
            set path [lindex [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay max -scenes slow] 0]
            if {$path ne ""} {
                set setup [expr {[get_property $path slack] * [picoseconds]}]
                set start [get_full_name [get_property $path startpoint]]
                if {$setup < [lindex $worst_setup 1]} {
                    set worst_setup [list [get_full_name $gate] $setup]
                }
            } else {
                lappend problems "$name: no setup path to [get_full_name $gate]/ENA"
            }
        }

        # Hold at the data, address, enable and write enable inputs, FF
        set inputs {}
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[get_full_name $pin] ne "$name/clk"} {
                lappend inputs $pin
            }
        }
        set hold ""
        set hold_pin "-"
        set path [lindex [find_timing_paths -to $inputs -path_delay min -scenes fast] 0]
        if {$path ne ""} {
            set hold [expr {[get_property $path slack] * [picoseconds]}]
            set hold_pin [get_full_name [get_property $path endpoint]]
            if {$hold < [lindex $worst_hold 1]} {
                set worst_hold [list $hold_pin $hold]
            }
            set hold_pin [lindex [split $hold_pin /] end]
        } else {
            lappend problems "$name: no hold path to its inputs"
        }

        set gate_text [expr {$gate eq "" ? "none" : "[get_full_name $gate] ([get_property $gate ref_name])"}]
        lappend structure [format "  %-28s %-58s %-67s %s" $name $gate_text $buffer_text $start]
        lappend figures [format "  %-28s %7s %7s %7s %7s %7s %8s %8s  %s" $name [show $slow] [show $fast] \
            [show $slow_lead] [show $fast_lead] [show $slew] [show $setup] [show $hold] $hold_pin]
    }

    puts "  parasitics $parasitics"
    puts "  arrivals of the rising edge with the constraints' derates, late at SS and early at FF"
    puts [format "  mean register arrival over %d flops: SS %.1f ps, FF %.1f ps" $count $slow_mean $fast_mean]
    set aim [optional_setting MACRO_CLOCK_LEAD]
    if {$aim ne ""} {
        puts "  the SRAM clocks aim to lead the mean by $aim ps at SS"
    }
    puts [format "  %-28s %-58s %-67s %s" SRAM "clock gate" "buffer to the clock pin" "enable startpoint"]
    puts [join $structure \n]
    puts [format "  %-28s %7s %7s %7s %7s %7s %8s %8s  %s" SRAM "SS" "FF" "lead SS" "lead FF" "TT slew" \
        "ENA set" "hold FF" "hold pin"]
    puts [join $figures \n]
    puts "  (ps; lead is the mean register arrival less the SRAM's; ENA set is the gate's enable setup slack at SS)"
    foreach problem $problems {
        puts "  problem: $problem"
    }

    set text [format "TT clock slew worst %.1f ps at %s (limit %.0f ps)" [lindex $worst_slew 1] [lindex $worst_slew 0] $slew_limit]
    if {[llength $leads]} {
        append text [format ", lead at SS %.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
    if {[lindex $worst_setup 0] ne ""} {
        append text [format ", gate enable setup at SS worst %.1f ps at %s" [lindex $worst_setup 1] [lindex $worst_setup 0]]
    }
    if {[lindex $worst_hold 0] ne ""} {
        append text [format ", input hold at FF worst %.1f ps at %s" [lindex $worst_hold 1] [lindex $worst_hold 0]]
    }
    append text ", parasitics [lindex [split $parasitics ,] 0]"
    set scope [expr {$ungated ? "18 SRAMs (ungated layout, gates not required)" : "18 SRAMs behind clock gates"}]
    if {[llength $problems]} {
        list FAIL "[llength $problems] problems, first [lindex $problems 0]; $text"
    } else {
        list PASS "$scope; $text"
    }
}
