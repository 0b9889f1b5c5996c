# A bad layout for the floorplan check: the DEF in IN_DEF with the first input of one used
# spare gate put back on its cluster's tie net, written to OUT_DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set target ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster]} {
        continue
    }
    set tie [$block findInst "spare_${cluster}_tie"]
    if {$tie eq "NULL"} {
        continue
    }
    set tied [[$tie findITerm L] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne $tied} {
            set target [list $iterm $tied]
            break
        }
    }
    if {$target ne ""} {
        break
    }
}
if {$target eq ""} {
    error "no used spare gate in $::env(IN_DEF)"
}
lassign $target iterm tied
set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
set old [[$iterm getNet] getName]
$iterm disconnect
$iterm connect $tied
puts "Tied $pin back from $old to [$tied getName]"
write_def $::env(OUT_DEF)
