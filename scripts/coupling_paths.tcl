# Slack of the coupling read paths on the routed design at one corner (the run record of the first full pass)
# usage: LIB_FILES="..." LEF_FILES="..." SET_RC_TCL=... DEF=final.def SPEF=slow.spef openroad -exit -no_init scripts/coupling_paths.tcl

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)
source $::env(SET_RC_TCL)
read_spef $::env(SPEF)

# The port budgets count from the mean clock arrival, measured on the built tree
set sdc_file [file join [file dirname [info script]] .. constraints func.sdc]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

puts "Macro outputs to the field registers"
report_checks -from [get_pins {u_coupling_*.u_macro/rd_out*}] -digits 1 -format end -group_path_count 3

puts "Field registers to the triad merge"
report_checks -from [get_cells {u_coupling_*.g_part_*.field_bits*}] -to [all_registers -data_pins] \
    -digits 1 -format end -group_path_count 3

puts "Into the coupling macros"
report_checks -to [get_pins {u_coupling_*.u_macro/*_in*}] -digits 1 -format end -group_path_count 3
