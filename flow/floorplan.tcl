# Floorplan of khojak_pcg
#
# The flow sources this file twice. Before the rows exist it only sizes the core. At macro
# placement it places the macros, blocks the slivers beside them and the channel mouths,
# and places the pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow sources this file inside a procedure, so the procedures below reach its variables
# with upvar.

# Layout settings (um)
set channel 15.0
set pin_gap 24.0
set sliver 14.0
set least_middle_band 40.0
set track 0.048

# The 64x256 macros bring as many pins as the coupling macros on 46.8 um of edge instead
# of 84 um. Their pairs face a channel wider by that ratio, so that the pin escapes and
# hold buffers have the same room per pin as in the coupling channels.
set pair_channel 27.0

# Macros that would abut stand this far apart instead. Abutting macros put their pins and
# obstructions closer than the M1 to M4 spacing rules allow.
set macro_gap 1.008

# Macro groups by master, count and instance name (the RTL may add a prefix to the path)
set groups {
    coupling         {fakeram7_256x256 9 {u_coupling_(\d+)}}
    landmark_inverse {fakeram_256x64   3 {u_landmark_inverse_(\d+)}}
    camera_block     {fakeram7_64x256  3 {u_camera_block_(\d+)}}
    vector           {fakeram7_64x256  2 {u_vector_(\d+)}}
    observation_list {fakeram7_256x32  1 {u_observation_list()}}
}

set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set group ""
    dict for {name spec} $groups {
        lassign $spec master_name count pattern
        if {[$master getName] eq $master_name
            && [regexp "(?:^|\[./\])$pattern\[./\]u_macro\$" [$inst getName] -> index]} {
            set group $name
            break
        }
    }
    if {$group eq ""} {
        error "floorplan: macro [$inst getName] ([$master getName]) belongs to no group"
    }
    if {$index eq ""} {
        set index 0
    }
    dict set macros $group $index $inst
}

dict for {name spec} $groups {
    lassign $spec master_name count pattern
    for {set index 0} {$index < $count} {incr index} {
        if {![dict exists $macros $name $index]} {
            error "floorplan: $name $index ($master_name) is missing"
        }
    }
    if {[dict size [dict get $macros $name]] != $count} {
        error "floorplan: found [dict size [dict get $macros $name]] $name macros, expected $count"
    }
}

proc size_of {inst} {
    upvar 1 dbu dbu
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_of [dict get $macros coupling 0]] coupling_width coupling_height
lassign [size_of [dict get $macros camera_block 0]] camera_width camera_height
lassign [size_of [dict get $macros vector 0]] vector_width vector_height
lassign [size_of [dict get $macros landmark_inverse 0]] inverse_width inverse_height

# The coupling macros stand in a north row and a south row, in pairs that face a channel
set coupling_count [dict size [dict get $macros coupling]]
set north_count [expr {($coupling_count + 1) / 2}]
set south_count [expr {$coupling_count - $north_count}]
set north_span [expr {$north_count * $coupling_width + (($north_count + 1) / 2) * ($channel + $macro_gap) - $macro_gap}]
set south_span [expr {$south_count * $coupling_width + (($south_count + 1) / 2) * ($channel + $macro_gap) - $macro_gap}]

if {![llength [$block getRows]]} {
    # Core size from the synthesized area
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
    set core_area [expr {($cell_area * $::env(CELL_AREA_GROWTH) + $macro_area) / $utilization}]
    set width [expr {sqrt($core_area * $::env(CORE_WIDTH_TO_HEIGHT))}]

    # The north row (coupling, then the camera blocks across a channel) and the south row
    # (coupling, the pin gap, the landmark inverse stacks and the vectors) set floors on the
    # width. The clock pin at the middle of the south edge must also clear the coupling row.
    set north_floor [expr {$north_span + 2 * $camera_width + $pair_channel}]
    set south_floor [expr {max(2 * ($south_span + 1), $south_span + $pin_gap + 2 * $inverse_width \
        + $channel + $sliver + 2 * $vector_width + $pair_channel)}]
    set width [expr {max($width, $north_floor, $south_floor)}]
    set height [expr {$core_area / $width}]

    set site ""
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL" && $site ne ""} {
            break
        }
    }
    set site_width [expr {[$site getWidth] / double($dbu)}]
    set row_height [expr {[$site getHeight] / double($dbu)}]
    set width [expr {ceil($width / $site_width) * $site_width}]
    set height [expr {ceil($height / $row_height) * $row_height}]

    # A fixed outline overrides the derived one, which stays in the log for comparison
    set derived [format "%.1f x %.1f um" $width $height]
    if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
        lassign $::env(CORE_SIZE) width height
        puts "Floorplan: core fixed at $width x $height um, derived $derived"
    }
    if {$height < 2 * $coupling_height + $least_middle_band} {
        error "floorplan: a core of [format %.1f $height] um leaves too little room between the macro rows"
    }

    set margin $::env(CORE_MARGIN)
    set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
    set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
    puts [format "Floorplan: cells %.1f um2 (x %.2f), macros %.1f um2, core %.1f x %.1f um (floors %.1f north, %.1f south)" \
        $cell_area $::env(CELL_AREA_GROWTH) $macro_area $width $height $north_floor $south_floor]
    return
}

