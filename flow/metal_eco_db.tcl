# Database of the spliced layout for the final report. A DEF carries no dont_touch, so the tie
# cells and every spare gate that the change left free get it back.

foreach lef $::env(METAL_ECO_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_ECO_DEF)
set block [ord::get_db_block]

source [file join [file dirname [info script]] spare_mapping.tcl]
set free 0
set used {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[^_]+_tie$} [$inst getName]]} {
        $inst setDoNotTouch 1
        continue
    }
    if {![regexp {^spare_[^_]+_([a-z0-9]+)_\d+$} [$inst getName] -> type] || $type eq "flop"} {
        continue
    }
    if {[spare_mapping_is_free $inst]} {
        $inst setDoNotTouch 1
        incr free
    } else {
        lappend used [$inst getName]
    }
}
puts "metal ECO database: $free free spare gates dont_touch, [llength $used] used: [join $used {, }]"
write_db $::env(METAL_ECO_ODB)
