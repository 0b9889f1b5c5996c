# Metal-only change on a routed layout: spare gates connected from a mapping, and only the
# nets whose pins changed routed again, on the layers that METAL_ECO_LAYERS allows
#
# The router moves neighbours and clock trunks even where their wires are fixed, so every
# other net is made special here, with its wiring as special wires that the router must
# leave. Only the changed nets come out of this session: scripts/splice_def.py puts them
# into the start's DEF.

foreach lef $::env(METAL_ECO_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_ECO_START)
set block [ord::get_db_block]

source [file join [file dirname [info script]] spare_mapping.tcl]
set changed [apply_spare_mapping $::env(METAL_ECO_MAPPING) $::env(SPARE_CLUSTER)]
set channel [open $::env(METAL_ECO_NETS) w]
puts $channel [join $changed \n]
close $channel
puts "metal ECO: [llength $changed] nets change: [join $changed {, }]"

# Held wiring
proc hold_wiring {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set origin [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getName] in $changed} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        continue
    }
    hold_wiring $net
    incr held
}
puts "metal ECO: $held nets held as special wiring"

# Routing of the changed nets
lassign $::env(METAL_ECO_LAYERS) bottom top
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    -droute_end_iter $::env(METAL_ECO_ROUTE_ITERATIONS) -output_drc $::env(METAL_ECO_DRC)

set unrouted {}
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "metal ECO: no wiring for [join $unrouted {, }]"
}
write_def $::env(METAL_ECO_ROUTED)
