# Khojak-PCG solver block, 1.25 GHz grade: one flat level. Every limit is that of the
# 1.175 GHz grade except the functional clock.
kind = "block"
kit = "asap7"

# Ceiling on synthesized size: twice the planned 85,000 cells.
cells = 170000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power on M8 and M9.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power counted in the IR-drop analysis.
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_64x256 = 1.2
macro_mw.fakeram7_256x32 = 1.2

# Core clock, functional mode: 1.25 GHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Load stream, west edge.
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Result stream, east edge; its neighbour is farther away.
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock, reset and scan pins in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: an iteration over a full window in at most 45,000 / LANES + 500 cycles.
# The workload run prints FIGURE lanes and FIGURE iteration_cycles (its longest iteration).
[[goal]]
figure = "iteration_cycle_margin"
value = "45000 / bench_lanes + 500 - bench_iteration_cycles"
min = 0

# The grade keeps the outline of the 1.175 GHz grade (a die of 81,647 um2) where 62%
# utilization holds on it. Otherwise it takes the outline that 62% gives on a 3:2 core,
# which may grow the die by at most about 5%.
[[goal]]
figure = "die_area_um2"
max = 86000
