# Congestion map for runs/: the router's congestion report drawn over the global-routed DEF
# usage: DEF=... REPORT=... PNG=... [TILE=um] [RESOLUTION=um-per-pixel] openroad -exit scripts/congestion_image.tcl

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach library {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $platform/$library.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $platform/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set tile 2.85
if {[info exists ::env(TILE)]} {
    set tile $::env(TILE)
}

# Tracks over capacity, summed by tile. Each entry of the report is one gcell, with the
# overflow of its edges in one direction and the layers of that direction added up.
set overflow {}
set entries 0
set total 0
set tracks ""
set stream [open $::env(REPORT)]
while {[gets $stream line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
        continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> xa ya xb yb]} {
        if {$tracks eq ""} {
            error "congestion image: an entry without its overflow in $::env(REPORT): $line"
        }
        set key [list [expr {int(floor(($xa + $xb) / 2 / $tile))}] [expr {int(floor(($ya + $yb) / 2 / $tile))}]]
        dict incr overflow $key $tracks
        incr entries
        incr total $tracks
        set tracks ""
    }
}
close $stream
if {$entries == 0 && [file size $::env(REPORT)] > 0} {
    error "congestion image: no entry could be read from $::env(REPORT)"
}
puts "Congestion image: $total tracks over capacity in $entries entries, [dict size $overflow] tiles"

# The image has no colour scale of its own, so each level is drawn as an obstruction on
# a layer whose colour stands for it: M6 (teal) for one track over a tile, M5 (wine) for
# two to four, M7 (pink) for five or more. The viewer skips shapes of a few pixels, so a
# tile must stay some ten pixels wide at the chosen resolution.
dict for {key tracks} $overflow {
    lassign $key column row
    if {$tracks >= 5} {
        set layer M7
    } elseif {$tracks >= 2} {
        set layer M5
    } else {
        set layer M6
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($column * $tile * $dbu)}] [expr {round($row * $tile * $dbu)}] \
        [expr {round(($column + 1) * $tile * $dbu)}] [expr {round(($row + 1) * $tile * $dbu)}]
}

# Macros and pins stay as the frame, wires are hidden
set options {}
foreach layer {M1 M2 M3 M4 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Power Ground Clock Reset Scan Analog} {
    lappend options -display_option [list Nets/$kind false]
}

set resolution 0.3
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PNG)
