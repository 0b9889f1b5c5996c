# Timing ECO on the routed design: repair on extracted wires, reroute, fill again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Fillers come out so that new and resized cells have room
remove_fillers

set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

extract_parasitics {*}$extract_args -for_timing
puts "ECO: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold repair may use the kit's delay cells here, as after the clock tree
unset_dont_use $::env(HOLD_CELLS)
set before [llength [[ord::get_db_block] getInsts]]
source $::env(ROUTED_REPAIR_TCL)
set_dont_use $::env(HOLD_CELLS)
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The repair leaves its own working parasitics in the session
extract_parasitics {*}$extract_args -for_timing
puts "ECO: after repair, $added cells more"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco.sdc
