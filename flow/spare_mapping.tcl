# Metal-only change on spare gates: read a mapping (spare gate, function, pins to nets, and
# loads moved to a new net), check it against the layout and connect it. Every check runs
# before the first edit, so a bad mapping leaves the block as it was.

proc spare_mapping_find_inst {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

proc spare_mapping_find_net {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

# A spare gate is free while every input is on its cluster's tie net and its output is open
proc spare_mapping_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || ![regexp {^spare_[^_]+_tied$} [$net getName]]} {
                return 0
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}

proc spare_mapping_net_of {block reference number driven} {
    if {[regexp {^(.+)/([^/]+)$} $reference -> inst_name pin]} {
        set inst [spare_mapping_find_inst $block $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "spare mapping line $number: no pin $reference"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "spare mapping line $number: $reference is on no net"
        }
        return [$net getName]
    }
    if {[dict exists $driven $reference] || [spare_mapping_find_net $block $reference] ne "NULL"} {
        return $reference
    }
    error "spare mapping line $number: no net $reference, and no mapped output drives it"
}

proc spare_mapping_read {file} {
    set gates {}
    set loads {}
    set channel [open $file]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] eq "load"} {
            if {[llength $fields] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $fields 1] -> inst pin]} {
                error "spare mapping line $number: expected 'load INSTANCE/PIN NET'"
            }
            lappend loads [list $number $inst $pin [lindex $fields 2]]
            continue
        }
        if {[llength $fields] < 3} {
            error "spare mapping line $number: expected 'SPARE FUNCTION PIN=NET ...'"
        }
        set pins {}
        foreach field [lrange $fields 2 end] {
            if {![regexp {^([^=]+)=(.+)$} $field -> pin net]} {
                error "spare mapping line $number: '$field' is not PIN=NET"
            }
            if {[dict exists $pins $pin]} {
                error "spare mapping line $number: pin $pin given twice"
            }
            dict set pins $pin $net
        }
        lappend gates [list $number [lindex $fields 0] [lindex $fields 1] $pins]
    }
    close $channel
    if {![llength $gates]} {
        error "spare mapping $file maps no spare gate"
    }
    list $gates $loads
}

# Returns the names of the nets whose pins change, new nets included
proc apply_spare_mapping {file cluster_setting} {
    set block [ord::get_db_block]
    lassign [spare_mapping_read $file] gates loads

    set masters {}
    foreach {master_name type count} $cluster_setting {
        dict set masters $type $master_name
    }

    # Checks: free spares of the stated function, every pin given, nets that exist or that
    # exactly one mapped output drives
    set used {}
    set driven {}
    foreach gate $gates {
        lassign $gate number name function pins
        if {![dict exists $masters $function]} {
            error "spare mapping line $number: $function is no spare function ([join [dict keys $masters] {, }])"
        }
        set inst [spare_mapping_find_inst $block $name]
        if {$inst eq "NULL" || ![regexp {^spare_[^_]+_([a-z0-9]+)_\d+$} [$inst getName] -> type]} {
            error "spare mapping line $number: $name is not a spare gate of the layout"
        }
        set master [[$inst getMaster] getName]
        if {$type ne $function || $master ne [dict get $masters $function]} {
            error "spare mapping line $number: $name is a $master ($type), not a $function"
        }
        if {[dict exists $used $name]} {
            error "spare mapping line $number: $name is mapped twice"
        }
        if {![spare_mapping_is_free $inst]} {
            error "spare mapping line $number: $name is already used"
        }
        dict set used $name $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $pins $pin]} {
                error "spare mapping line $number: pin $pin of $name is not given"
            }
            if {[$iterm getIoType] eq "OUTPUT"} {
                set net [dict get $pins $pin]
                if {[spare_mapping_find_net $block $net] ne "NULL"} {
                    error "spare mapping line $number: output net $net already exists"
                }
                if {[dict exists $driven $net]} {
                    error "spare mapping line $number: $net is driven twice"
                }
                dict set driven $net $name
            }
        }
        foreach pin [dict keys $pins] {
            if {[$inst findITerm $pin] eq "NULL"} {
                error "spare mapping line $number: $master has no pin $pin"
            }
        }
    }
    set resolved {}
    foreach gate $gates {
        lassign $gate number name function pins
        dict for {pin reference} $pins {
            dict set resolved $name $pin [spare_mapping_net_of $block $reference $number $driven]
        }
    }
    set moves {}
    foreach load $loads {
        lassign $load number inst_name pin net
        set inst [spare_mapping_find_inst $block $inst_name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
            error "spare mapping line $number: no pin $inst_name/$pin"
        }
        if {[$iterm getIoType] ne "INPUT"} {
            error "spare mapping line $number: $inst_name/$pin is not an input"
        }
        if {![dict exists $driven $net]} {
            error "spare mapping line $number: a load may move only to a net that a mapped output drives"
        }
        lappend moves [list $iterm $net]
    }
    foreach net [dict keys $driven] {
        set read 0
        dict for {name pins} $resolved {
            if {$net in [dict values $pins] && [dict get $driven $net] ne $name} {
                set read 1
            }
        }
        foreach move $moves {
            if {[lindex $move 1] eq $net} {
                set read 1
            }
        }
        if {!$read} {
            error "spare mapping: nothing reads $net"
        }
    }

    # Edits
    set changed {}
    foreach net [dict keys $driven] {
        odb::dbNet_create $block $net
    }
    dict for {name pins} $resolved {
        set inst [dict get $used $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set changed [$old getName] 1
                $iterm disconnect
            }
            set net [spare_mapping_find_net $block [dict get $pins [[$iterm getMTerm] getName]]]
            $iterm connect $net
            dict set changed [$net getName] 1
        }
        $inst setDoNotTouch 0
        puts "spare mapping: [$inst getName] ([[$inst getMaster] getName]) as [join [lmap {pin net} $pins {string cat $pin = $net}] { }]"
    }
    foreach move $moves {
        lassign $move iterm net_name
        set old [$iterm getNet]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$old ne "NULL"} {
            dict set changed [$old getName] 1
            $iterm disconnect
        }
        $iterm connect [spare_mapping_find_net $block $net_name]
        dict set changed $net_name 1
        puts "spare mapping: $pin moves from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
    }
    return [lsort [dict keys $changed]]
}
