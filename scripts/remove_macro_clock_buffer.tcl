# A bad layout for the memory clock check: the DEF in IN_DEF with the first SRAM's gated
# clock buffer taken out, so that its clock gate drives the SRAM's clock pin, written to OUT_DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set buffers {}
foreach inst [$block getInsts] {
    if {[string match *_clock_gated* [$inst getName]]} {
        lappend buffers [$inst getName]
    }
}
if {![llength $buffers]} {
    error "remove macro clock buffer: no gated clock buffer in $::env(IN_DEF)"
}
set buffer [$block findInst [lindex [lsort $buffers] 0]]

set input ""
set output ""
foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
    } else {
        set input [$iterm getNet]
    }
}
if {$input eq "" || $output eq ""} {
    error "remove macro clock buffer: [$buffer getName] is not connected on both sides"
}
set gate ""
foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate [[$iterm getInst] getName]
    }
}

# The buffer's loads move to the gate's net
set loads {}
foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} {
        continue
    }
    $iterm disconnect
    $iterm connect $input
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set name [$buffer getName]
odb::dbInst_destroy $buffer
odb::dbNet_destroy $output

write_def $::env(OUT_DEF)
puts "Removed clock buffer $name: $gate now drives [join $loads ,] directly"
