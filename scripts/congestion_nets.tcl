# Nets of the global router's congestion report inside one region, with their drivers and loads
# usage: make congestion-nets REGION="x0 y0 x1 y1"

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(REGION) region_x0 region_y0 region_x1 region_y1

# Edges of the report that lie in the region
set report [open $::env(REPORT)]
set edges 0
set over 0
set names {}
set sources {}
while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> list]} {
        set sources [regsub -all {net:} $list {}]
    } elseif {[regexp {congestion:([0-9]+)} $line -> tracks]} {
        set excess $tracks
    } elseif {[regexp {bbox = \(([-0-9.]+), ?([-0-9.]+)\) - \(([-0-9.]+), ?([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        if {$x0 >= $region_x0 && $x1 <= $region_x1 && $y0 >= $region_y0 && $y1 <= $region_y1} {
            incr edges
            incr over $excess
            foreach name $sources {
                dict incr names $name
            }
        }
        set sources {}
    }
}
close $report
if {$edges == 0} {
    error "no congested edge of $::env(REPORT) lies in the region $::env(REGION)"
}
puts [format "%d congested edges, %d tracks over, %d nets in the region %s" \
    $edges $over [dict size $names] $::env(REGION)]

# Unit of an instance: the first level of its hierarchical name. Cells that the repairs
# added have flat names, so a net is followed through added buffers and inverters to the
# driver and the loads that synthesis gave it.
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return top
    }
    return [lindex $parts 0]
}

proc is_added_repeater {inst} {
    if {[string first . [$inst getName]] >= 0} {
        return 0
    }
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {($direction eq "output") == [$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "undriven"}]
        }
        if {![is_added_repeater $driver]} {
            return [$driver getName]
        }
        set net [[lindex [signal_pins $driver input] 0] getNet]
    }
    error "no source within 64 repeaters"
}

proc sinks_of {net} {
    set sinks {}
    set queue [list $net]
    set visited 0
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[incr visited] > 10000} {
            error "more than 10000 nets behind [$net getName]"
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_added_repeater $inst]} {
                lappend queue [[lindex [signal_pins $inst output] 0] getNet]
            } else {
                lappend sinks [$inst getName]
            }
        }
        foreach bterm [$current getBTerms] {
            lappend sinks "port [$bterm getName]"
        }
    }
    return $sinks
}

proc unit_counts {names} {
    set counts {}
    foreach name $names {
        if {[string match "port *" $name]} {
            dict incr counts port
        } else {
            dict incr counts [unit_of $name]
        }
    }
    return [join [lmap {unit count} $counts {format "%s:%d" $unit $count}] " "]
}

# One line a net: its edges in the region, its span, the source and the loads that
# synthesis gave it
set pairs {}
set missing 0
puts [format "%-16s %5s %-26s %-44s %s" net edges "span x, y" source loads]
foreach name [lsort [dict keys $names]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr missing
        puts [format "%-16s %5d not in the database" $name [dict get $names $name]]
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set span [format "%.0f-%.0f, %.0f-%.0f" [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
    set source [source_of $net]
    set sinks [sinks_of $net]
    puts [format "%-16s %5d %-26s %-44s %s" $name [dict get $names $name] $span $source [unit_counts $sinks]]
    set source_unit [expr {[string match "port *" $source] ? "port" : [unit_of $source]}]
    foreach unit [lsort -unique [lmap sink $sinks {expr {[string match "port *" $sink] ? "port" : [unit_of $sink]}}]] {
        dict incr pairs "$source_unit -> $unit"
    }
}

puts "Nets by source unit and load unit"
foreach pair [lsort [dict keys $pairs]] {
    puts [format "  %-40s %d" $pair [dict get $pairs $pair]]
}
if {$missing} {
    error "$missing nets of the report are not in $::env(ODB)"
}
