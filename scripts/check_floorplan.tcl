# Floorplan and scan targets of khojak_pcg, on the DEF that CHECK_DEF names (make check-floorplan)

set passed 0
set failed 0

proc pass {name text} {
    global passed
    incr passed
    puts "PASS $name: $text"
}

proc fail {name text} {
    global failed
    incr failed
    puts "FAIL $name: $text"
}

# A check that stops with an error has failed
proc check {name body} {
    set started [clock milliseconds]
    if {[catch {uplevel 1 $body} message]} {
        fail $name "could not run: $message"
    }
    puts [format "  %s took %.1f s" $name [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "the setting $name is missing"
    }
    return $::env($name)
}

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# Layout
check inputs {
    set def [setting CHECK_DEF]
    if {![file readable $def]} {
        error "no layout at $def"
    }
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
        read_lef $lef
    }
    read_def $def
    pass inputs $def
}
if {$failed} {
    finish
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}

# Utilization over the core (cells with taps, no fill or decap, and macros)
check utilization {
    set area 0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set percent [expr {100.0 * $area / $core_area}]
    set target [setting TARGET_UTILIZATION]
    set least [expr {$target - 10}]
    set text [format "%.1f%% (%d cells, %d macros; %.0f of %.0f um2)" $percent [llength $cells] \
        [llength $macros] [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
    if {$percent > $target} {
        fail utilization "$text, over the target of $target%"
    } elseif {$percent < $least} {
        fail utilization "$text, under $least%: the core is larger than the design needs"
    } else {
        pass utilization "$text, within $least% to $target%"
    }
}

check outline {
    set ratio [expr {double([$core dx]) / [$core dy]}]
    set aim [setting CORE_WIDTH_TO_HEIGHT]
    set text [format "core %.1f x %.1f um, width to height %.3f" [microns [$core dx]] [microns [$core dy]] $ratio]
    if {abs($ratio / $aim - 1) > 0.05} {
        fail outline "$text, more than 5% from $aim"
    } else {
        pass outline "$text, within 5% of $aim"
    }
}

# The 18 memories, fixed, upright or mirrored about the y axis
check macros {
    set expected {fakeram7_256x256 9 fakeram_256x64 3 fakeram7_64x256 5 fakeram7_256x32 1}
    set found {}
    set problems {}
    foreach inst $macros {
        dict incr found [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            lappend problems "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend problems "[$inst getName] stands [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "[$inst getName] lies outside the core"
        }
    }
    dict for {master count} $expected {
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        if {$have != $count} {
            lappend problems "$have of $master, expected $count"
        }
    }
    if {[llength $macros] != 18} {
        lappend problems "[llength $macros] macros, expected 18"
    }
    if {[llength $problems]} {
        fail macros "[join [lrange $problems 0 9] {; }]"
    } else {
        pass macros "18 memories fixed, each R0 or MY, inside the core"
    }
}

# Keep-outs. No row or cell may enter a macro's halo, no cell a placement blockage, and no
# cell a row piece without a tap (the slivers beside macros).
check keep-out {
    set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
    set zones {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
    set halos [llength $zones]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        set box [$blockage getBBox]
        lappend zones [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set problems {}
    set pieces {}
    set narrow 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach zone [lrange $zones 0 $halos-1] {
            lassign $zone name zx0 zy0 zx1 zy1
            if {[$box xMin] < $zx1 && $zx0 < [$box xMax] && [$box yMin] < $zy1 && $zy0 < [$box yMax]} {
                lappend problems "row [$row getName] enters the halo of $name"
                break
            }
        }
        dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
        if {[$box dx] < 14 * $dbu} {
            incr narrow
        }
    }

    set tapped {}
    foreach inst $cells {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set box [$inst getBBox]
            if {[dict exists $pieces [$box yMin]]} {
                foreach span [dict get $pieces [$box yMin]] {
                    lassign $span sx0 sx1
                    if {[$box xMin] >= $sx0 && [$box xMax] <= $sx1} {
                        dict set tapped [$box yMin],$sx0 1
                    }
                }
            }
        }
    }

    set intruders 0
    set untapped 0
    foreach inst $cells {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone name zx0 zy0 zx1 zy1
            if {[$box xMin] < $zx1 && $zx0 < [$box xMax] && [$box yMin] < $zy1 && $zy0 < [$box yMax]} {
                incr intruders
                if {$intruders <= 5} {
                    lappend problems "[$inst getName] stands in the keep-out of $name"
                }
                break
            }
        }
        if {[dict exists $pieces [$box yMin]]} {
            foreach span [dict get $pieces [$box yMin]] {
                lassign $span sx0 sx1
                if {[$box xMin] >= $sx0 && [$box xMax] <= $sx1 && ![dict exists $tapped [$box yMin],$sx0]} {
                    incr untapped
                    if {$untapped <= 5} {
                        lappend problems "[$inst getName] stands in a row piece without a tap"
                    }
                }
            }
        }
    }
    set summary [format "halo %.2f x %.2f um round %d macros, %d hard blockages, %d row pieces under 14 um" \
        [microns $halo_x] [microns $halo_y] $halos [expr {[llength $zones] - $halos}] $narrow]
    if {[llength $problems]} {
        fail keep-out "$summary; $intruders cells in keep-outs, $untapped in untapped rows: [join [lrange $problems 0 9] {; }]"
    } else {
        pass keep-out "$summary; no row or cell in a keep-out, every occupied row piece tapped"
    }
}

# Pin edges and layers
check pins {
    set low [[$tech findLayer M1] getRoutingLevel]
    set high [[$tech findLayer M7] getRoutingLevel]
    set width [$die dx]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set problems {}
    set counts {west 0 east 0 south 0}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[regexp {^(ld_|rst_n$)} $name]} {
            set want west
        } elseif {[regexp {^res_} $name]} {
            set want east
        } elseif {[regexp {^(clk$|scan_)} $name]} {
            set want south
        } else {
            lappend problems "$name belongs to no edge"
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins] || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
            lappend problems "$name is not placed"
            continue
        }
        set box [$bterm getBBox]
        set gaps [dict create \
            west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        if {$side ne $want} {
            lappend problems "$name is on the $side edge, not $want"
            continue
        }
        dict incr counts $side
        foreach pin $pins {
            foreach shape [$pin getBoxes] {
                set level [[$shape getTechLayer] getRoutingLevel]
                if {$level < $low || $level > $high} {
                    lappend problems "$name is on [[$shape getTechLayer] getName], outside M1 to M7"
                }
            }
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$name eq "clk" && abs($x - $middle) > 0.02 * $width} {
            lappend problems [format "clk stands %.1f um from the middle of the south edge" [microns [expr {$x - $middle}]]]
        } elseif {$want eq "south" && abs($x - $middle) > 0.1 * $width} {
            lappend problems [format "%s stands %.1f um from the middle of the south edge" $name [microns [expr {$x - $middle}]]]
        }
    }
    set text "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south"
    if {[llength $problems]} {
        fail pins "$text: [join [lrange $problems 0 9] {; }]"
    } else {
        pass pins "$text; clk in the middle of the south edge, all on M1 to M7"
    }
}

