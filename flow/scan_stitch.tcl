# Scan chains stitched by location after global placement
#
# The flops are cut into balanced chains by x. Each chain runs up and down an even number
# of columns inside its own strip, so both of its ends lie at the south edge near the scan
# pins. SDFH has only QN, so every flop inverts the shifted data.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set columns $::env(SCAN_CHAIN_COLUMNS)

# Scan flops by centre
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set total [llength $flops]
if {$total < $chain_count * $columns} {
    error "scan stitch: only $total scan flops for $chain_count chains"
}
foreach flop $flops {
    if {[[[lindex $flop 0] findITerm SI] getNet] ne "NULL"} {
        error "scan stitch: [[lindex $flop 0] getName] is already stitched"
    }
}

# First reset stage: its D comes straight from rst_n. No chain may end on it.
set reset_net [[$block findBTerm rst_n] getNet]
set first_reset_stage {}
foreach iterm [$reset_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        foreach next [[[$inst findITerm Y] getNet] getITerms] {
            if {[[$next getMTerm] getName] eq "D"} {
                lappend first_reset_stage [[$next getInst] getName]
            }
        }
    } elseif {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend first_reset_stage [$inst getName]
    }
}

# Chain ends. Functional mode times each scan_out at the result budget, and the scan pins
# sit together in the middle of the south edge, up to 200 um from a strip's south end. Each
# chain therefore ends on the free flop nearest its scan_out pin, so that the long wire lies
# on the chain's own shift path, which has the whole period.
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin [$block findBTerm "scan_out\[$chain\]"]
    if {$pin eq "NULL"} {
        error "scan stitch: scan_out\[$chain\] is missing"
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    set shortest {}
    set index 0
    foreach flop $flops {
        lassign $flop inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {($shortest eq "" || $distance < $shortest) && [$inst getName] ni $first_reset_stage} {
            set nearest $index
            set shortest $distance
        }
        incr index
    }
    lappend ends [lindex $flops $nearest 0]
    set flops [lreplace $flops $nearest $nearest]
}

# Chain order
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set strip [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set order {}
    set first 0
    for {set column 0} {$column < $columns} {incr column} {
        set length [expr {$size / $columns + ($column < $size % $columns)}]
        set piece [lsort -integer -index 2 [lrange $strip $first [expr {$first + $length - 1}]]]
        incr first $length
        if {$column % 2} {
            set piece [lreverse $piece]
        }
        foreach flop $piece {
            lappend order [lindex $flop 0]
        }
    }

    lappend order [lindex $ends $chain]
    lappend chains $order
}

# The RTL ties scan_out low through buffers. Those cells go, and the port joins the last QN.
proc take_off_tie {bterm} {
    set net [$bterm getNet]
    set cells {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^TIE} $master]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
                break
            }
            lappend cells $driver
            break
        }
        if {![regexp {^BUF} $master] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            error "scan stitch: [$bterm getName] is driven by [$driver getName] ($master), not by a tie"
        }
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    set nets {}
    if {[$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
        $bterm disconnect
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        } elseif {[$net getName] eq [$bterm getName]} {
            # Synthesis named the shared constant net after this port
            $net rename scan_out_tie
        }
    }
    return [llength $cells]
}

# Net on a pin, made if the pin has none
proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Every scan port gets a buffer of its own at the south edge
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set core_bottom [[$block getCoreArea] yMin]

proc buffer_at {block master name bterm input output} {
    upvar 1 core_bottom core_bottom
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $core_bottom
    $inst setPlacementStatus PLACED
}

# Stitching
set removed 0
set report [open $::env(SCAN_CHAINS_FILE) w]
puts $report "# Scan chains of khojak_pcg, written by flow/scan_stitch.tcl: chain, position from scan_in, flop"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: the ports of chain $chain are missing"
    }

    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $port_net
    }
    set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    buffer_at $block $port_buffer "scan_in_${chain}_buffer" $scan_in $port_net $net
    set position 0
    foreach flop $order {
        [$flop findITerm SI] connect $net
        puts $report "$chain $position [$flop getName]"
        set net [net_of $block [$flop findITerm QN] "scan_chain_${chain}_$position"]
        incr position
    }

    incr removed [take_off_tie $scan_out]
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $port_net
    buffer_at $block $port_buffer "scan_out_${chain}_buffer" $scan_out $net $port_net
}
close $report

# Ties that fed only the scan_out buffers
foreach inst [$block getInsts] {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                if {!$loads} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}

set lengths [lmap order $chains {llength $order}]
puts "Scan stitch: [tcl::mathop::+ {*}$lengths] flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], $removed tie and buffer cells taken off scan_out"
