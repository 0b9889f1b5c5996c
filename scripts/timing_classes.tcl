# Setup paths of a layout at SS, with the failing register endpoints grouped by class
#
# A class is an endpoint's name with its bit and generate indices taken out, so the 47th
# bit of lane 2's product and every other product bit count as one. The run records quote
# the table this prints.

source [file join [file dirname [info script]] measure_common.tcl]

read_libraries SLOW_LIB_FILES ADDITIONAL_LIBS
read_design [setting TIMING_DESIGN]
source [setting SET_RC_TCL]

# Parasitics: the delivered SPEF of a routed layout, or an estimate from placement
set spef [optional_setting TIMING_SPEF]
if {$spef ne ""} {
    if {![file readable $spef]} {
        error "no parasitics at $spef"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Port budgets count from the built tree, so the constraints are read again once clocks
# are propagated (a placed layout keeps ideal clocks)
set propagated [expr {[optional_setting TIMING_PROPAGATED] eq "1"}]
proc read_constraints {} {
    foreach sdc [setting TIMING_SDC] {
        if {![file readable $sdc]} {
            error "no constraints at $sdc"
        }
        read_sdc $sdc
    }
}
read_constraints
if {$propagated} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

set unit [picoseconds]
set period [expr {[get_property [get_clocks clk] period] * $unit}]
set limit [expr {[optional_setting TIMING_ENDPOINTS] eq "" ? 20000 : [setting TIMING_ENDPOINTS]}]

# Endpoints under the bound (0 unless TIMING_SLACK_MAX gives one in ps), worst first
set bound [expr {[optional_setting TIMING_SLACK_MAX] eq "" ? 0.0 : [setting TIMING_SLACK_MAX]}]
set failing {}
set tns 0.0
set below 0
foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
        -slack_max [expr {$bound / $unit}]] {
    set slack [expr {[get_property $path slack] * $unit}]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    lappend failing [list $slack $endpoint $startpoint]
    if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr below
    }
}
if {[llength $failing] >= $limit} {
    error "the endpoint list reached its limit of $limit; raise TIMING_ENDPOINTS"
}
set worst_path [find_timing_paths -path_delay max -group_path_count 1]
if {![llength $worst_path]} {
    error "no setup path was found"
}
set worst [expr {[get_property [lindex $worst_path 0] slack] * $unit}]

proc class_of {pin} {
    set name [regsub {/[A-Z0-9]+$} $pin ""]
    set name [regsub {\$_[A-Z0-9_]+$} $name ""]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {\\} $name "" name
    return $name
}

set classes {}
foreach entry $failing {
    lassign $entry slack endpoint startpoint
    set class [class_of $endpoint]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack $endpoint $startpoint]
    }
    dict set classes $class [lreplace [dict get $classes $class] 0 0 \
        [expr {[lindex [dict get $classes $class] 0] + 1}]]
}

puts [format "timing at %.0f ps: worst %.1f ps, total %.1f ps, %d failing endpoints, %d classes under %.0f ps" \
    $period $worst $tns $below [dict size $classes] $bound]
puts "class\tendpoints\tworst_ps\tworst_endpoint\tits_startpoint"
dict for {class entry} $classes {
    lassign $entry count slack endpoint startpoint
    puts [format "%s\t%d\t%.1f\t%s\t%s" $class $count $slack $endpoint $startpoint]
}

set detailed [optional_setting TIMING_PATHS]
if {$detailed ne ""} {
    report_checks -path_delay max -group_path_count $detailed -fields {slew cap fanout} -digits 1
}
