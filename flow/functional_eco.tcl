# Functional ECO on the final database of release 1.0
#
# The cells that the change needs come from scripts/eco_cones.py, which lists the fan-in
# cones of the new and changed registers in the new synthesis. Every cell of the start
# keeps its place: new cells go into free sites, new flops hang on a leaf of their own
# clock gate's tree and join the nearest scan chain, and only the nets whose pins changed
# are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "functional ECO: no instance $name in the start database"
    }
    return $inst
}

set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args -for_timing
puts "ECO start: release 1.0 as routed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Routing layers and capacity as in the flow, and the routed state for the incremental router
source [file join [file dirname [info script]] global_route.tcl]
remove_fillers
global_route -start_incremental

# Cells of the start stay where they are
set start_cells {}
foreach inst [$block getInsts] {
    lappend start_cells $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# The cone table
set cells {}
set connections {}
set registers {}
set rewires {}
set table [open $::env(ECO_CONES)]
foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell     { lappend cells [lrange $fields 1 end] }
        connect  { lappend connections [lrange $fields 1 end] }
        register { lappend registers [lrange $fields 1 end] }
        rewire   { lappend rewires [lrange $fields 1 end] }
        default  { error "functional ECO: can't read the cone table line '$line'" }
    }
}
close $table
if {![llength $registers] && ![llength $rewires]} {
    error "functional ECO: the cone table lists no register"
}

# New cells take names of our own, since the synthesis names repeat those of the start.
# The report says which registers each one serves.
set report [open $::env(ECO_REPORT) w]
puts $report "# Cells added by the functional ECO (flow/functional_eco.tcl): cell, master, why"
set new_cells {}
set cell_of {}
set first_master {}
set count 0
foreach cell $cells {
    lassign $cell synth_name master_name readers
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional ECO: no master $master_name"
    }
    set name eco_status_[incr count]
    set inst [odb::dbInst_create $block $master $name]
    dict set cell_of $synth_name $inst
    dict set first_master $name $master_name
    lappend new_cells $inst
    puts $report "$name\t$master_name\tcone of [join [split $readers ,] {, }] (copy of $synth_name)"
}

# Nets driven inside the cones and by the new flops
set net_of {}
set touched {}
set net_count 0
proc new_net {synth_net} {
    global net_of net_count block
    if {![dict exists $net_of $synth_net]} {
        dict set net_of $synth_net [odb::dbNet_create $block eco_status_net_[incr net_count]]
    }
    dict get $net_of $synth_net
}

proc layout_net {synth_net end} {
    global block touched
    switch [lindex $end 0] {
        cone -
        new {
            return [new_net $synth_net]
        }
        port {
            set bterm [$block findBTerm [lindex $end 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "functional ECO: no net on port [lindex $end 1]"
            }
            set net [$bterm getNet]
        }
        pin {
            set net [[[find_inst [lindex $end 1]] findITerm [lindex $end 2]] getNet]
            if {$net eq "NULL"} {
                error "functional ECO: [lindex $end 1]/[lindex $end 2] has no net"
            }
        }
        default {
            error "functional ECO: unknown end '$end'"
        }
    }
    dict set touched [$net getName] $net
    return $net
}

foreach connection $connections {
    lassign $connection synth_name pin synth_net end
    set iterm [[dict get $cell_of $synth_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional ECO: $synth_name has no pin $pin"
    }
    $iterm connect [layout_net $synth_net $end]
}

# New flops: the scan twin of the synthesized flop, as the scan swap makes it
set new_flops {}
foreach register $registers {
    lassign $register name master_name d_net d_end qn_net clock_gate
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavor]} {
        error "functional ECO: no scan twin for $name ($master_name)"
    }
    # The start's register names keep the netlist's escaped brackets, and a new flop must
    # be named the same way, or the SPEF writer and the netlist reader see two names.
    set name [string map {[ \\[ ] \\]} $name]
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
    [$flop findITerm D] connect [layout_net $d_net $d_end]
    [$flop findITerm QN] connect [new_net $qn_net]
    lappend new_flops [list $flop [find_inst $clock_gate]]
    lappend new_cells $flop
    dict set first_master $name SDFHx${size}_ASAP7_75t_$flavor
    puts $report "$name\tSDFHx${size}_ASAP7_75t_$flavor\tnew register of the change, on the tree of $clock_gate"
}
close $report

# Changed registers read their new cone
foreach rewire $rewires {
    lassign $rewire name d_net d_end reason
    set iterm [[find_inst $name] findITerm D]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [layout_net $d_net $d_end]
    puts "ECO: $name reads its new cone ($reason)"
}

# Leaf nets of a clock gate's tree, with the flops on each
proc clock_leaves {gate} {
    set leaves {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set flops {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            }
        }
        if {[llength $flops]} {
            lappend leaves [list $net $flops]
        }
    }
    if {![llength $leaves]} {
        error "functional ECO: [$gate getName] drives no flop"
    }
    return $leaves
}

# First places: a new flop among the flops of its clock gate, a cone cell at the mean of
# what it connects to, found by relaxation with the start's cells held
proc mean_of {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set place {}
foreach entry $new_flops {
    lassign $entry flop gate
    set points {}
    foreach leaf [clock_leaves $gate] {
        foreach sink [lindex $leaf 1] {
            lappend points [centre_of $sink]
        }
    }
    dict set place [$flop getName] [mean_of $points]
}

# An input looks to its net's driver, an output to its loads
set is_new {}
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}

