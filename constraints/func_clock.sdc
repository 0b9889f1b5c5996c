# Core clock in functional mode (ps and fF, the units of the kit's libraries). The period
# is the speed grade's, from grade_1175.sdc or grade_1250.sdc, read first.

if {![info exists ::clock_period_ps]} {
    error "no speed grade: read constraints/grade_1175.sdc or constraints/grade_1250.sdc first"
}
create_clock -name clk -period $::clock_period_ps [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the derate.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
