# Power of one window of the workload run, for scripts/power_windows.sh

source [file join [file dirname [info script]] measure_common.tcl]
package require json

proc seconds_per {unit} {
    if {![regexp {^(\d+)(fs|ps|ns|us)$} $unit -> count prefix]} {
        error "unknown time scale $unit"
    }
    expr {$count * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $prefix]}
}

# Every net's activity goes on its driver, a cell output or an input port, and the power
# tool carries it to the loads. The clock port keeps the activity of its clock. Returns
# the share of driven nets that got one, the clk cycles of the table and their period in ps.
proc annotate {table} {
    set drivers {}
    foreach net [get_nets *] {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] == 1} {
            dict set drivers [get_full_name $net] [list pin $driver]
        }
    }
    foreach port [all_inputs] {
        if {![sta::is_clock_src [sta::get_port_pin $port]]} {
            dict set drivers [get_full_name $port] [list port $port]
        }
    }

    set stream [open $table]
    if {[gets $stream header] < 0 || ![regexp {^duration (\d+) (\S+)$} $header -> duration unit]} {
        close $stream
        error "$table has no duration line"
    }
    set length [expr {$duration * [seconds_per $unit] / [sta::unit_scale time]}]
    if {$length <= 0} {
        close $stream
        error "$table covers no time"
    }
    set found 0
    set clock_toggles 0
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]]
                || ![string is integer -strict [lindex $line 2]]} {
            close $stream
            error "unparsed line in $table: $line"
        }
        lassign $line name high toggles
        if {$name eq "clk"} {
            set clock_toggles $toggles
        }
        if {![dict exists $drivers $name]} {
            continue
        }
        set density [expr {$toggles / $length}]
        set duty [expr {double($high) / $duration}]
        lassign [dict get $drivers $name] kind object
        if {$kind eq "port"} {
            set_power_activity -input_ports $object -density $density -duty $duty
        } else {
            set_power_activity -pins $object -density $density -duty $duty
        }
        incr found
    }
    close $stream
    if {$clock_toggles < 2} {
        error "no clk cycle in $table"
    }
    list [percent $found [dict size $drivers]] [expr {$clock_toggles / 2}] \
        [expr {$length * [picoseconds] / ($clock_toggles / 2.0)}]
}

# Period of clk in the constraints, in ps, which must be the bench's within 1%
proc clock_period {bench} {
    set clock [get_clocks -quiet clk]
    if {![llength $clock]} {
        error "the constraints define no clock clk"
    }
    set period [expr {[get_property $clock period] * [picoseconds]}]
    if {abs($period - $bench) > 0.01 * $bench} {
        error [format "the constraints' clock period of %.1f ps is more than 1%% from the bench's %.1f ps" \
            $period $bench]
    }
    return $period
}

# POWER_CLOCK_ONLY stops after the clock check, before any activity is read
set status [catch {
    set bench [setting POWER_PERIOD_PS]
    if {![string is double -strict $bench] || $bench <= 0} {
        error "POWER_PERIOD_PS is not a period in ps: $bench"
    }
    set clock_only [expr {[optional_setting POWER_CLOCK_ONLY] ne ""}]
    if {!$clock_only} {
        set window [setting POWER_WINDOW]
        set table [setting POWER_ACTIVITY]
        set report [setting POWER_REPORT]
        if {![file readable $table]} {
            error "no activity table at $table"
        }
    }
    set design [setting MEASURE_DESIGN]
    read_libraries TC_NLDM_LIB_FILES ADDITIONAL_LIBS
    read_design $design
    read_sdc [setting MEASURE_SDC]
    set period [clock_period $bench]
    if {$clock_only} {
        puts [format "clock %.1f ps, the bench's %.1f ps" $period $bench]
        exit 0
    }
    set spef [optional_setting MEASURE_SPEF]
    if {$spef ne ""} {
        if {![file readable $spef]} {
            error "no parasitics at $spef"
        }
        read_spef $spef
        set wires "extracted wires ([file tail $spef])"
    } elseif {[string match *.def* $design]} {
        set wires "wires estimated from placement"
        source [setting SET_RC_TCL]
        set layer [optional_setting CLOCK_WIRE_LAYER]
        if {$layer ne ""} {
            set_wire_rc -clock -layer $layer
            append wires " (clock wires as $layer)"
        }
        estimate_parasitics -placement
    } else {
        set wires "pin loads only, no wires"
    }
    if {[string match *.def* $design]} {
        set_propagated_clock [all_clocks]
    }

    lassign [annotate $table] share cycles activity_period
    if {abs($activity_period - $period) > 0.01 * $period} {
        error [format "the %s window's activity has a clock period of %.1f ps, not the constraints' %.1f ps" \
            $window $activity_period $period]
    }
    if {$share < 99.0} {
        error [format "only %.1f%% of the driven nets have activity in the %s window" $share $window]
    }

    # Group totals in watts
    report_power -format json -digits 6 > $report
    set stream [open $report]
    set groups [json::json2dict [read $stream]]
    close $stream
    set values {}
    foreach group {Total Macro Pad Sequential Combinational Clock} {
        if {![dict exists $groups $group total]} {
            error "no $group total in $report"
        }
        lappend values [dict get $groups $group total]
    }
    lassign $values total macro pad
    puts "wires $wires"
    puts [format "clock %.1f ps, %d cycles" $period $cycles]
    puts [format "window %s %.6e %s %.2f" $window [expr {$total - $macro - $pad}] $values $share]
} message]
if {$status} {
    puts "error: $message"
    exit 1
}
