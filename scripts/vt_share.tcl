# Share of SLVT standard cells

source [file join [file dirname [info script]] measure_common.tcl]

measure slvt-share {
    read_design [setting MEASURE_DESIGN]

    # Taps, fill and decap are left out, and so are the macros
    set counts {R 0 L 0 SL 0}
    set areas {R 0 L 0 SL 0}
    set left_out {taps 0 fill 0 decap 0 macros 0}
    set strangers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr left_out macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict incr left_out taps
        } elseif {[regexp {^DECAP} $name]} {
            dict incr left_out decap
        } elseif {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
            dict incr left_out fill
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
            dict incr counts $flavor
            dict set areas $flavor [expr {[dict get $areas $flavor] + double([$master getWidth]) * [$master getHeight]}]
        } else {
            dict incr strangers $name
        }
    }
    if {[dict size $strangers]} {
        error "cells of no known threshold flavor: [lrange $strangers 0 9]"
    }

    set total [tcl::mathop::+ {*}[dict values $counts]]
    set total_area [tcl::mathop::+ {*}[dict values $areas]]
    if {!$total} {
        error "no standard cells counted"
    }
    set share [percent [dict get $counts SL] $total]
    set text [format "%d of %d logic cells SLVT (%.1f%%, %.1f%% of their area), LVT %d, RVT %d; not counted %s" \
        [dict get $counts SL] $total $share [percent [dict get $areas SL] $total_area] \
        [dict get $counts L] [dict get $counts R] \
        [join [lmap {kind count} $left_out {string cat "$count $kind"}] {, }]]
    if {$share > 28.0} {
        list FAIL "$text; over the limit of 28%"
    } else {
        list PASS "$text; limit 28%"
    }
}
