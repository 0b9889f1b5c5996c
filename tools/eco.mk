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
# difference at a point that ECO_STALE_OUTPUTS names, or with no answer and every undecided
# point a register bit that it names.
define equivalence_eco_stale
	@[ -n '$(ECO_STALE_OUTPUTS)' ] || { echo "eqcheck stale: ECO_STALE_OUTPUTS names no output where the change shows"; exit 1; }
	status=0; $(call equivalence_eco,stale,$(FINAL_DIR)/$(DESIGN).v,layout) || status=$$?; \
	[ $$status -ne 0 ] || { echo "eqcheck stale: the start's netlist passed against the patched RTL"; exit 1; }
	python3 tools/equivalence_stale.py $(ECO_STAGE_DIR)/equivalence/stale/report.json '$(ECO_STALE_OUTPUTS)'
endef

# Metal-only change (the Makefile's metal-* targets). The routing session reads the start's
# DEF with the router, connects the spare gates and routes the changed nets alone.
METAL_ECO_LEFS = $(call orfs_setting,TECH_LEF) $(call orfs_setting,SC_LEF) $(call orfs_setting,ADDITIONAL_LEFS)
define run_metal_route
	rm -rf $(@D)/logs $(@D)/routed.def $(@D)/nets.txt $(@D)/route_drc.rpt
	mkdir -p $(@D)/logs
	METAL_ECO_LEFS="$(METAL_ECO_LEFS)" METAL_ECO_START=$(FINAL_DIR)/$(DESIGN).def \
	METAL_ECO_MAPPING=$(METAL_ECO_MAPPING) SPARE_CLUSTER="$(call orfs_setting,SPARE_CLUSTER)" \
	METAL_ECO_NETS=$(@D)/nets.txt METAL_ECO_LAYERS="$(METAL_ECO_LAYERS)" \
	METAL_ECO_ROUTE_ITERATIONS=$(METAL_ECO_ROUTE_ITERATIONS) METAL_ECO_ROUTED=$(@D)/routed.def \
	METAL_ECO_DRC=$(@D)/route_drc.rpt \
		$(LAYPNR) -exit -no_init -threads $(NUM_CORES) flow/metal_eco.tcl > $(@D)/logs/metal_eco.log 2>&1 \
		|| { tail -n 20 $(@D)/logs/metal_eco.log; exit 1; }
	grep -E '^(spare mapping|metal ECO)|DRT-0199|^Total wire length =' $(@D)/logs/metal_eco.log
endef

# The spliced DEF becomes the database that the flow's final report reads (6_1_fill), with
# dont_touch back on the free spare gates; the fill cells are already in the DEF
define run_metal_final
	rm -rf $(@D)/results $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/$(DESIGN).gds
	mkdir -p $(call orfs_results,$(@D)) $(@D)/logs
	METAL_ECO_LEFS="$(METAL_ECO_LEFS)" METAL_ECO_DEF=$(METAL_LAYOUT_DIR)/$(DESIGN).def \
	METAL_ECO_ODB=$(call orfs_results,$(@D))/6_1_fill.odb \
		$(LAYPNR) -exit -no_init flow/metal_eco_db.tcl > $(@D)/logs/database.log 2>&1 \
		|| { tail -n 20 $(@D)/logs/database.log; exit 1; }
	grep '^metal ECO database' $(@D)/logs/database.log
	cp $(FINAL_DIR)/$(DESIGN).sdc $(call orfs_results,$(@D))/6_1_fill.sdc
	$(ORFS) WORK_HOME=$(abspath $(@D)) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) do-6_report
	for kind in odb v; do cp $(call orfs_results,$(@D))/6_final.$$kind $(@D)/$(DESIGN).$$kind; done
	cp $(call orfs_results,$(@D))/6_1_fill.sdc $(@D)/$(DESIGN).sdc
	cp $(FINAL_DIR)/$(DESIGN).scan $(@D)/$(DESIGN).scan
	cp $(call orfs_results,$(@D))/6_final.def $(@D)/$(DESIGN).def
endef

define run_metal_gds
	rm -f $@
	$(ORFS) WORK_HOME=$(abspath $(@D)) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) do-gds
	cp $(call orfs_results,$(@D))/6_final.gds $@
endef

# Equivalence of the changed layout's netlist with the patched RTL
define equivalence_metal
	DESIGN=$(DESIGN) RTL_LIST=$(ECO_RTL_LIST) \
	LIBERTY_FILES="$(call orfs_setting,SLOW_LIB_FILES)" \
	TOP_PARAMS="$(call orfs_setting,VERILOG_TOP_PARAMS)" \
	PHYSICAL_CELLS="$(call orfs_setting,TAP_CELL_NAME) $(call orfs_setting,FILL_CELLS)" \
	SCAN_OUTPUTS="$(SCAN_OUTPUTS)" THREADS=$(EQCHECK_THREADS) WALL_S=$(EQCHECK_WALL_S) \
	tools/equivalence.sh $(METAL_STAGE_DIR)/equivalence/$(1) $(2) $(ECO_SYNTH_DIR)/stages $(3)
endef

# A bad mapping: the mapping session on the DEF in $(1) with the mapping $(2) must stop with
# an error that matches $(3) before its first edit. Its log goes beside the mapping.
define check_mapping_fails
	@job=$(basename $(2)); rm -rf $$job; mkdir -p $$job; status=0; \
	METAL_ECO_LEFS="$(METAL_ECO_LEFS)" METAL_ECO_START=$(1) METAL_ECO_MAPPING=$(2) \
	SPARE_CLUSTER="$(call orfs_setting,SPARE_CLUSTER)" METAL_ECO_NETS=$$job/nets.txt \
	METAL_ECO_LAYERS="$(METAL_ECO_LAYERS)" METAL_ECO_ROUTE_ITERATIONS=1 \
	METAL_ECO_ROUTED=$$job/routed.def METAL_ECO_DRC=$$job/drc.rpt \
		$(LAYPNR) -exit -no_init -threads 1 flow/metal_eco.tcl > $$job/log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "metal ECO: the mapping $(2) on $(1) was taken"; exit 1; fi; \
	grep -E 'spare mapping.*$(3)' $$job/log | head -1 \
		|| { echo "metal ECO: the mapping $(2) on $(1) stopped, but not with '$(3)':"; \
		     tail -n 5 $$job/log; exit 1; }; \
	if grep -q '^spare mapping: .* as ' $$job/log || [ -e $$job/nets.txt ]; then \
		echo "metal ECO: the mapping session edited the layout before it stopped"; exit 1; fi; \
	echo "metal ECO: the mapping $(2) on $(1) was refused"
endef
