# Layout flow settings for khojak_pcg in ASAP7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = khojak_pcg
export DESIGN_NICKNAME = khojak_pcg

# Top parameter, passed to synthesis
export LANES ?= 6
export VERILOG_TOP_PARAMS = LANES $(LANES)

# The flow starts from the synthesized netlist, which the make include passes in.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# Three threshold flavors, regular first for taps, ties and fill
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

MEMORY_MASTERS = fakeram7_256x256 fakeram_256x64 fakeram7_64x256 fakeram7_256x32
MEMORY_LIBS = $(foreach master,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export ADDITIONAL_LEFS += $(foreach master,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, so every flop is
# left as DFFHQN and swapped for SDFH after the floorplan. The platform resets
# DONT_USE_CELLS after this file is read; override keeps this list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASR* DHL* DLL*

# Core sizing (flow/floorplan.tcl): the synthesized cell area grows by this factor up to
# the routed design, and cells plus macros then fill this share of a core of this shape.
# The margin to the die edge is a whole number of rows, sites and M4 and M5 tracks. The
# first routed design grew by 1.27 (10,042 um2 synthesized, 12,792 um2 routed with taps),
# so the factor keeps half a point of utilization in hand.
export CELL_AREA_GROWTH = 1.30
export TARGET_UTILIZATION = 62
export CORE_WIDTH_TO_HEIGHT = 1.5
export CORE_MARGIN = 2.16

# The outline was fixed at RTL freeze and the chip's abstract keeps it: a core of 6,380
# sites by 851 rows, die 348.84 x 234.09 um. The sizing above still runs and its result is
# logged beside it.
export CORE_SIZE = 344.520 229.770

# Rows stop this far from every macro edge (um)
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Signals on M2 to M7 (M1 stays inside the cells), supplies on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement. Routability-driven placement swells cells until its own routes reach the
# target ratio of demand to capacity. At the default of 1.0 its last estimate left the top
# 1% of gcells at 1.07 of capacity, in the band under coupling macros 3 and 4, where global
# routing then overflowed. Aimed at 0.8, they end at 0.93.
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8

# Scan chains, stitched by location after global placement. Each chain covers a strip of
# the core in this many columns (an even count, so that both ends are at the south edge).
export SCAN_CHAINS = 16
export SCAN_CHAIN_COLUMNS = 4
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/$(DESIGN_NAME).scan
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# Spare cells (flow/spare_cells.tcl), placed after global placement in clusters on a grid
# of SPARE_PITCH: one in a tile of at least SPARE_LEAST_CELLS logic cells, two in one of
# over SPARE_DENSE_CELLS. No cluster stands within SPARE_MACRO_CLEARANCE of a macro, in a
# channel up to SPARE_CHANNEL_WIDTH wide between two macros, or in a placement blockage
# (um). A cluster holds these masters, by type name and count, and a tie cell.
export SPARE_PITCH = 25
export SPARE_LEAST_CELLS = 100
export SPARE_DENSE_CELLS = 2000
export SPARE_MACRO_CLEARANCE = 4
export SPARE_CHANNEL_WIDTH = 30
export SPARE_CLUSTER = NAND2x1_ASAP7_75t_L nand2 2 NOR2x1_ASAP7_75t_L nor2 1 INVx1_ASAP7_75t_L inv 2 \
	BUFx2_ASAP7_75t_L buf 1 AOI21x1_ASAP7_75t_L aoi21 1 OAI21x1_ASAP7_75t_L oai21 1 SDFHx1_ASAP7_75t_R flop 1
export SPARE_TIE = TIELOx1_ASAP7_75t_R

# Clusters are then added where a point of the rows lies farther than SPARE_GAP from one,
# or a logic cell in a keep-out zone farther than SPARE_ZONE_GAP, up to SPARE_MOST_ADDED of
# them (um). Repair and legalization move and add cells afterwards, so these aims stay
# 2 and 5 um inside the specification's limits below.
export SPARE_GAP = 20
export SPARE_ZONE_GAP = 95
export SPARE_MOST_ADDED = 40

# The specification's spare figures, which the floorplan check holds the layout to: at
# least this many clusters, and the largest gaps from a logic cell to a cluster (um)
export SPARE_LEAST_CLUSTERS = 60
export SPARE_GAP_LIMIT = 22
export SPARE_ZONE_GAP_LIMIT = 100

# Settings of the stages from the clock tree to the GDS. They are kept apart so that a
# change there reruns only those stages.
include $(FLOW_DIR)/stages.mk
