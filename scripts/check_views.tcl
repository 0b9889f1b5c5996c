# Read-back of the hand-off views against flat timing of the final layout

# A port's arc in the model may differ from flat timing of the layout by this much. Both
# runs see the same input slews and loads, so what is left is the model's own error. 5 ps
# is below the smallest signed-off margin (hold, +6.5 ps), so a model within it can't hide
# a miss at the top.
set tolerance 5.0

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "the setting $name is missing"
    }
    return [string trim $::env($name)]
}

proc readable {path} {
    if {![file readable $path]} {
        error "no file at $path"
    }
    return $path
}

# Worst setup and hold slack of every signal port, in ps
proc write_port_table {path} {
    set stream [open $path w]
    puts $stream "port\tdirection\tsetup\thold"
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq "clk"} {
            continue
        }
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        puts $stream [format "%s\t%s\t%s\t%s" $name [get_property $port direction] $setup $hold]
        incr count
    }
    close $stream
    puts "$count ports written to $path"
}

# A top with the block's signal pins as its own ports, as the chip level instantiates it
proc write_top {master path} {
    set widths {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set index -1
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        dict set directions $name [string tolower [$mterm getIoType]]
        if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
            dict set widths $name [expr {$index + 1}]
        }
    }
    set stream [open $path w]
    puts $stream "module views_top ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $stream "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
    puts $stream "  [$master getName] u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
}

# The edge and layer of each pin group (interface document, pin placement)
proc pin_place {name} {
    switch -regexp -- $name {
        {^(ld_|rst_n$)} { return {west M4} }
        {^res_} { return {east M4} }
        {^(clk|scan_)} { return {south M5} }
    }
    return {}
}

proc edge_of {box width height} {
    lassign $box x0 y0 x1 y1
    set edges {}
    if {$x0 == 0} { lappend edges west }
    if {$x1 == $width} { lappend edges east }
    if {$y0 == 0} { lappend edges south }
    if {$y1 == $height} { lappend edges north }
    return $edges
}

# Pins on their edges and layers, supply pins on M9 only, M1 to M7 closed over the whole
# outline and nothing obstructed on M9
proc check_abstract {master} {
    set faults {}
    set width [$master getWidth]
    set height [$master getHeight]
    set signals 0
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
        if {![llength $shapes]} {
            lappend faults "$name has no shape"
            continue
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies $name
            foreach shape $shapes {
                if {[lindex $shape 0] ne "M9"} {
                    lappend faults "supply pin $name has a shape on [lindex $shape 0]"
                }
            }
            continue
        }
        incr signals
        set place [pin_place $name]
        if {![llength $place]} {
            lappend faults "$name belongs to no pin group"
            continue
        }
        lassign $place edge layer
        foreach shape $shapes {
            lassign $shape shape_layer box
            if {$shape_layer ne $layer || $edge ni [edge_of $box $width $height]} {
                lappend faults "$name is on $shape_layer at the [join [edge_of $box $width $height] /] edge, expected $layer at the $edge"
            }
        }
    }
    if {[lsort $supplies] ne {VDD VSS}} {
        lappend faults "supply pins are {$supplies}, expected VDD and VSS"
    }

    set closed {}
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr obstructed $layer
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            dict set closed $layer 1
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {![dict exists $closed $layer]} {
            lappend faults "$layer is not obstructed over the whole outline"
        }
    }
    if {[dict exists $obstructed M9]} {
        lappend faults "M9 carries obstructions over the supply pins"
    }
    puts [format "abstract: %d signal pins, supply pins %s on M9, obstructions on %s" \
        $signals [join $supplies " and "] [join [lsort [dict keys $obstructed]] " "]]
    foreach fault $faults {
        puts "abstract fault: $fault"
    }
    return [llength $faults]
}

# The clock pin's insertion delay in a model: the first rise value of its earliest and
# latest clock tree path, at the least input slew
proc model_insertion {path} {
    set stream [open [readable $path]]
    set text [read $stream]
    close $stream
    set clock [string first {pin("clk")} $text]
    set found {}
    foreach side {min max} {
        set arc [string first "timing_type : ${side}_clock_tree_path" $text $clock]
        set table [string first {values("} $text $arc]
        if {$clock < 0 || $arc < 0 || $table < 0
                || [scan [string range $text [expr {$table + 8}] end] %f value] != 1} {
            error "$path has no $side clock tree path on clk"
        }
        lappend found $value
    }
    return $found
}

proc read_table {path} {
    set stream [open [readable $path]]
    gets $stream header
    if {$header ne "port\tdirection\tsetup\thold"} {
        close $stream
        error "$path has no table header"
    }
    set table {}
    while {[gets $stream line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] != 4} {
            close $stream
            error "unparsed line in $path: $line"
        }
        lassign $fields port direction setup hold
        foreach value [list $setup $hold] {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                close $stream
                error "$port has no finite slack in $path ($setup, $hold): a port without an arc"
            }
        }
        dict set table $port [list $direction $setup $hold]
    }
    close $stream
    if {![dict size $table]} {
        error "$path holds no port"
    }
    return $table
}

# Arc errors (model less flat) by class, for one corner. A setup, hold or late
# clock-to-output arc that is too large shows as less slack in the model, an early
# clock-to-output arc as more. Returns the number of classes beyond the tolerance.
proc compare_corner {label model flat report} {
    set failed 0
    set classes {
        setup {input 1 -1}
        hold {input 2 -1}
        clock_to_output_late {output 1 -1}
        clock_to_output_early {output 2 1}
    }
    if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} {
        puts $report "$label: the model and the netlist have different ports"
        return 1
    }
    dict for {class rule} $classes {
        lassign $rule direction column sign
        set count 0
        set sum 0.0
        set worst 0.0
        set worst_port ""
        dict for {port values} $flat {
            if {[lindex $values 0] ne $direction} {
                continue
            }
            set difference [expr {$sign * ([lindex [dict get $model $port] $column] - [lindex $values $column])}]
            incr count
            set sum [expr {$sum + $difference}]
            if {$worst_port eq "" || abs($difference) > abs($worst)} {
                set worst $difference
                set worst_port $port
            }
        }
        if {!$count} {
            puts $report "$label $class: no port"
            incr failed
            continue
        }
        set beyond [expr {abs($worst) > $::tolerance}]
        puts $report [format "%-14s %-22s %4d ports  mean %+6.2f ps  largest %+7.2f ps  %-14s %s" \
            $label $class $count [expr {$sum / $count}] $worst $worst_port [expr {$beyond ? "BEYOND" : "within"}]]
        incr failed $beyond
    }
    return $failed
}

