# Clock arrival at every clock buffer, clock gate and register of a layout, slow corner,
# written as a table for scripts/layout_picture.py

source [file join [file dirname [info script]] measure_common.tcl]

read_libraries SLOW_LIB_FILES
read_design [setting MEASURE_DESIGN]
read_sdc [setting MEASURE_SDC]
set spef [optional_setting MEASURE_SPEF]
if {$spef ne ""} {
    read_spef $spef
} else {
    source [setting SET_RC_TCL]
    set layer [optional_setting CLOCK_WIRE_LAYER]
    if {$layer ne ""} {
        set_wire_rc -clock -layer $layer
    }
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Nominal delays, as the insertion-delay limit is read
foreach type {early late} {
    set_timing_derate -$type 1.0
    set_timing_derate -$type -cell_delay 1.0 [get_lib_cells */*]
}

# Clock inputs: register clock pins, then the inputs of every cell on a clock net
set pins [all_registers -edge_triggered -clock_pins]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend pins {*}[get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"]
    }
}

set scale [picoseconds]
set table [open [setting ARRIVALS] w]
puts $table "instance\tpin\tarrival_ps"
set written {}
foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $written $name]} {
        continue
    }
    dict set written $name 1
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
    }
    set inst [get_cells -of_objects $pin]
    puts $table [format "%s\t%s\t%.1f" [get_full_name $inst] [get_property $pin lib_pin_name] \
        [expr {$arrival * $scale}]]
}
close $table
if {![dict size $written]} {
    error "no clock arrival found"
}
puts "clock arrivals of [dict size $written] pins in [setting ARRIVALS]"
