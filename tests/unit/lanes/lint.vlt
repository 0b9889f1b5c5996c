`verilator_config
// The clock gate model is a latch written with a blocking assignment
lint_off -file "*/tb/models/ICGx1_ASAP7_75t_R.v"
// The tree leaves the adders' own valid and tag outputs open
lint_off -rule PINCONNECTEMPTY -file "*/rtl/pcg_reduction_tree.v"