proc point_of {inst} {
    global is_new place
    if {[dict exists $is_new [$inst getName]]} {
        if {[dict exists $place [$inst getName]]} {
            return [list [dict get $place [$inst getName]]]
        }
        return {}
    }
    return [list [centre_of $inst]]
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [$other isOutputSignal] != $output} {
                    lappend points {*}[point_of [$other getInst]]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend points [port_point $bterm]
            }
        }
        if {[llength $points]} {
            dict set place [$inst getName] [mean_of $points]
        }
    }
}

foreach inst $new_cells {
    if {![dict exists $place [$inst getName]]} {
        error "functional ECO: no place for [$inst getName]"
    }
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
check_placement -verbose

set moved 0
foreach {inst status} $start_cells {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        incr moved
    }
}
if {$moved} {
    error "functional ECO: $moved cells of the start lost their lock"
}

# Clock and scan enable from the nearest leaf of the flop's own clock gate
foreach entry $new_flops {
    lassign $entry flop gate
    set best ""
    foreach leaf [clock_leaves $gate] {
        foreach sink [lindex $leaf 1] {
            set gap [distance [centre_of $flop] [centre_of $sink]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap [lindex $leaf 0] $sink]
            }
        }
    }
    lassign $best gap clock_net neighbour
    [$flop findITerm CLK] connect $clock_net
    set enable_net [[$neighbour findITerm SE] getNet]
    [$flop findITerm SE] connect $enable_net
    dict set touched [$clock_net getName] $clock_net
    dict set touched [$enable_net getName] $enable_net
    puts "ECO: [$flop getName] on clock net [$clock_net getName], beside [$neighbour getName]\
        ([format %.1f [expr {double($gap) / $dbu}]] um)"
}

# Scan: each new flop goes into the chain of its nearest scan flop, after that flop
set chains {}
set scan_file [open $::env(ECO_SCAN_START)]
foreach line [split [read $scan_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line chain position name
    dict lappend chains $chain [string map {\\ {}} $name]
}
close $scan_file

foreach entry $new_flops {
    set flop [lindex $entry 0]
    set best ""
    dict for {chain order} $chains {
        for {set position 0} {$position < [llength $order] - 1} {incr position} {
            set inst [$block findInst [lindex $order $position]]
            if {$inst eq "NULL"} {
                error "functional ECO: chain flop [lindex $order $position] is missing"
            }
            set gap [distance [centre_of $flop] [centre_of $inst]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $chain $position]
            }
        }
    }
    lassign $best gap chain position
    set order [dict get $chains $chain]
    set next [find_inst [lindex $order [expr {$position + 1}]]]
    set shift_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $shift_net
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set touched [$shift_net getName] $shift_net
    dict set chains $chain [linsert $order [expr {$position + 1}] [$flop getName]]
    puts "ECO: [$flop getName] joins scan chain $chain at position [expr {$position + 1}]"
}

set scan_file [open $::env(ECO_SCAN) w]
puts $scan_file "# Scan chains of khojak_pcg after the functional ECO (flow/functional_eco.tcl): chain, position from scan_in, flop"
dict for {chain order} $chains {
    set position 0
    foreach name $order {
        puts $scan_file "$chain $position [string map {\[ \\\[ \] \\\]} $name]"
        incr position
    }
}
close $scan_file

# Only the touched nets are routed again
foreach net [concat [dict values $touched] [dict values $net_of]] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $new_cells] cells added, [dict size $net_of] new nets,\
    [dict size $touched] nets of the start routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt

# Repair on extracted wires. The start's cells and its untouched nets are held, so that the
# repair works only on the change. Left free, it padded 827 scan paths of the start to its
# hold margin, which they had met by sign-off's measure in release 1.0.
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt]
extract_parasitics {*}$extract_args -for_timing
puts "ECO: after routing the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

foreach {inst status} $start_cells {
    $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]
            || [string match eco_status_net_* [$net getName]]} {
        continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
}
unset_dont_use $::env(HOLD_CELLS)
source $::env(ROUTED_REPAIR_TCL)
set_dont_use $::env(HOLD_CELLS)

foreach {inst status} $start_cells {
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# The report's last lines: each cell that the repair added, with the pins it drives, and
# each copied cell that it gave another size. Held cells of the start can't be among them.
set known {}
foreach {inst status} $start_cells {
    dict set known [$inst getName] 1
}
set report [open $::env(ECO_REPORT) a]
foreach inst $new_cells {
    dict set known [$inst getName] 1
    set first [dict get $first_master [$inst getName]]
    if {[[$inst getMaster] getName] ne $first} {
        puts $report "# [$inst getName] was $first and is now [[$inst getMaster] getName]: resized by the repair"
    }
}
set repaired 0
foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    # The repair names its hold buffers hold*, and the design repair's buffers otherwise
    set why "buffer of the design repair (slew or load)"
    if {[string match hold* [$inst getName]]} {
        set why "hold buffer of the repair"
    }
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    lappend sinks "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
                }
            }
        }
    }
    puts $report "[$inst getName]\t$master\t$why, drives [join $sinks {, }]"
    incr repaired
}
close $report
puts "ECO: the repair added $repaired cells"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics {*}$extract_args -for_timing
puts "ECO: after repair, [llength [$block getInsts]] cells with fill"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco.sdc
