# Layout settings of khojak_pcg from the clock tree to the GDS (read by flow/config.mk)

# Clock tree (flow/clock_tree.tcl, flow/post_cts.tcl). The flow clears SDC_FILE before the
# tree, so the constraints come back under a name of our own.
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_WIRE_LAYER = M5

# The tree runs eight to ten stages from the clk pin to the farthest flops. With LVT
# buffers each stage took 35 to 45 ps at SS, which left 4 ps or less under the 380 ps
# limit with derates, so the tree is built of SLVT buffers. The skew bound keeps the
# registers at the load and result ports together: at 30 ps their spread doubled.
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_MAX_SKEW = 15
export CTS_ARGS = -buf_list {$(CTS_BUFFERS)} -max_skew $(CTS_MAX_SKEW)

# SRAM clocks lead the mean register clock by this much at the slow corner, within the
# tolerance (ps). Their buffer chains get one buffer every repeater spacing (um), and a
# first guess of each buffer's delay (ps) picks the tap.
export MACRO_CLOCK_LEAD = 40
export MACRO_CLOCK_TOLERANCE = 15
export MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL
export MACRO_CLOCK_REPEATER_SPACING = 60
export MACRO_CLOCK_BUFFER_DELAY = 30

# Each SRAM clock gate stands twice this far from the SRAM's clock pin, with the buffer
# that it drives halfway (um), and the two take about this long together at SS (ps). The
# gate's own cell is weak, so its buffer is a strong one.
export MACRO_CLOCK_GATE_OFFSET = 2.5
export MACRO_CLOCK_GATE_DELAY = 60
export MACRO_CLOCK_GATE_BUFFER = BUFx12f_ASAP7_75t_SL

# Rounds in which chains that miss their aim are built again from delays measured on
# the chains as they stand
export MACRO_CLOCK_ROUNDS = 3
export MACRO_CLOCK_EXTRA_BUFFERS = 2

export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Repair margins (ps). The faster tree changes which paths the repair meets narrowly, and
# at 0 and 4 ps setup and hold came out up to 10 and 2 ps below the LVT tree's.
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/area_recovery.tcl
# Share of the paths with slack that area recovery works on (flow/area_recovery.tcl)
export AREA_RECOVERY = 100
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Timing ECO on the routed design (flow/eco.tcl)
export ECO_ROUNDS = 3

# Final report. The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
