`verilator_config
// The clock gate's simulation model is a latch written with a blocking assignment
lint_off -file "*/tb/models/ICGx1_ASAP7_75t_R.v"
