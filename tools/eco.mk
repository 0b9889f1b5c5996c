# The machine's tools behind a functional ECO on the final database (the Makefile's ECO
# section). The base flow's stages stay in tools/flow.mk.

# The patched copy of the sources is synthesized like the base, with its own file list
define synthesize_eco
	rm -f $@
	SLOW_LIB_FILES="$(call orfs_setting,SLOW_LIB_FILES)" \
	DONT_USE_CELLS="$(call orfs_setting,DONT_USE_CELLS)" \
	VERILOG_TOP_PARAMS="$(call orfs_setting,VERILOG_TOP_PARAMS)" \
	NUM_CORES=$(NUM_CORES) RTL_LIST=$(ECO_RTL_LIST) SDC=constraints/flow.sdc NETLIST=$@ \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-4]|^(cells|registers|area) ' $(@D)/synth.log || true
endef

# The ECO script edits the final database in the router, through the flow's
# load.tcl, and leaves a routed database for the final report
define run_functional_eco
	rm -rf $(@D)/results $(@D)/logs $(@D)/reports $(@D)/objects
	mkdir -p $(call orfs_results,$(@D))
	cp $(FINAL_DIR)/$(DESIGN).odb $(call orfs_results,$(@D))/6_final.odb
	cp $(FINAL_DIR)/$(DESIGN).sdc $(call orfs_results,$(@D))/6_final.sdc
	$(ORFS) WORK_HOME=$(abspath $(@D)) SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH_NETLIST)) \
		RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl ROUTED_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl \
		ECO_CONES=$(abspath $(ECO_LAYOUT_DIR)/cones.tsv) ECO_SCAN_START=$(abspath $(FINAL_DIR)/$(DESIGN).scan) \
		ECO_SCAN=$(abspath $(@D)/$(DESIGN).scan) ECO_REPORT=$(abspath $(@D)/cells_added.txt) \
		RUN_LOG_NAME_STEM=5_5_functional_eco run
	cp $(call orfs_results,$(@D))/5_eco.odb $(@D)/$(DESIGN).odb
	cp $(call orfs_results,$(@D))/5_eco.sdc $(@D)/$(DESIGN).sdc
	ODB_FILE=$(@D)/$(DESIGN).odb DEF_FILE=$(@D)/$(DESIGN).def \
		$(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(@D)/write_def.log 2>&1
endef

# Final report, netlist and DEF of the ECO layout
define run_eco_final
	rm -rf $(@D)/results $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/$(DESIGN).gds
	mkdir -p $(call orfs_results,$(@D))
	cp $(ECO_LAYOUT_DIR)/$(DESIGN).odb $(call orfs_results,$(@D))/5_route.odb
	cp $(ECO_LAYOUT_DIR)/$(DESIGN).sdc $(call orfs_results,$(@D))/5_route.sdc
	$(ORFS) WORK_HOME=$(abspath $(@D)) SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH_NETLIST)) do-finish
	for kind in odb sdc v; do cp $(call orfs_results,$(@D))/6_final.$$kind $(@D)/$(DESIGN).$$kind; done
	cp $(ECO_LAYOUT_DIR)/$(DESIGN).scan $(@D)/$(DESIGN).scan
	cp $(call orfs_results,$(@D))/6_final.def $(@D)/$(DESIGN).def
endef

define run_eco_gds
	rm -f $@
	$(ORFS) WORK_HOME=$(abspath $(@D)) SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH_NETLIST)) do-gds
	cp $(call orfs_results,$(@D))/6_final.gds $@
endef

# Hand-off views of the ECO layout, as for the base
run_eco_views = $(call write_views,$(ECO_FINAL_DIR))

# Equivalence of the ECO's final netlist with the patched RTL, with the ECO synthesis's
# stages as hints
define equivalence_eco
	DESIGN=$(DESIGN) RTL_LIST=$(ECO_RTL_LIST) \
	LIBERTY_FILES="$(call orfs_setting,SLOW_LIB_FILES)" \
	TOP_PARAMS="$(call orfs_setting,VERILOG_TOP_PARAMS)" \
	PHYSICAL_CELLS="$(call orfs_setting,TAP_CELL_NAME) $(call orfs_setting,FILL_CELLS)" \
	SCAN_OUTPUTS="$(SCAN_OUTPUTS)" THREADS=$(EQCHECK_THREADS) WALL_S=$(EQCHECK_WALL_S) \
	tools/equivalence.sh $(ECO_STAGE_DIR)/equivalence/$(1) $(2) $(ECO_SYNTH_DIR)/stages $(3)
endef

# Negative test of the ECO's equivalence: the start's final netlist, which lacks the change,
# against the patched RTL. tools/equivalence_stale.py passes it only when eqcheck ends on a
# difference at an output that ECO_STALE_OUTPUTS names.
define equivalence_eco_stale
	@[ -n '$(ECO_STALE_OUTPUTS)' ] || { echo "eqcheck stale: ECO_STALE_OUTPUTS names no output where the change shows"; exit 1; }
	status=0; $(call equivalence_eco,stale,$(FINAL_DIR)/$(DESIGN).v,layout) || status=$$?; \
	[ $$status -ne 0 ] || { echo "eqcheck stale: the start's netlist passed against the patched RTL"; exit 1; }
	python3 tools/equivalence_stale.py $(ECO_STAGE_DIR)/equivalence/stale/report.json '$(ECO_STALE_OUTPUTS)'
endef