# Macros
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

# Macro origins go on the M4 and M5 track grid, inside the core
proc place_on_track {inst x y orient} {
    upvar 1 track track dbu dbu x0 x0 y0 y0 x1 x1 y1 y1
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {round($x / $track) * $track}]
    set y [expr {round($y / $track) * $track}]
    if {$x < $x0 - 1e-6} {
        set x [expr {$x + $track}]
    } elseif {$x + $width > $x1 + 1e-6} {
        set x [expr {$x - $track}]
    }
    if {$y < $y0 - 1e-6} {
        set y [expr {$y + $track}]
    } elseif {$y + $height > $y1 + 1e-6} {
        set y [expr {$y - $track}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

# Coupling order by slot, north row first. Triad k (coupling 3k to 3k+2) shares one write
# data register, whose nets reach the pin edges of all three macros. Triad 0 takes the
# west channel of the north row and the macro below it, triad 1 the rest of the north row
# and triad 2 the rest of the south row. In index order triad 1 ended in the south-west
# corner, and the write buses of triads 0 and 1 crossed over the macros between channels.
set order {0 1 3 4 5 2 6 7 8}
if {[llength $order] != $coupling_count || $north_count != 5} {
    error "floorplan: the coupling order is written for 9 macros, 5 of them in the north row"
}

# Coupling pairs from the west edge: the left macro of a pair is mirrored, so that both
# pin edges face the channel between them.
set slot 0
foreach index $order {
    if {$slot < $north_count} {
        set column $slot
        set y [expr {$y1 - $coupling_height}]
    } else {
        set column [expr {$slot - $north_count}]
        set y $y0
    }
    set x [expr {$x0 + ($column / 2) * (2 * $coupling_width + $channel + $macro_gap)}]
    if {$column % 2} {
        set x [expr {$x + $coupling_width + $channel}]
        set orient R0
    } else {
        set orient MY
    }
    place_on_track [dict get $macros coupling $index] $x $y $orient
    incr slot
}

# Camera blocks in the north-east: block 0 over block 1 at the edge, block 2 across a channel
set camera_x [expr {$x1 - $camera_width}]
lassign [place_on_track [dict get $macros camera_block 0] $camera_x [expr {$y1 - $camera_height}] R0] x y
place_on_track [dict get $macros camera_block 1] $x [expr {$y - $camera_height - $macro_gap}] R0
place_on_track [dict get $macros camera_block 2] [expr {$x - $pair_channel - $camera_width}] $y MY

# Vectors in the south-east, facing a channel
lassign [place_on_track [dict get $macros vector 1] [expr {$x1 - $vector_width}] $y0 R0] x y
place_on_track [dict get $macros vector 0] [expr {$x - $pair_channel - $vector_width}] $y MY

# The pin gap lies at the middle of the south edge, or just east of the coupling row where
# the core is narrow. The landmark inverse and observation list stacks follow it.
set middle [expr {($x0 + $x1) / 2}]
set gap_west [expr {max($middle - $pin_gap / 2, $x0 + $south_span)}]
set gap_east [expr {$gap_west + $pin_gap}]
set inverse_x $gap_east
set stack_x [expr {$inverse_x + $inverse_width + $channel}]
lassign [place_on_track [dict get $macros landmark_inverse 0] $inverse_x $y0 MY] x y
place_on_track [dict get $macros landmark_inverse 1] $x [expr {$y + $inverse_height + $macro_gap}] MY
lassign [place_on_track [dict get $macros landmark_inverse 2] $stack_x $y0 R0] x y
place_on_track [dict get $macros observation_list 0] $x [expr {$y + $inverse_height + $macro_gap}] R0

# Placed macro boxes (um)
set boxes {}
dict for {name members} $macros {
    dict for {index inst} $members {
        set box [$inst getBBox]
        lappend boxes [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

foreach a $boxes {
    lassign $a inst ax0 ay0 ax1 ay1
    if {$ax0 < $x0 - 1e-3 || $ay0 < $y0 - 1e-3 || $ax1 > $x1 + 1e-3 || $ay1 > $y1 + 1e-3} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach b $boxes {
        lassign $b other bx0 by0 bx1 by1
        if {$inst ne $other && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# Channel mouths. A coupling channel carries the read and write buses of its two macros,
# and they all turn into the band where the channel opens. The global placer kept that
# corner full of logic and global routing overflowed there, so a soft blockage keeps it
# free of cells from this far inside the channel to as far into the band.
set mouth_depth 10.0
dict for {index inst} [dict get $macros coupling] {
    if {[$inst getOrient] ne "MY"} {
        continue
    }
    set box [$inst getBBox]
    dict for {other partner} [dict get $macros coupling] {
        set facing [$partner getBBox]
        set gap [expr {([$facing xMin] - [$box xMax]) / double($dbu)}]
        if {[$partner getOrient] ne "R0" || [$facing yMin] != [$box yMin] || $gap <= 0 || $gap > $channel + 1} {
            continue
        }
        set xa [expr {[$box xMax] / double($dbu)}]
        set xb [expr {[$facing xMin] / double($dbu)}]
        if {[$box yMin] / double($dbu) > ($y0 + $y1) / 2} {
            set edge [expr {[$box yMin] / double($dbu)}]
        } else {
            set edge [expr {[$box yMax] / double($dbu)}]
        }
        set blockage [odb::dbBlockage_create $block [expr {round($xa * $dbu)}] \
            [expr {round(($edge - $mouth_depth) * $dbu)}] [expr {round($xb * $dbu)}] \
            [expr {round(($edge + $mouth_depth) * $dbu)}]]
        $blockage setSoft
        puts [format "Floorplan: soft blockage at the channel mouth %.2f %.2f %.2f %.2f" \
            $xa [expr {$edge - $mouth_depth}] $xb [expr {$edge + $mouth_depth}]]
    }
}

# The landmark stacks open into the band in the same way: the channel between the inverse
# and observation-list stacks (with the narrow top of the observation list, where its
# cells had crowded next to the channel's blockage), and the column above the pin gap,
# where the scan and clock nets climb from the south edge past the inverse stack.
set inverse_top [dict get $macros landmark_inverse 1]
set list_top [dict get $macros observation_list 0]
set edge [expr {[[$inverse_top getBBox] yMax] / double($dbu)}]
set inverse_west [expr {[[$inverse_top getBBox] xMin] / double($dbu)}]
set mouths [list \
    [list [expr {[[$inverse_top getBBox] xMax] / double($dbu)}] [expr {[[$list_top getBBox] xMax] / double($dbu) + $mouth_depth}]] \
    [list $gap_west [expr {$inverse_west + $mouth_depth}]]]
foreach mouth $mouths {
    lassign $mouth xa xb
    set blockage [odb::dbBlockage_create $block [expr {round($xa * $dbu)}] \
        [expr {round(($edge - $mouth_depth) * $dbu)}] [expr {round($xb * $dbu)}] \
        [expr {round(($edge + $mouth_depth) * $dbu)}]]
    $blockage setSoft
    puts [format "Floorplan: soft blockage at the landmark stack mouth %.2f %.2f %.2f %.2f" \
        $xa [expr {$edge - $mouth_depth}] $xb [expr {$edge + $mouth_depth}]]
}

# Rows narrower than the sliver width beside a macro get no taps, so such gaps are blocked.
# Gaps within the halos get no rows at all.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc block_sliver {xa ya xb yb} {
    upvar 1 block block dbu dbu
    odb::dbBlockage_create $block [expr {round($xa * $dbu)}] [expr {round($ya * $dbu)}] \
        [expr {round($xb * $dbu)}] [expr {round($yb * $dbu)}]
    puts [format "Floorplan: sliver blockage %.2f %.2f %.2f %.2f" $xa $ya $xb $yb]
}

foreach a $boxes {
    lassign $a inst ax0 ay0 ax1 ay1
    if {$ax0 - $x0 > $halo_x && $ax0 - $x0 < $sliver} {
        block_sliver $x0 $ay0 $ax0 $ay1
    }
    if {$x1 - $ax1 > $halo_x && $x1 - $ax1 < $sliver} {
        block_sliver $ax1 $ay0 $x1 $ay1
    }
    if {$ay0 - $y0 > $halo_y && $ay0 - $y0 < $sliver} {
        block_sliver $ax0 $y0 $ax1 $ay0
    }
    if {$y1 - $ay1 > $halo_y && $y1 - $ay1 < $sliver} {
        block_sliver $ax0 $ay1 $ax1 $y1
    }
    foreach b $boxes {
        lassign $b other bx0 by0 bx1 by1
        set gap_x [expr {$bx0 - $ax1}]
        if {$gap_x > 2 * $halo_x && $gap_x < $sliver && $ay0 < $by1 && $by0 < $ay1} {
            block_sliver $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
        }
        set gap_y [expr {$by0 - $ay1}]
        if {$gap_y > 2 * $halo_y && $gap_y < $sliver && $ax0 < $bx1 && $bx0 < $ax1} {
            block_sliver [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
        }
    }
}

# Pins by edge
set sides {west {} east {} south {}}
set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
    }
}
foreach name [lsort -dictionary $names] {
    if {[regexp {^(ld_|rst_n$)} $name]} {
        dict lappend sides west $name
    } elseif {[regexp {^res_} $name]} {
        dict lappend sides east $name
    } elseif {[regexp {^(clk|scan_)} $name]} {
        dict lappend sides south $name
    } else {
        error "floorplan: port $name has no side"
    }
}

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]

# The longest stretch of a vertical edge that no macro covers
proc free_stretch {edge_x} {
    upvar 1 boxes boxes y0 y0 y1 y1
    set covered {}
    foreach b $boxes {
        lassign $b inst bx0 by0 bx1 by1
        if {abs($bx0 - $edge_x) < 1.0 || abs($bx1 - $edge_x) < 1.0} {
            lappend covered [list $by0 $by1]
        }
    }
    set best {0 0}
    set start $y0
    foreach span [lsort -real -index 0 $covered] {
        lassign $span lo hi
        if {$lo - $start > [lindex $best 1] - [lindex $best 0]} {
            set best [list $start $lo]
        }
        set start [expr {max($start, $hi)}]
    }
    if {$y1 - $start > [lindex $best 1] - [lindex $best 0]} {
        set best [list $start $y1]
    }
    return $best
}

proc spread_pins {names layer edge_x lo hi} {
    upvar 1 track track
    set count [llength $names]
    set step [expr {($hi - $lo) / $count}]
    if {$step < 2 * $track} {
        error "floorplan: $count pins do not fit between [format %.1f $lo] and [format %.1f $hi] um"
    }
    set index 0
    foreach name $names {
        set y [expr {$lo + ($index + 0.5) * $step}]
        set y [expr {round(($y - $track / 4) / $track) * $track + $track / 4}]
        place_pin -pin_name $name -layer $layer -location [list $edge_x $y] -force_to_die_boundary
        incr index
    }
}

# Control pins of each stream sit in the middle of its data pins
foreach {side edge_x core_x} [list west $die_x0 $x0 east $die_x1 $x1] {
    set data [lsearch -all -inline -regexp [dict get $sides $side] {_data\[}]
    set control [lsearch -all -inline -not -regexp [dict get $sides $side] {_data\[}]
    set half [expr {[llength $data] / 2}]
    set names [concat [lrange $data 0 [expr {$half - 1}]] $control [lrange $data $half end]]
    lassign [free_stretch $core_x] lo hi
    spread_pins $names M4 $edge_x [expr {$lo + 2}] [expr {$hi - 2}]
}

# The clock pin at the middle, the scan pins spread over the rest of the gap
set scan [lsearch -all -inline -not -exact [dict get $sides south] clk]
set clock_x [expr {min(max($middle, $gap_west + 1), $gap_east - 1)}]
set step [expr {($pin_gap - 2) / [llength $scan]}]
set slots {}
for {set index 0} {$index <= [llength $scan]} {incr index} {
    lappend slots [expr {$gap_west + 1 + $index * $step}]
}
set nearest 0
for {set index 1} {$index < [llength $slots]} {incr index} {
    if {abs([lindex $slots $index] - $clock_x) < abs([lindex $slots $nearest] - $clock_x)} {
        set nearest $index
    }
}
set slots [lreplace $slots $nearest $nearest]
place_pin -pin_name clk -layer M5 -location [list [expr {round($clock_x / $track) * $track + $track / 4}] $die_y0] \
    -force_to_die_boundary
foreach name $scan slot $slots {
    set x [expr {round($slot / $track) * $track + $track / 4}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_y0] -force_to_die_boundary
}
