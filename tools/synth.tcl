# Synthesis of khojak_pcg with the layout flow's libraries and barred cells (from tools/flow.mk)

set_thread_count $env(NUM_CORES)

# Slow corner, every threshold flavor; the cells' libraries come first, since the first
# library sets the time unit (ps) and the memories' libraries are in ns.
foreach lib $env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)

# Leaky flavors count a little larger than gatesyn's default, to keep SLVT well under the
# specification's 28% of cells once repair has added its share.
set_layout_estimate -figures {leak_price 0.08}

# Registers keep their names, values and polarity, so that the sign-off checks can pair
# them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# One source a line, from the project's root or from the list's folder
set files {}
set list [open $env(RTL_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {(//|#).*} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {[string index $line 0] in {- +}} {
        error "synthesis: $env(RTL_LIST) holds an option ($line); list only source files"
    }
    if {![file exists $line]} {
        set line [file join [file dirname $env(RTL_LIST)] $line]
    }
    lappend files $line
}
close $list

set parameters {}
foreach {name value} $env(VERILOG_TOP_PARAMS) {
    lappend parameters -parameter $name=$value
}
read_rtl -top khojak_pcg {*}$parameters {*}$files
read_sdc -read_dir /opt/signoff $env(SDC)

# The inner stages guide the equivalence check (tools/equivalence.mk) and leave the
# netlist as it is.
set stages [file join [file dirname $env(NETLIST)] stages]
file delete -force $stages
synthesize -stages $stages

report_results
report_cell_usage
report_estimate
write_netlist $env(NETLIST)
