# Hand-off views of the final layout for one corner: the Liberty model, the SPEF and the
# hand-off SDC, and at the slow corner also the abstract LEF. Each corner runs in a session
# of its own, because with two corners loaded the fast model takes the slow clock-to-output
# delays.

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

# VIEW_MODE is a speed grade (1250 or 1175) or shift. The 1.25 GHz session writes every view;
# the others write only their hand-off SDC, on its SPEF.
set mode $::env(VIEW_MODE)
if {$mode ni {1250 1175 shift}} {
    error "views: VIEW_MODE is $mode, not 1250, 1175 or shift"
}
set writer [expr {$mode eq "1250"}]
set sdc_name "khojak_pcg_${mode}_$corner.sdc"

foreach library $::env(VIEW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
source $::env(SET_RC_TCL)

# Parasitics. The extraction reaches the timer only through the SPEF, so the model is timed
# on exactly the wires that are delivered.
if {$writer} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/khojak_pcg_$corner.spef
}
read_spef $out/khojak_pcg_$corner.spef

# The port budgets count from the mean clock arrival, which the constraints measure on
# the built tree, so they are read again once the clocks are propagated.
proc read_constraints {} {
    foreach sdc $::env(VIEW_SDC) {
        read_sdc $sdc
    }
}
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing model
if {$writer} {
    write_timing_model -library_name khojak_pcg_$corner $out/khojak_pcg_$corner.lib
}

# Hand-off constraints. The budgets refer to a register's clock pin, which only this
# layout has, so each delay is written relative to the clk port: an input delay adds the
# register's clock arrival (late for -max, early for -min), an output delay takes it off
# (early for -max, late for -min), as the timer applies them. An output path then loses
# the credit for the clock path that it shared with that register.
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin: $text"
    }
    return [list $early $late]
}

write_sdc -digits 6 $out/$sdc_name.referenced
set source [open $out/$sdc_name.referenced]
set sink [open $out/$sdc_name w]
set converted 0
while {[gets $source line] >= 0} {
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> direction value middle pin ports]} {
        lassign [clock_arrival $pin] early late
        set side [expr {[string match {*-max*} $middle] ? "max" : "min"}]
        switch $direction,$side {
            input,max { set value [expr {$value + $late}] }
            input,min { set value [expr {$value + $early}] }
            output,max { set value [expr {$value - $early}] }
            output,min { set value [expr {$value - $late}] }
        }
        set line [format "set_%s_delay %.3f %s %s" $direction $value $middle $ports]
        incr converted
    }
    if {[string match {*-reference_pin*} $line]} {
        error "a delay with a reference pin is left in the hand-off SDC: $line"
    }
    puts $sink $line
}
close $source
close $sink
file delete $out/$sdc_name.referenced
if {$converted == 0} {
    error "no port delay with a reference pin was found to convert"
}
puts "hand-off SDC: $converted port delays written relative to the clk port in $sdc_name"

# Abstract: every routing layer of the block is closed up to M7, the M8 straps stand as
# obstructions, and the M9 straps are the supply pins, left open for the grid above.
if {$corner eq "slow" && $writer} {
    write_abstract_lef -bloat_occupied_layers $out/khojak_pcg.lef.full
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" {*}[lmap value \
        [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                    lappend straps [format "%.3f %.3f %.3f %.3f" {*}[lmap value \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
                }
            }
        }
    }
    if {![llength $straps]} {
        error "no M8 straps found for the abstract"
    }

    set source [open $out/khojak_pcg.lef.full]
    set sink [open $out/khojak_pcg.lef w]
    set inside 0
    set replaced 0
    while {[gets $source line] >= 0} {
        if {$line eq "  OBS"} {
            set inside 1
            incr replaced
            puts $sink $line
            foreach layer {M1 M2 M3 M4 M5 M6 M7} {
                puts $sink "    LAYER $layer ;"
                puts $sink "     RECT  $outline ;"
            }
            puts $sink "    LAYER M8 ;"
            foreach strap [lsort -unique $straps] {
                puts $sink "     RECT  $strap ;"
            }
            continue
        }
        if {$inside && $line eq "  END"} {
            set inside 0
        }
        if {!$inside} {
            puts $sink $line
        }
    }
    close $source
    close $sink
    if {$replaced != 1} {
        error "the abstract has $replaced obstruction sections, expected one"
    }
    file delete $out/khojak_pcg.lef.full
}