set step [setting CHECK_STEP]
set views [setting VIEWS_DIR]

switch $step {
    sdc {
        # The hand-off SDC alone on the final netlist
        set name khojak_pcg_1250_[setting VIEW_CORNER].sdc
        if {[info exists ::env(CHECK_SDC)]} {
            set name $::env(CHECK_SDC)
        }
        set sdc [readable $views/$name]
        foreach library [setting VIEW_LIB_FILES] {
            read_liberty $library
        }
        read_verilog [readable $views/khojak_pcg.v]
        link_design khojak_pcg
        puts "hand-off SDC follows"
        read_sdc $sdc
        puts "hand-off SDC read"
    }
    model {
        # The abstract and the model under a small top, as the chip level reads them
        set corner [setting VIEW_CORNER]
        read_lef [readable [setting TECH_LEF]]
        read_lef [readable $views/khojak_pcg.lef]
        set master [[ord::get_db] findMaster khojak_pcg]
        if {$master eq "NULL"} {
            error "the abstract has no macro khojak_pcg"
        }
        set faults [check_abstract $master]
        read_liberty [readable $views/khojak_pcg_$corner.lib]
        set top [setting CHECK_TOP]
        write_top $master $top
        read_verilog $top
        link_design views_top
        read_sdc [readable $views/khojak_pcg_1250_$corner.sdc]
        write_port_table [setting CHECK_TABLE]
        if {$faults} {
            error "the abstract has $faults faults"
        }
    }
    flat {
        # The final netlist with its SPEF
        set corner [setting VIEW_CORNER]
        if {[info commands read_lef] ne ""} {
            foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
                read_lef [readable $lef]
            }
        }
        foreach library [setting VIEW_LIB_FILES] {
            read_liberty $library
        }
        read_verilog [readable $views/khojak_pcg.v]
        link_design khojak_pcg
        read_spef [readable $views/khojak_pcg_$corner.spef]
        read_sdc [readable $views/khojak_pcg_1250_$corner.sdc]
        write_port_table [setting CHECK_TABLE]
    }
    compare {
        set folder [setting CHECK_DIR]
        set report [open [setting CHECK_REPORT] w]
        puts $report "Liberty models of $views against flat timing of the final layout"
        puts $report "(netlist, SPEF and hand-off SDC of each corner), as arc errors: model less flat, in ps"
        puts $report ""
        puts $report "Flat timing by the timer that wrote the models, held to $tolerance ps:"
        set failed 0
        foreach corner {slow fast} {
            if {[catch {
                set model [read_table $folder/model_$corner.tsv]
                set flat [read_table $folder/flat_$corner.tsv]
            } message]} {
                close $report
                puts "FAIL check-views: $message"
                exit 1
            }
            incr failed [compare_corner $corner $model $flat $report]
        }

        # OpenSTA's cell delays differ a little from those of the timer that wrote the
        # models, so its figures measure the two timers as well as the views. They are
        # given for the integration notes and fail nothing.
        puts $report ""
        puts $report "Flat timing by OpenSTA, for information and held to nothing:"
        foreach corner {slow fast} {
            if {[catch {
                set model [read_table $folder/model_$corner.tsv]
                set flat [read_table $folder/opensta_$corner.tsv]
            } message]} {
                close $report
                puts "FAIL check-views: $message"
                exit 1
            }
            compare_corner $corner $model $flat $report
        }

        puts $report ""
        puts $report "Insertion delay of clk in the models, at the least input slew:"
        foreach corner {slow fast} {
            if {[catch {model_insertion $views/khojak_pcg_$corner.lib} insertion]} {
                close $report
                puts "FAIL check-views: $insertion"
                exit 1
            }
            puts $report [format "%-14s %.1f to %.1f ps" $corner {*}$insertion]
        }
        close $report

        set stream [open [setting CHECK_REPORT]]
        puts -nonewline [read $stream]
        close $stream
        if {$failed} {
            puts "FAIL check-views: $failed arc classes beyond $tolerance ps or not compared"
            exit 1
        }
        puts "PASS check-views: every arc class within $tolerance ps at SS and FF"
    }
    default {
        error "unknown step $step"
    }
}