# Signals on M1 to M7, supplies on M8 and M9
check layers {
    set low [[$tech findLayer M1] getRoutingLevel]
    set high [[$tech findLayer M7] getRoutingLevel]
    set problems {}
    foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
        set layer [$tech findLayer [setting $name]]
        if {$layer eq "NULL"} {
            lappend problems "$name names no layer"
        } elseif {[$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
            lappend problems "$name is [setting $name], outside M1 to M7"
        }
    }
    foreach net {VDD VSS} {
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            lappend problems "no $net net"
            continue
        }
        set layers {}
        foreach swire [$supply getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    dict set layers [[$shape getTechLayer] getName] 1
                }
            }
        }
        foreach layer {M8 M9} {
            if {![dict exists $layers $layer]} {
                lappend problems "$net has no straps on $layer"
            }
        }
    }
    if {[llength $problems]} {
        fail layers [join $problems {; }]
    } else {
        pass layers "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], VDD and VSS straps on M8 and M9"
    }
}

# Where a net comes from through buffers and inverters, as {instance pin inversions} or
# {port name inversions}, or nothing
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^INV} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return [list $inst [[$driver getMTerm] getName] $inversions]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

# Scan flops and clock gating
set flops {}
set plain {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain $inst
    }
}

check scan-flops {
    set problems {}
    foreach inst [lrange $plain 0 4] {
        lappend problems "[$inst getName] is a [[$inst getMaster] getName]"
    }
    set loose 0
    foreach inst $flops {
        set net [[$inst findITerm SE] getNet]
        lassign [expr {$net eq "NULL" ? {} : [source_of $net]}] from pin inversions
        if {$from ne "port" || $pin ne "scan_en" || $inversions % 2} {
            incr loose
            if {$loose <= 5} {
                lappend problems "[$inst getName] takes SE from elsewhere"
            }
        }
    }
    set text "[llength $flops] scan flops, [llength $plain] others, $loose with SE not on scan_en"
    if {![llength $flops] || [llength $problems]} {
        fail scan-flops "$text: [join $problems {; }]"
    } else {
        pass scan-flops "$text"
    }
}

