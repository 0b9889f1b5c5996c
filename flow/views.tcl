# Hand-off views of the final layout for one corner: the Liberty model and the SPEF, and
# at the slow corner also the abstract LEF. Each corner runs in a session of its own,
# because with two corners loaded the fast model takes the slow clock-to-output delays.

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach library $::env(VIEW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
source $::env(SET_RC_TCL)

# Parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/khojak_pcg_$corner.spef

# The port budgets count from the mean clock arrival, which the constraints measure on
# the built tree, so they are read again once the clocks are propagated.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Timing model
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name khojak_pcg_$corner $out/khojak_pcg_$corner.lib

# Abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/khojak_pcg.lef
}
