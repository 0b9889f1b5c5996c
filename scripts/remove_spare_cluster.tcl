# A bad layout for the floorplan check: the DEF in IN_DEF without the spare cluster whose
# loss leaves the largest gap, written to OUT_DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set members {}
set centres {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
        set box [$inst getBBox]
        dict lappend centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
if {[dict size $members] < 2} {
    error "remove spare cluster: [dict size $members] clusters in $::env(IN_DEF)"
}
dict for {cluster points} $centres {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set centres $cluster [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# For every logic cell, its nearest and second nearest cluster. Without cluster k, the
# cells nearest to k fall back to their second, so the cluster whose cells would then lie
# farthest out leaves the largest hole.
set holes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^spare_} [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set first ""
    set first_distance 1e12
    set second_distance 1e12
    dict for {cluster centre} $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $first_distance} {
            set second_distance $first_distance
            set first $cluster
            set first_distance $distance
        } elseif {$distance < $second_distance} {
            set second_distance $distance
        }
    }
    if {![dict exists $holes $first] || [dict get $holes $first] < $second_distance} {
        dict set holes $first $second_distance
    }
}
set chosen ""
set farthest 0
dict for {cluster hole} $holes {
    if {$hole > $farthest} {
        set chosen $cluster
        set farthest $hole
    }
}

set nets {}
foreach inst [dict get $members $chosen] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
write_def $::env(OUT_DEF)
puts [format "Removed spare cluster %s (%d cells), which leaves a logic cell %.1f um from the next" $chosen \
    [llength [dict get $members $chosen]] [expr {$farthest / [$block getDbUnitsPerMicron]}]]
