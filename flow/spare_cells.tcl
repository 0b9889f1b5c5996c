# Spare cells for metal-only changes, placed after global placement and scan stitching
#
# The core is cut into square tiles. Each tile that holds logic gets a cluster of spare
# gates and a spare scan flop at the logic cell nearest its centre, and a tile crowded with
# logic gets two, one in each half. Clusters are then added until every point of the rows
# lies within reach of one, because repair and hold buffers later fill places that hold no
# logic yet. Clusters keep clear of the macros, the channels between them and the
# blockages. Every input is tied low through the cluster's own tie cell, and every output
# is left open.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set dense_cells $::env(SPARE_DENSE_CELLS)
set least_cells $::env(SPARE_LEAST_CELLS)
set clearance [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]
set channel_width [expr {round($::env(SPARE_CHANNEL_WIDTH) * $dbu)}]
set gap_limit [expr {$::env(SPARE_GAP) * $dbu}]
set zone_gap_limit [expr {$::env(SPARE_ZONE_GAP) * $dbu}]
set sample [expr {round(2.5 * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]

# Cluster contents: master, type name and count, and the tie cell
set contents {}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
    error "spare cells: no master $::env(SPARE_TIE)"
}
set cluster_width [$tie_master getWidth]
foreach {master_name type count} $::env(SPARE_CLUSTER) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
    }
    lappend contents $master $type $count
    incr cluster_width [expr {$count * [$master getWidth]}]
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]

# Keep-out zones: each macro grown by the clearance, and the channels between facing
# macros. Logic cells there are reached from outside, so their gap may be larger. No
# cluster stands in a zone or a placement blockage.
set core [$block getCoreArea]
set zones {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
foreach box $macros {
    lappend zones [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    foreach other $macros {
        set gap_x [expr {[$other xMin] - [$box xMax]}]
        set low_y [expr {max([$box yMin], [$other yMin])}]
        set high_y [expr {min([$box yMax], [$other yMax])}]
        if {$gap_x > 0 && $gap_x <= $channel_width && $low_y < $high_y} {
            lappend zones [list [$box xMax] $low_y [$other xMin] $high_y]
        }
        set gap_y [expr {[$other yMin] - [$box yMax]}]
        set low_x [expr {max([$box xMin], [$other xMin])}]
        set high_x [expr {min([$box xMax], [$other xMax])}]
        if {$gap_y > 0 && $gap_y <= $channel_width && $low_x < $high_x} {
            lappend zones [list $low_x [$box yMax] $high_x [$other yMin]]
        }
    }
}
# Stacked macros stand 1 um apart, and that seam would split the channel beside them, so
# every zone grows by 1 um
set zones [lmap zone $zones {
    lassign $zone x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}]
set barred $zones
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend barred [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# A cluster at (x, y) fills one row from x onwards; legalization may shift it a little
proc free_site {x y} {
    upvar 1 barred barred cluster_width cluster_width row_height row_height margin margin
    expr {![overlaps $barred [expr {$x - $margin}] [expr {$y - $margin}] \
        [expr {$x + $cluster_width + $margin}] [expr {$y + $row_height + $margin}]]}
}

# Logic cells by tile, and whether each lies in a zone
set columns [expr {([$core dx] + $pitch - 1) / $pitch}]
set rows [expr {([$core dy] + $pitch - 1) / $pitch}]
set tiles {}
set zoned_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[overlaps $zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend zoned_cells $x $y
        continue
    }
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $pitch))}]
    set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $pitch))}]
    dict lappend tiles "$column $row" [list $x $y]
}

# Points of the rows outside the zones, every 2.5 um, and which of them can take a cluster
set points {}
set free_points {}
set row_step [expr {max(1, $sample / $row_height)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {(([$box yMin] - [$core yMin]) / $row_height) % $row_step} {
        continue
    }
    for {set x [expr {[$box xMin] + $sample / 2}]} {$x < [$box xMax]} {incr x $sample} {
        set y [$box yMin]
        if {[overlaps $zones $x $y [expr {$x + 1}] [expr {$y + $row_height}]]} {
            continue
        }
        lappend points $x $y
        if {[free_site $x $y]} {
            lappend free_points $x $y
        }
    }
}

# Sites on the grid: the free logic cell nearest the centre of the tile, or of each half
# of a dense tile
set sites {}
set names {}
proc add_site {x y} {
    upvar 1 sites sites names names core core pitch pitch columns columns rows rows
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $pitch))}]
    set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $pitch))}]
    foreach suffix {"" b c d e f g h i j k l m n o p q r s t u v w x y z} {
        set name [format "x%02dy%02d%s" $column $row $suffix]
        if {![dict exists $names $name]} {
            break
        }
    }
    dict set names $name 1
    lappend sites $name $x $y
}

