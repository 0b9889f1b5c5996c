# Worst slack through each net of a metal-only change, one corner and one check a run (sta)
#
# Environment: PATHS_LIBS (Liberty of the corner, standard cells first), PATHS_NETLIST,
# PATHS_SPEF, PATHS_SDC, PATHS_NETS (one net a line), PATHS_DELAY (max or min). A net that
# the netlist lacks reads "absent"; a net with no timed path through it fails the run.

foreach name {PATHS_LIBS PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_NETS PATHS_DELAY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL changed-paths: the setting $name is missing"
        exit 1
    }
}

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design khojak_pcg
foreach sdc $::env(PATHS_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set channel [open $::env(PATHS_NETS)]
set nets [regexp -all -inline {\S+} [read $channel]]
close $channel

set delay $::env(PATHS_DELAY)
set scale [expr {[sta::unit_scale time] / 1e-12}]
set untimed {}
puts [join {net endpoint slack_ps} "\t"]
foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts [join [list $name absent -] "\t"]
        continue
    }
    set path [lindex [find_timing_paths -through $net -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
        lappend untimed $name
        puts [join [list $name untimed -] "\t"]
        continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [join [list $name $endpoint [format %.1f [expr {[get_property $path slack] * $scale}]]] "\t"]
}
if {[llength $untimed]} {
    puts "FAIL changed-paths: no $delay path through [join $untimed {, }]"
    exit 1
}
puts "PASS changed-paths: [llength $nets] nets, $delay paths"
