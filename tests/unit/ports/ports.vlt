`verilator_config
// The clock gate's simulation model is a latch written with a blocking assignment
lint_off -file "*/tb/models/ICGx1_ASAP7_75t_R.v"
// The testbench drives its signals with blocking assignments on the falling
// edge, starts them at declared values and keeps its packet builder class
// inside the module
lint_off -rule BLKSEQ -file "*/tests/unit/ports/ports_tb.sv"
lint_off -rule PROCASSINIT -file "*/tests/unit/ports/ports_tb.sv"
lint_off -rule DECLFILENAME -file "*/tests/unit/ports/ports_tb.sv" -match "*window_builder*"
