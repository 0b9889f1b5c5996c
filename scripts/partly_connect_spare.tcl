# A bad layout for the floorplan check: the DEF in IN_DEF with one spare gate partly
# connected, written to OUT_DEF. The first input of a used gate goes back on its cluster's
# tie net. A layout with no used gate has the first input of a free NAND2 moved to a net of
# its own instead.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Gate to change
set target ""
set free_input ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} {
        continue
    }
    set tie [$block findInst "spare_${cluster}_tie"]
    if {$tie eq "NULL"} {
        continue
    }
    set tied [[$tie findITerm L] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm getNet] ne $tied} {
            set target [list $iterm $tied]
            break
        }
        if {$free_input eq "" && $type eq "nand2"} {
            set free_input $iterm
        }
    }
    if {$target ne ""} {
        break
    }
}

if {$target ne ""} {
    lassign $target iterm tied
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $tied
    puts "Tied $pin back from $old to [$tied getName]"
} elseif {$free_input ne ""} {
    set pin "[[$free_input getInst] getName]/[[$free_input getMTerm] getName]"
    set old [[$free_input getNet] getName]
    set net [odb::dbNet_create $block partly_connected_spare]
    $free_input disconnect
    $free_input connect $net
    puts "Moved $pin from $old to the new net [$net getName]"
} else {
    error "no spare gate in $::env(IN_DEF)"
}
write_def $::env(OUT_DEF)
