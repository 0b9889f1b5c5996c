# eqcheck proves the synthesized, placed and final netlists equal to the RTL (tools/equivalence.sh)

EQUIVALENCE_DIR ?= $(STAGE_DIR)/equivalence
EQCHECK_THREADS ?= 3
EQCHECK_WALL_S ?= 540
SCAN_OUTPUTS = scan_out

.PHONY: equivalence-synth equivalence-place equivalence-final equivalence-mutant

# gatesyn's stages are the hints for the layout netlists too, which keep its register
# names. Without them the search on the placed netlist found no answer in 30 minutes.
# $(1) the job folder, $(2) the netlist, $(3) layout for a netlist with scan flops,
# $(4) --mutant for the negative test
define equivalence
	DESIGN=$(DESIGN) RTL_LIST=$(RTL_LIST) \
	LIBERTY_FILES="$(call orfs_setting,SLOW_LIB_FILES)" \
	TOP_PARAMS="$(call orfs_setting,VERILOG_TOP_PARAMS)" \
	PHYSICAL_CELLS="$(call orfs_setting,TAP_CELL_NAME) $(call orfs_setting,FILL_CELLS)" \
	SCAN_OUTPUTS="$(SCAN_OUTPUTS)" THREADS=$(EQCHECK_THREADS) WALL_S=$(EQCHECK_WALL_S) \
	tools/equivalence.sh $(4) $(EQUIVALENCE_DIR)/$(1) $(2) $(SYNTH_DIR)/stages $(3)
endef

equivalence-synth: $(SYNTH_NETLIST)
	$(call equivalence,synth,$<)

equivalence-place: $(PLACE_DIR)/$(DESIGN).odb
	mkdir -p $(EQUIVALENCE_DIR)
	rm -f $(EQUIVALENCE_DIR)/place.v
	ODB_FILE=$< VERILOG_FILE=$(EQUIVALENCE_DIR)/place.v \
		$(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl > $(EQUIVALENCE_DIR)/place_netlist.log 2>&1
	$(call equivalence,place,$(EQUIVALENCE_DIR)/place.v,layout)

equivalence-final: $(FINAL_DIR)/$(DESIGN).v
	$(call equivalence,final,$<,layout)

# The synthesized netlist with one gate on a memory's write data changed must fail
equivalence-mutant: $(SYNTH_NETLIST)
	$(call equivalence,mutant,$<,synth,--mutant)

# The ECO's negative test runs with its own budget (ECO_STALE_WALL_S in the Makefile)
eco-equivalence-stale: EQCHECK_WALL_S = $(ECO_STALE_WALL_S)