check clock-gating {
    set gated 0
    foreach inst [concat $flops $plain] {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            lassign [source_of $net] from pin inversions
            if {$from ne "" && $from ne "port" && $pin eq "GCLK" && $inversions % 2 == 0} {
                incr gated
            }
        }
    }
    set total [expr {[llength $flops] + [llength $plain]}]
    set percent [expr {$total ? 100.0 * $gated / $total : 0}]
    set text [format "%d of %d flops (%.1f%%) behind clock gates" $gated $total $percent]
    if {$percent < 90} {
        fail clock-gating "$text, under 90%"
    } else {
        pass clock-gating "$text"
    }
}

# Chains, traced from each scan_out back to its scan_in
check scan-chains {
    set stitched 0
    foreach inst $flops {
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            incr stitched
        }
    }
    if {!$stitched} {
        puts "NOTE scan-chains: not stitched yet (no SI pin is connected)"
    } else {
        set problems {}
        set lengths {}
        set seen {}
        for {set chain 0} {$chain < 16} {incr chain} {
            set port [$block findBTerm "scan_out\[$chain\]"]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                lappend problems "scan_out\[$chain\] is missing or open"
                continue
            }
            set from [source_of [$port getNet]]
            set length 0
            while {[llength $from] == 3 && [lindex $from 0] ne "port"} {
                lassign $from inst pin
                if {$pin ne "QN" || ![regexp {^SDF} [[$inst getMaster] getName]]} {
                    lappend problems "chain $chain runs through [$inst getName]/$pin"
                    break
                }
                if {[dict exists $seen [$inst getName]]} {
                    lappend problems "[$inst getName] stands in two chains"
                    break
                }
                dict set seen [$inst getName] $chain
                incr length
                set net [[$inst findITerm SI] getNet]
                set from [expr {$net eq "NULL" ? {} : [source_of $net]}]
            }
            if {[lrange $from 0 1] ne [list port "scan_in\[$chain\]"]} {
                lappend problems "chain $chain does not start at scan_in\[$chain\]"
            }
            lappend lengths $length
        }
        set missing [expr {[llength $flops] - [dict size $seen]}]
        if {$missing} {
            lappend problems "$missing scan flops are on no chain"
        }
        if {[llength $lengths] == 16} {
            set longest [tcl::mathfunc::max {*}$lengths]
            set shortest [tcl::mathfunc::min {*}$lengths]
            if {$longest - $shortest > max(1, 0.02 * $longest)} {
                lappend problems "chains run from $shortest to $longest flops"
            }
        }
        if {[llength $problems]} {
            fail scan-chains [join [lrange $problems 0 9] {; }]
        } else {
            pass scan-chains "16 chains of $shortest to $longest flops, every scan flop on one"
        }
    }
}

finish
