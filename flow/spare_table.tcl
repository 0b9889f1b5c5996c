# Spare cell table of a routed database, the starting point of a metal-only change

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] spare_mapping.tcl]

# A change lifts dont_touch from the spare gates it uses, and from no other
set rows {}
set clusters {}
set loose {}
set held {}
set used 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
        continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set flop [expr {[$master findMTerm CLK] ne "NULL"}]
    set tie [expr {[$master findMTerm L] ne "NULL"}]
    set free [expr {$tie || [spare_mapping_is_free $inst]}]
    if {!$flop && $free && ![$inst isDoNotTouch]} {
        lappend loose [$inst getName]
    }
    if {!$free && [$inst isDoNotTouch]} {
        lappend held [$inst getName]
    }
    if {!$free} {
        incr used
    }
    lappend rows [list [$inst getName] [$master getName] [format %.3f [expr {$x / double($dbu)}]] \
        [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient] $cluster \
        [expr {[$inst isDoNotTouch] ? "yes" : "no"}] [expr {$free ? "no" : "yes"}]]
    dict incr clusters $cluster
}
if {![llength $rows]} {
    error "spare table: no spare cells in $::env(SPARE_ODB)"
}
if {[llength $loose]} {
    error "spare table: [llength $loose] free spare gates are not dont_touch: [join [lrange $loose 0 4] {, }]"
}
if {[llength $held]} {
    error "spare table: [llength $held] used spare gates are still dont_touch: [join [lrange $held 0 4] {, }]"
}

# Spare flops are left free for the clock tree builder, so their column reads no
set table [open $::env(SPARE_TABLE) w]
puts $table "# Spare cells of [$block getName], written by flow/spare_table.tcl from the final database."
puts $table "# Location is the cell origin in um. A free cell has every input on its cluster's tie cell and its"
puts $table "# output open; used names the cells that a metal-only change connected."
puts $table [join {cell master x_um y_um orient cluster dont_touch used} "\t"]
foreach row [lsort -index 0 $rows] {
    puts $table [join $row "\t"]
}
close $table
puts "Spare table: [llength $rows] cells in [dict size $clusters] clusters, $used used, written to $::env(SPARE_TABLE)"
