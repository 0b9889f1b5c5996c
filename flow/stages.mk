# Layout settings of khojak_pcg from the clock tree to the GDS (read by flow/config.mk)

# Clock tree (flow/clock_tree.tcl, flow/post_cts.tcl). The flow clears SDC_FILE before the
# tree, so the constraints come back under a name of our own.
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SKEW = 30
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
	-max_skew $(CTS_MAX_SKEW)

# SRAM clocks lead the mean register clock by this much at the slow corner, within the
# tolerance (ps). Their buffer chains get one buffer every repeater spacing (um), and a
# first guess of each buffer's delay (ps) picks the tap.
export MACRO_CLOCK_LEAD = 40
export MACRO_CLOCK_TOLERANCE = 15
export MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export MACRO_CLOCK_REPEATER_SPACING = 60
export MACRO_CLOCK_BUFFER_DELAY = 30

export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 4
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Timing ECO on the routed design (flow/eco.tcl)
export ECO_ROUNDS = 3

# Final report. The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
