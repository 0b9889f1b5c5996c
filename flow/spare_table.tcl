# Spare cell table of a routed database, the starting point of a metal-only change

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
set clusters {}
set loose {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
        continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set flop [expr {[$master findMTerm CLK] ne "NULL"}]
    if {!$flop && ![$inst isDoNotTouch]} {
        lappend loose [$inst getName]
    }
    lappend rows [list [$inst getName] [$master getName] [format %.3f [expr {$x / double($dbu)}]] \
        [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient] $cluster \
        [expr {[$inst isDoNotTouch] ? "yes" : "no"}]]
    dict incr clusters $cluster
}
if {![llength $rows]} {
    error "spare table: no spare cells in $::env(SPARE_ODB)"
}
if {[llength $loose]} {
    error "spare table: [llength $loose] spare gates are not dont_touch: [join [lrange $loose 0 4] {, }]"
}

# Spare flops are left free for the clock tree builder, so their column reads no
set table [open $::env(SPARE_TABLE) w]
puts $table "# Spare cells of [$block getName], written by flow/spare_table.tcl from the final database."
puts $table "# Location is the cell origin in um; every input is tied by the cluster's tie cell, every output open."
puts $table [join {cell master x_um y_um orient cluster dont_touch} "\t"]
foreach row [lsort -index 0 $rows] {
    puts $table [join $row "\t"]
}
close $table
puts "Spare table: [llength $rows] cells in [dict size $clusters] clusters, written to $::env(SPARE_TABLE)"
