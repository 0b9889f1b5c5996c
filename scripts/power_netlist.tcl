# Verilog netlist of a layout, for the power simulation

source [file join [file dirname [info script]] measure_common.tcl]

measure power-netlist {
    read_design [setting MEASURE_DESIGN]

    # Taps, fill and decap have no logic, and the routed design holds many of them
    set physical {}
    set left_out 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]} {
            dict set physical [$master getName] 1
            incr left_out
        }
    }
    set netlist [setting POWER_NETLIST]
    write_verilog -remove_cells [dict keys $physical] $netlist
    list PASS "netlist written to $netlist without $left_out taps, fill and decap cells"
}
