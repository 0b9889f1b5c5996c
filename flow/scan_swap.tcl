# Scan flop swap after the floorplan
#
# The database can't swap masters whose pins differ, so each flop is rebuilt under its own
# name with SE on scan_en. SI stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavor]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            lappend unswapped "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flops now SDFH"
if {[llength $unswapped]} {
    error "scan swap: [llength $unswapped] flops have no scan twin, such as [lindex $unswapped 0]"
}