set dense_tiles 0
dict for {tile cells} [lsort -stride 2 -index 0 -dictionary $tiles] {
    lassign $tile column row
    set count [llength $cells]
    if {$count < $least_cells} {
        continue
    }
    set x0 [expr {[$core xMin] + $column * $pitch}]
    set y0 [expr {[$core yMin] + $row * $pitch}]
    set x1 [expr {min($x0 + $pitch, [$core xMax])}]
    set y1 [expr {min($y0 + $pitch, [$core yMax])}]
    if {$count > $dense_cells} {
        incr dense_tiles
        set middle [expr {($x0 + $x1) / 2}]
        set parts [list [list $x0 $middle] [list $middle $x1]]
    } else {
        set parts [list [list $x0 $x1]]
    }
    foreach part $parts {
        lassign $part part_x0 part_x1
        set centre_x [expr {($part_x0 + $part_x1) / 2.0}]
        set centre_y [expr {($y0 + $y1) / 2.0}]
        set ranked {}
        foreach cell $cells {
            lassign $cell x y
            if {$x >= $part_x0 && $x < $part_x1} {
                lappend ranked [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $y]
            }
        }
        foreach candidate [lsort -real -index 0 $ranked] {
            lassign $candidate distance x y
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            if {[free_site $x $y]} {
                add_site $x $y
                break
            }
        }
    }
}
set grid_clusters [expr {[llength $sites] / 3}]

# Gaps: every row point within SPARE_GAP of a cluster, every logic cell in a zone within
# SPARE_ZONE_GAP. While one is farther, a cluster goes on the free point nearest to it.
set targets {}
foreach {x y} $points {
    lappend targets $x $y $gap_limit 1e12
}
foreach {x y} $zoned_cells {
    lappend targets $x $y $zone_gap_limit 1e12
}

proc update_gaps {site_x site_y} {
    upvar 1 targets targets
    set updated {}
    foreach {x y limit gap} $targets {
        lappend updated $x $y $limit [expr {min($gap, hypot($x - $site_x, $y - $site_y))}]
    }
    set targets $updated
}
foreach {name x y} $sites {
    update_gaps $x $y
}

set sites_at {}
foreach {name x y} $sites {
    dict set sites_at "$x $y" 1
}
set settled {}
set added 0
while {$added < $::env(SPARE_MOST_ADDED)} {
    set worst ""
    set worst_excess 0
    foreach {x y limit gap} $targets {
        if {$gap - $limit > $worst_excess && ![dict exists $settled "$x $y"]} {
            set worst [list $x $y]
            set worst_excess [expr {$gap - $limit}]
            set worst_gap $gap
        }
    }
    if {$worst eq ""} {
        break
    }
    lassign $worst target_x target_y
    set site ""
    set best_distance 0
    foreach {x y} $free_points {
        set distance [expr {hypot($x - $target_x, $y - $target_y)}]
        if {$site eq "" || $distance < $best_distance} {
            set site [list $x $y]
            set best_distance $distance
        }
    }

    # A target out of reach of every free point (deep in a channel, say) gets a cluster
    # only where that shortens its gap by more than 5 um; the largest gap below reports it
    if {$site eq "" || [dict exists $sites_at $site] || $worst_gap - $best_distance < 5 * $dbu} {
        dict set settled $worst 1
        continue
    }
    dict set sites_at $site 1
    add_site {*}$site
    update_gaps {*}$site
    incr added
}

set largest 0
set largest_zone 0
foreach {x y limit gap} $targets {
    if {$limit == $gap_limit} {
        set largest [expr {max($largest, $gap)}]
    } else {
        set largest_zone [expr {max($largest_zone, $gap)}]
    }
}

# Clusters: a tie cell, then the gates and the flop side by side in the site's row. Gates
# are dont_touch so that repair leaves them as they are. The flop stays free, because the
# clock tree builder stops on a dont_touch flop, and its clock pin is tied, so it joins
# neither the tree nor a chain.
set created 0
foreach {cluster x y} $sites {
    set prefix "spare_${cluster}"
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    set tied [odb::dbNet_create $block "${prefix}_tied"]
    [$tie findITerm L] connect $tied
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set next_x [expr {$x + [$tie_master getWidth]}]
    incr created

    foreach {master type count} $contents {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "${prefix}_${type}_$index"]
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $tied
                }
            }
            $inst setLocation $next_x $y
            $inst setPlacementStatus PLACED
            if {[$master findMTerm CLK] eq "NULL"} {
                $inst setDoNotTouch 1
            }
            set next_x [expr {$next_x + [$master getWidth]}]
            incr created
        }
    }
    $tied setDoNotTouch 1
}
global_connect

set counts [lsort -integer [lmap cells [dict values $tiles] {llength $cells}]]
puts "Spare cells: logic cells a tile [lindex $counts 0] to [lindex $counts end], median\
    [lindex $counts [expr {[llength $counts] / 2}]]; $dense_tiles tiles over $dense_cells"
puts [format "Spare cells: %d clusters on the grid, %d for gaps; largest gap %.1f um, %.1f um in the zones" \
    $grid_clusters $added [expr {$largest / $dbu}] [expr {$largest_zone / $dbu}]]
puts "Spare cells: [expr {[llength $sites] / 3}] clusters of [expr {$created * 3 / max(1, [llength $sites])}]\
    cells ($created cells)"
