# Clock insertion delay from the clk port to every flop and SRAM clock pin, slow and fast corners

source [file join [file dirname [info script]] measure_common.tcl]

proc describe {name values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "%s %d sinks, %.1f to %.1f ps, mean %.1f ps" $name [llength $values] $low $high $mean
}

# Rising arrival at every register clock pin, in ps, as a dict of pin and delay. With both
# corners read, the late arrival is the slow corner's and the early one the fast corner's.
proc clock_arrivals {{property arrival_max_rise}} {
    set scale [picoseconds]
    set arrivals {}
    set unclocked {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        # Spare flops are not sinks: their clock pins are tied, off the tree
        if {[regexp {^spare_} [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin $property]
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

proc is_clock_gate {inst} {
    regexp {^ICGx} [get_property $inst ref_name]
}

# Clock input of a buffer, inverter or clock gate
proc clock_input {inst} {
    if {[is_clock_gate $inst]} {
        return [get_pins [get_full_name $inst]/CLK]
    }
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        return [get_pins -of_objects $inst -filter "direction==input"]
    }
    error "[get_full_name $inst] ([get_property $inst ref_name]) drives a clock path"
}

# Driver output pins on the clock path to a pin, from the clk port down
proc clock_path {sink} {
    set drivers {}
    set pin $sink
    while {[llength $drivers] <= 64} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {![llength $driver]} {
            if {![llength [get_ports -quiet -of_objects $net]]} {
                error "the clock path to [get_full_name $sink] starts at [get_full_name $net], not at a port"
            }
            return [lreverse $drivers]
        }
        lappend drivers $driver
        set pin [clock_input [get_cells -of_objects $driver]]
    }
    error "the clock path to [get_full_name $sink] has more than 64 stages"
}

proc arrival {pin property} {
    expr {[get_property $pin $property] * [picoseconds]}
}

# Delay to a register clock pin in parts: clk to the root buffer's output, trunk, clock
# gate and leaves. Without a gate (ungated flops, SRAM branches) the leaves are the run of
# single-load buffers in front of the sink, and at least the last buffer.
proc breakdown {sink property} {
    set path [clock_path $sink]
    set stages [llength $path]
    if {$stages < 2} {
        error "fewer than two buffers between the clk port and [get_full_name $sink]"
    }
    set total [arrival $sink $property]
    set root [arrival [lindex $path 0] $property]
    set gate 0.0
    set gated 0
    set first_leaf [expr {$stages - 1}]
    for {set index 1} {$index < $stages} {incr index} {
        set inst [get_cells -of_objects [lindex $path $index]]
        if {[is_clock_gate $inst]} {
            set gate [expr {[arrival [lindex $path $index] $property] - [arrival [clock_input $inst] $property]}]
            set first_leaf $index
            set gated 1
        }
    }
    if {!$gated} {
        while {$first_leaf > 1} {
            set net [get_nets -of_objects [lindex $path [expr {$first_leaf - 1}]]]
            if {[llength [get_pins -of_objects $net -filter "direction==input"]] != 1} {
                break
            }
            incr first_leaf -1
        }
    }
    set trunk_end [arrival [clock_input [get_cells -of_objects [lindex $path $first_leaf]]] $property]
    set leaf_count [expr {$stages - $first_leaf - $gated}]
    list $root [expr {$trunk_end - $root}] [expr {$first_leaf - 1}] $gate \
        [expr {$total - $trunk_end - $gate}] $leaf_count $total
}

# Distance from the clk pin to a cell's centre, in um
proc pin_distance {pin} {
    set block [ord::get_db_block]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$port_box xMin] + [$port_box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - ([$port_box yMin] + [$port_box yMax]) / 2.0}]
    expr {(abs($x) + abs($y)) / [$block getDbUnitsPerMicron]}
}

proc breakdown_line {corner pin} {
    set property [dict get {SS arrival_max_rise FF arrival_min_rise} $corner]
    lassign [breakdown [get_pins $pin] $property] root trunk trunk_count gate leaves leaf_count total
    format "  %s %6.1f %6.1f %6.1f (%2d) %5.1f %6.1f (%d) %4.0f um  %s" $corner $total $root $trunk $trunk_count \
        $gate $leaves $leaf_count [pin_distance [get_pins $pin]] $pin
}

