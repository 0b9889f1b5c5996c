# Clock insertion delay from the clk port to every flop and SRAM clock pin, slow corner

source [file join [file dirname [info script]] measure_common.tcl]

proc describe {name values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "%s %d sinks, %.1f to %.1f ps, mean %.1f ps" $name [llength $values] $low $high $mean
}

# Rising arrival at every register clock pin, in ps, as a dict of pin and delay
proc clock_arrivals {} {
    set scale [picoseconds]
    set arrivals {}
    set unclocked {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        dict set arrivals [get_full_name $pin] [expr {$arrival * $scale}]
    }
    if {[llength $unclocked]} {
        error "[llength $unclocked] register clock pins have no clock arrival, such as [lrange $unclocked 0 4]"
    }
    return $arrivals
}

measure insertion-delay {
    set def [setting MEASURE_DESIGN]
    if {![string match *.def* $def]} {
        error "$def is not a DEF, and the clock tree needs placement"
    }
    read_libraries SLOW_LIB_FILES
    read_design $def
    set sdc [setting MEASURE_SDC]
    if {![file readable $sdc]} {
        error "no constraints at $sdc"
    }
    read_sdc $sdc
    set spef [optional_setting MEASURE_SPEF]
    if {$spef ne ""} {
        if {![file readable $spef]} {
            error "no parasitics at $spef"
        }
        read_spef $spef
        set parasitics "extracted ([file tail $spef])"
    } else {
        # The clock tree stage prices clock wires on CLOCK_WIRE_LAYER, because the
        # platform's clock resistance is about twice that of M5. We do the same.
        set parasitics "estimated from placement"
        source [setting SET_RC_TCL]
        set layer [optional_setting CLOCK_WIRE_LAYER]
        if {$layer ne ""} {
            set_wire_rc -clock -layer $layer
            append parasitics ", clock wires priced as $layer"
        }
        estimate_parasitics -placement
    }
    if {![llength [get_clocks -quiet clk]]} {
        error "the constraints define no clock clk"
    }
    set_propagated_clock [all_clocks]

    # Clock network from the port, through buffers, inverters and gates
    set buffers 0
    set gates 0
    set seen {}
    set port [[ord::get_db_block] findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on the clk port"
    }
    set nets [get_nets [[$port getNet] getName]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set inst [get_cells -of_objects $load]
                set name [get_full_name $inst]
                if {[dict exists $seen $name]} {
                    continue
                }
                if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
                    incr buffers
                } elseif {[regexp {^ICGx} [get_property $inst ref_name]]} {
                    incr gates
                } else {
                    continue
                }
                dict set seen $name 1
                foreach output [get_pins -of_objects $inst -filter "direction==output"] {
                    lappend next [get_nets -of_objects $output]
                }
            }
        }
        set nets $next
    }

    # The SDC's on-chip variation derates stretch every late arrival by 5%. They are a
    # timing margin, not part of the tree, so the limit applies to the nominal delay and
    # the derated one is shown beside it.
    set derated [clock_arrivals]
    foreach type {early late} {
        set_timing_derate -$type 1.0
        set_timing_derate -$type -cell_delay 1.0 [get_lib_cells */*]
    }
    set arrivals [clock_arrivals]

    # Flops and SRAMs apart
    set delays {flop {} macro {}}
    set worst {flop {"" -1} macro {"" -1}}
    set register_delay {}
    dict for {pin delay} $arrivals {
        set inst [get_cells -of_objects [get_pins $pin]]
        set kind [expr {[get_property $inst is_memory] || [get_property $inst is_macro] ? "macro" : "flop"}]
        dict lappend delays $kind $delay
        dict set register_delay [get_full_name $inst] $delay
        if {$delay > [lindex [dict get $worst $kind] 1]} {
            dict set worst $kind [list $pin $delay]
        }
    }
    set macros [llength [dict get $delays macro]]
    if {$macros != 18} {
        error "$macros SRAM clock pins found, expected 18"
    }
    if {![llength [dict get $delays flop]]} {
        error "no flop clock pins found"
    }
    set all [dict values $arrivals]
    set derated_high [tcl::mathfunc::max {*}[dict values $derated]]

    puts "  slow corner, rising edge, parasitics $parasitics"
    puts "  clock network of $buffers buffers and inverters and $gates clock gates"
    puts "  [describe all: $all]"
    foreach kind {flop macro} {
        lassign [dict get $worst $kind] pin delay
        puts [format "  %s; worst %s at %.1f ps" [describe "${kind}s:" [dict get $delays $kind]] $pin $delay]
    }
    puts [format "  with the constraints' late derates: maximum %.1f ps" $derated_high]

    # Skew among the registers next to the load and result ports
    set inputs [get_ports -quiet {ld_* res_*} -filter "direction==input"]
    set outputs [get_ports -quiet {ld_* res_*} -filter "direction==output"]
    if {![llength $inputs] || ![llength $outputs]} {
        error "no ld_* or res_* ports"
    }
    set port_registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_delay $name]} {
            dict set port_registers $name [dict get $register_delay $name]
        }
    }
    if {![dict size $port_registers]} {
        error "no registers found on the ld_* and res_* port paths"
    }
    set sorted [lsort -stride 2 -index 1 -real $port_registers]
    set skew [expr {[lindex $sorted end] - [lindex $sorted 1]}]
    puts [format "  port registers (ld_*, res_*): %d, skew %.1f ps, from %s at %.1f ps to %s at %.1f ps" \
        [dict size $port_registers] $skew {*}[lrange $sorted 0 1] {*}[lrange $sorted end-1 end]]

    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set text [format "insertion delay %.1f to %.1f ps over %d sinks (%d SRAMs), port register skew %.1f ps" \
        $low $high [llength $all] $macros $skew]
    if {!$buffers} {
        list FAIL "no clock tree (no buffer or inverter on the clock network); $text"
    } elseif {$high > 380.0} {
        list FAIL "$text, over the limit of 380 ps"
    } else {
        list PASS "$text, limit 380 ps"
    }
}
