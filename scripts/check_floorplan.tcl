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
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
        if {[regexp {^spare_} [$inst getName]]} {
            lappend spares $inst
        }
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

# Spare cells: clusters complete, tied low by their own tie cell with outputs open, none in
# a macro's clearance or a channel between macros, at least the specification's count, and
# a cluster within reach of every logic cell. A DEF carries no dont_touch, so the spare
# table of the final database shows that instead.
check spares {
    set expected {}
    foreach {master type count} [setting SPARE_CLUSTER] {
        dict set expected $type [list $master $count]
    }
    set tie_master [setting SPARE_TIE]
    set clearance [expr {round([setting SPARE_MACRO_CLEARANCE] * $dbu)}]
    set channel_width [expr {round([setting SPARE_CHANNEL_WIDTH] * $dbu)}]

    # Keep-out zones: macros grown by the clearance, and channels between facing macros
    set zones {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend zones [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        foreach other_inst $macros {
            set other [$other_inst getBBox]
            set low [expr {max([$box yMin], [$other yMin])}]
            set high [expr {min([$box yMax], [$other yMax])}]
            set gap [expr {[$other xMin] - [$box xMax]}]
            if {$gap > 0 && $gap <= $channel_width && $low < $high} {
                lappend zones [list [$box xMax] $low [$other xMin] $high]
            }
            set low [expr {max([$box xMin], [$other xMin])}]
            set high [expr {min([$box xMax], [$other xMax])}]
            set gap [expr {[$other yMin] - [$box yMax]}]
            if {$gap > 0 && $gap <= $channel_width && $low < $high} {
                lappend zones [list $low [$box yMax] $high [$other yMin]]
            }
        }
    }
    # Stacked macros stand 1 um apart, and that seam would split the channel beside them,
    # so every zone grows by 1 um
    set grow $dbu
    set zones [lmap zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        list [expr {$zx0 - $grow}] [expr {$zy0 - $grow}] [expr {$zx1 + $grow}] [expr {$zy1 + $grow}]
    }]
    proc zoned {zones x0 y0 x1 y1} {
        foreach zone $zones {
            lassign $zone zx0 zy0 zx1 zy1
            if {$x0 < $zx1 && $zx0 < $x1 && $y0 < $zy1 && $zy0 < $y1} {
                return 1
            }
        }
        return 0
    }

    # Clusters by name
    set problems {}
    set clusters {}
    foreach inst $spares {
        if {![regexp {^spare_([^_]+)_(.+)$} [$inst getName] -> cluster rest]} {
            lappend problems "[$inst getName] names no cluster"
            continue
        }
        dict lappend clusters $cluster $inst
    }

    set centres {}
    set in_zones 0
    set used_clusters {}
    dict for {cluster members} $clusters {
        set tie ""
        set found {}
        foreach inst $members {
            set master [[$inst getMaster] getName]
            set box [$inst getBBox]
            if {[zoned $zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                incr in_zones
                if {$in_zones <= 3} {
                    lappend problems "[$inst getName] stands in a macro's clearance or a channel"
                }
            }
            if {[regexp "^spare_${cluster}_tie\$" [$inst getName]] && $master eq $tie_master} {
                set tie $inst
                continue
            }
            if {![regexp "^spare_${cluster}_(.+)_\\d+\$" [$inst getName] -> type]
                || ![dict exists $expected $type] || [lindex [dict get $expected $type] 0] ne $master} {
                lappend problems "[$inst getName] ($master) is of no spare type"
                continue
            }
            dict incr found $type
        }
        dict for {type spec} $expected {
            set have [expr {[dict exists $found $type] ? [dict get $found $type] : 0}]
            if {$have != [lindex $spec 1]} {
                lappend problems "cluster $cluster holds $have $type, expected [lindex $spec 1]"
            }
        }
        if {$tie eq ""} {
            lappend problems "cluster $cluster has no $tie_master"
            continue
        }
        # A free gate has every input on the tie and its output open. A metal-only change
        # uses a gate whole: every input off the tie and the output driving a load.
        set tied [[$tie findITerm L] getNet]
        set free_members {}
        set used {}
        foreach inst $members {
            if {$inst eq $tie} {
                continue
            }
            set tied_inputs 0
            set other_inputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                if {[$iterm getIoType] eq "INPUT"} {
                    if {$tied ne "NULL" && $net eq $tied} {
                        incr tied_inputs
                    } else {
                        incr other_inputs
                    }
                } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set loaded 1
                }
            }
            if {!$other_inputs && !$loaded} {
                lappend free_members $inst
            } elseif {!$tied_inputs && $loaded} {
                lappend used [$inst getName]
            } else {
                lappend problems "[$inst getName] is partly connected ($tied_inputs inputs tied, $other_inputs not, output [expr {$loaded ? "loaded" : "open"}])"
            }
        }

        # Only free gates count towards the clusters and their reach
        set free_gates [lsearch -all -inline -not -regexp [lmap inst $free_members {$inst getName}] {_flop_\d+$}]
        if {[llength $used]} {
            set left {}
            foreach type [dict keys $expected] {
                set count [llength [lsearch -all -regexp $free_gates "^spare_${cluster}_${type}_\\d+\$"]]
                if {$type eq "flop"} {
                    set count [llength [lsearch -all -regexp [lmap inst $free_members {$inst getName}] {_flop_\d+$}]]
                }
                lappend left "$type $count"
            }
            lappend used_clusters "$cluster uses [join [lmap name $used {regsub "^spare_${cluster}_" $name ""}] {, }] and has left [join $left {, }]"
        }
        if {![llength $free_gates]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach inst $free_members {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        dict set centres $cluster [list [expr {$sum_x / [llength $free_members]}] [expr {$sum_y / [llength $free_members]}]]
    }
    foreach line $used_clusters {
        puts "NOTE spares: cluster $line"
    }

    # Gaps from every logic cell to the nearest cluster centre
    set gap_limit [expr {[setting SPARE_GAP_LIMIT] * $dbu}]
    set zone_gap_limit [expr {[setting SPARE_ZONE_GAP_LIMIT] * $dbu}]
    set largest 0
    set largest_zone 0
    set worst ""
    set worst_zone ""
    set points [dict values $centres]
    set logic 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^spare_} [$inst getName]]} {
            continue
        }
        incr logic
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set gap 1e12
        foreach point $points {
            lassign $point px py
            set gap [expr {min($gap, hypot($x - $px, $y - $py))}]
        }
        if {[zoned $zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            if {$gap > $largest_zone} {
                set largest_zone $gap
                set worst_zone [$inst getName]
            }
        } elseif {$gap > $largest} {
            set largest $gap
            set worst [$inst getName]
        }
    }
    if {$largest > $gap_limit} {
        lappend problems [format "%s lies %.1f um from the nearest cluster, over %s um" $worst [microns $largest] [setting SPARE_GAP_LIMIT]]
    }
    if {$largest_zone > $zone_gap_limit} {
        lappend problems [format "%s in a keep-out zone lies %.1f um from the nearest cluster, over %s um" \
            $worst_zone [microns $largest_zone] [setting SPARE_ZONE_GAP_LIMIT]]
    }
    set least [setting SPARE_LEAST_CLUSTERS]
    if {[dict size $centres] < $least} {
        lappend problems "[dict size $centres] clusters with free gates, under $least"
    }

    set text [format "%d clusters with free gates (%d in all, %d used by a change), %d spare cells beside %d logic cells (%.2f%%); largest gap to free gates %.1f um, %.1f um in keep-out zones" \
        [dict size $centres] [dict size $clusters] [llength $used_clusters] [llength $spares] $logic \
        [expr {$logic ? 100.0 * [llength $spares] / $logic : 0}] [microns $largest] [microns $largest_zone]]
    if {![dict size $centres] || [llength $problems]} {
        fail spares "$text: [join [lrange $problems 0 9] {; }]"
    } else {
        pass spares "$text; every cluster complete, every gate free and tied or used whole, none in a keep-out zone"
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
        # Repair also uses the clock inverters (CKINVDC) as data inverters
        if {[regexp {^(INV|CKINV)} $master]} {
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

# Scan flops and clock gating, with the spare flops apart
set flops {}
set plain {}
set spare_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master] && [regexp {^spare_} [$inst getName]]} {
        lappend spare_flops $inst
    } elseif {[regexp {^SDF} $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain $inst
    }
}

puts "NOTE spare flops, on no chain and off the clock tree: [join [lmap inst $spare_flops {$inst getName}] {, }]"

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
    set text "[llength $flops] functional scan flops, [llength $plain] others, $loose with SE not on scan_en;\
        [llength $spare_flops] spare flops apart"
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
    set text [format "%d of %d functional flops (%.1f%%) behind clock gates" $gated $total $percent]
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
        foreach inst $spare_flops {
            if {[dict exists $seen [$inst getName]]} {
                lappend problems "spare flop [$inst getName] stands in chain [dict get $seen [$inst getName]]"
                incr missing
            }
        }
        if {$missing} {
            lappend problems "$missing functional scan flops are on no chain"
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
            pass scan-chains "16 chains of $shortest to $longest flops, every functional scan flop on one, no spare flop"
        }
    }
}

finish
