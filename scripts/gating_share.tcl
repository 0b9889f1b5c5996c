# Share of flops behind an integrated clock gate

source [file join [file dirname [info script]] measure_common.tcl]

# What drives a clock net, looking through the buffers and inverters of the clock tree:
# gate, always-on gate, port or logic
proc clock_origin {net} {
    global origins
    set key [get_full_name $net]
    if {[info exists origins($key)]} {
        return $origins($key)
    }
    set origin logic
    if {[llength [get_ports -quiet -of_objects $net -filter "direction==input"]]} {
        set origin port
    } else {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] == 1} {
            set inst [get_cells -of_objects $driver]
            if {[regexp {^ICGx[^_]*_ASAP7_75t_} [get_property $inst ref_name]]} {
                set origin [gate_kind $inst]
            } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
                set input [get_pins -of_objects $inst -filter "direction==input"]
                set origin [clock_origin [get_nets -of_objects $input]]
            }
        }
    }
    set origins($key) $origin
    return $origin
}

# A gate whose enable is tied high or left open gates nothing
proc gate_kind {inst} {
    set enable [get_pins -quiet [get_full_name $inst]/ENA]
    if {![llength $enable]} {
        error "clock gate [get_full_name $inst] has no ENA pin"
    }
    set net [get_nets -quiet -of_objects $enable]
    if {![llength $net]} {
        return always-on
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] && [regexp {^TIE} [get_property [get_cells -of_objects $driver] ref_name]]} {
        return always-on
    }
    if {![llength $driver] && ![llength [get_ports -quiet -of_objects $net]]} {
        return always-on
    }
    return gate
}

measure clock-gating {
    read_libraries SLOW_LIB_FILES
    read_design [setting MEASURE_DESIGN]

    # Every edge-triggered flop, the SRAMs left out
    set counts {gate 0 always-on 0 port 0 logic 0}
    set spares 0
    set ungated {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
            continue
        }
        # Spare flops wait off the clock tree, their clock pins tied
        if {[regexp {^spare_} [get_full_name $inst]]} {
            incr spares
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set origin [expr {[llength $net] ? [clock_origin $net] : "logic"}]
        dict incr counts $origin
        if {$origin ne "gate"} {
            dict incr ungated [lindex [split [get_full_name $inst] ./] 0]
        }
    }

    set flops [tcl::mathop::+ {*}[dict values $counts]]
    if {!$flops} {
        error "no flops found"
    }
    set gated [dict get $counts gate]
    set share [percent $gated $flops]
    set text [format "%d of %d flops (%.1f%%) behind clock gates; %d on the free clock, %d behind always-on gates, %d clocked from other logic" \
        $gated $flops $share [dict get $counts port] [dict get $counts always-on] [dict get $counts logic]]
    append text "; $spares spare flops apart"
    if {[dict size $ungated]} {
        set units [lsort -stride 2 -index 1 -integer -decreasing $ungated]
        append text "; ungated by unit: [join [lmap {unit count} [lrange $units 0 11] {string cat "$unit $count"}] {, }]"
    }
    if {$share < 90.0} {
        list FAIL "$text; under the target of 90%"
    } else {
        list PASS "$text; target at least 90%"
    }
}