measure insertion-delay {
    set def [setting MEASURE_DESIGN]
    if {![string match *.def* $def]} {
        error "$def is not a DEF, and the clock tree needs placement"
    }
    define_corners slow fast
    foreach {corner name} {slow SLOW_LIB_FILES fast FAST_LIB_FILES} {
        foreach lib [setting $name] {
            if {![file readable $lib]} {
                error "no library at $lib"
            }
            read_liberty -corner $corner $lib
        }
    }
    read_design $def
    set sdc [setting MEASURE_SDC]
    if {![file readable $sdc]} {
        error "no constraints at $sdc"
    }
    read_sdc $sdc
    set spef [optional_setting MEASURE_SPEF]
    if {$spef ne ""} {
        set fast_spef [setting MEASURE_FAST_SPEF]
        foreach file [list $spef $fast_spef] {
            if {![file readable $file]} {
                error "no parasitics at $file"
            }
        }
        read_spef -corner slow $spef
        read_spef -corner fast $fast_spef
        set parasitics "extracted ([file tail $spef], [file tail $fast_spef])"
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
    set fast [clock_arrivals arrival_min_rise]
    if {$buffers} {
        set slower 0
        dict for {pin delay} $fast {
            if {$delay >= [dict get $arrivals $pin]} {
                incr slower
            }
        }
        if {$slower} {
            error "$slower register clock pins are no earlier at the fast corner than at the slow one"
        }
    }

    # Flops and SRAMs apart
    set delays {flop {} macro {}}
    set fast_delays {flop {} macro {}}
    set worst {flop {"" -1} macro {"" -1}}
    set register_delay {}
    set register_fast {}
    set kinds {}
    dict for {pin delay} $arrivals {
        set inst [get_cells -of_objects [get_pins $pin]]
        set kind [expr {[get_property $inst is_memory] || [get_property $inst is_macro] ? "macro" : "flop"}]
        dict set kinds $pin $kind
        dict lappend delays $kind $delay
        dict lappend fast_delays $kind [dict get $fast $pin]
        dict set register_delay [get_full_name $inst] $delay
        dict set register_fast [get_full_name $inst] [dict get $fast $pin]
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
    puts "  fast corner, rising edge, same parasitics"
    puts "  [describe all: [dict values $fast]]"
    foreach kind {flop macro} {
        puts "  [describe "${kind}s:" [dict get $fast_delays $kind]]"
    }

    # Parts of the delay to the latest flop, and in the breakdown mode to the latest flops
    # behind different drivers, the farthest flops and every SRAM
    set latest_flop [lindex [dict get $worst flop] 0]
    if {$buffers} {
        puts "  parts in ps: total, clk to root buffer output, trunk (buffers), clock gate, leaves (buffers), distance"
        puts [breakdown_line SS $latest_flop]
        puts [breakdown_line FF $latest_flop]
    }
    if {$buffers && [optional_setting MEASURE_BREAKDOWN] ne ""} {
        set flops [dict filter $arrivals script {pin delay} {expr {[dict get $kinds $pin] eq "flop"}}]
        set drivers {}
        set latest {}
        foreach {pin delay} [lsort -stride 2 -index 1 -real -decreasing $flops] {
            set driver [get_full_name [lindex [clock_path [get_pins $pin]] end]]
            if {![dict exists $drivers $driver]} {
                dict set drivers $driver 1
                lappend latest $pin
            }
            if {[llength $latest] == 5} {
                break
            }
        }
        set distances {}
        foreach pin [dict keys $flops] {
            lappend distances [list $pin [pin_distance [get_pins $pin]]]
        }
        set farthest {}
        foreach entry [lrange [lsort -index 1 -real -decreasing $distances] 0 4] {
            lappend farthest [lindex $entry 0]
        }
        set sram_pins [dict keys [dict filter $kinds value macro]]
        foreach {title pins} [list "latest flops" $latest "farthest flops" $farthest "SRAMs" [lsort $sram_pins]] {
            puts "  $title"
            foreach pin $pins {
                puts [breakdown_line SS $pin]
                puts [breakdown_line FF $pin]
            }
        }
    }

    # Skew among the registers next to the load and result ports
    set inputs [get_ports -quiet {ld_* res_*} -filter "direction==input"]
    set outputs [get_ports -quiet {ld_* res_*} -filter "direction==output"]
    if {![llength $inputs] || ![llength $outputs]} {
        error "no ld_* or res_* ports"
    }
    set port_registers {}
    set port_fast {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_delay $name]} {
            dict set port_registers $name [dict get $register_delay $name]
            dict set port_fast $name [dict get $register_fast $name]
        }
    }
    if {![dict size $port_registers]} {
        error "no registers found on the ld_* and res_* port paths"
    }
    set sorted [lsort -stride 2 -index 1 -real $port_registers]
    set skew [expr {[lindex $sorted end] - [lindex $sorted 1]}]
    puts [format "  port registers (ld_*, res_*): %d, skew %.1f ps, from %s at %.1f ps to %s at %.1f ps" \
        [dict size $port_registers] $skew {*}[lrange $sorted 0 1] {*}[lrange $sorted end-1 end]]

    # The port budgets count from the mean arrival at these registers. Release 3.0 had 294.7 ps
    # at SS and 183.9 ps at FF in the sign-off, and a new layout should stay within 10 ps of
    # both. The difference is printed for information and decides no verdict, because the
    # sign-off averages over its own set of registers: on release 3.0's layout this script
    # reads 294.9 ps and 178.7 ps.
    set port_mean_slow [expr {[tcl::mathop::+ {*}[dict values $port_registers]] / double([dict size $port_registers])}]
    set port_mean_fast [expr {[tcl::mathop::+ {*}[dict values $port_fast]] / double([dict size $port_fast])}]
    puts [format "  mean clock arrival at the port registers: SS %.1f ps, FF %.1f ps" $port_mean_slow $port_mean_fast]
    puts [format "  against release 3.0 (SS 294.7 ps, FF 183.9 ps): SS %+.1f ps, FF %+.1f ps, for information (aim within 10 ps)" \
        [expr {$port_mean_slow - 294.7}] [expr {$port_mean_fast - 183.9}]]

    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set text [format "insertion delay %.1f to %.1f ps at SS (%.1f ps derated), %.1f to %.1f ps at FF, over %d sinks (%d SRAMs), port register skew %.1f ps" \
        $low $high $derated_high [tcl::mathfunc::min {*}[dict values $fast]] [tcl::mathfunc::max {*}[dict values $fast]] \
        [llength $all] $macros $skew]
    if {!$buffers} {
        list FAIL "no clock tree (no buffer or inverter on the clock network); $text"
    } elseif {$high > 380.0} {
        list FAIL "$text, over the limit of 380 ps"
    } else {
        list PASS "$text, limit 380 ps"
    }
}
