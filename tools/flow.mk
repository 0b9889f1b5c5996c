# The machine's tools behind the project's Makefile: gatesyn synthesizes, laypnr places,
# builds the clock tree and routes through the OpenROAD flow scripts (ORFS) in $(FLOW_HOME)

GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES) LANES=$(LANES)
ORFS = $(ORFS_MAKE) OPENROAD_EXE=$(LAYPNR)

# One of the flow's variables, as the design configuration and the platform set it
orfs_setting = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

orfs_results = $(abspath $(1))/results/asap7/$(DESIGN)/base

# Synthesis reads the layout flow's libraries, barred cells and top parameters
define synthesize
	rm -f $@
	SLOW_LIB_FILES="$(call orfs_setting,SLOW_LIB_FILES)" \
	DONT_USE_CELLS="$(call orfs_setting,DONT_USE_CELLS)" \
	VERILOG_TOP_PARAMS="$(call orfs_setting,VERILOG_TOP_PARAMS)" \
	NUM_CORES=$(NUM_CORES) RTL_LIST=$(RTL_LIST) SDC=constraints/flow.sdc NETLIST=$@ \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-4]|^(cells|registers|area) ' $(@D)/synth.log || true
endef

# ORFS would run Yosys for 1_2_yosys.v unless make is told with -o that the netlist and
# its SDC are up to date. The SDC there only sources the committed one.
define run_floorplan
	rm -rf $(@D)/results $(@D)/logs $(@D)/reports $(@D)/objects
	mkdir -p $(call orfs_results,$(@D))
	cp $(SYNTH_NETLIST) $(call orfs_results,$(@D))/1_2_yosys.v
	echo "source $(CURDIR)/constraints/flow.sdc" > $(call orfs_results,$(@D))/1_2_yosys.sdc
	$(ORFS) WORK_HOME=$(abspath $(@D)) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
		-o $(call orfs_results,$(@D))/1_2_yosys.v -o $(call orfs_results,$(@D))/1_2_yosys.sdc floorplan
	cp $(call orfs_results,$(@D))/2_floorplan.odb $(@D)/$(DESIGN).odb
	cp $(call orfs_results,$(@D))/2_floorplan.sdc $(@D)/$(DESIGN).sdc
	ODB_FILE=$(@D)/$(DESIGN).odb DEF_FILE=$(@D)/$(DESIGN).def \
		$(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(@D)/write_def.log 2>&1
endef

# Placement starts from the floorplan stage's database; do-place checks no dates.
define run_place
	rm -rf $(@D)/results $(@D)/logs $(@D)/reports $(@D)/objects
	mkdir -p $(call orfs_results,$(@D))
	cp $(FLOORPLAN_DIR)/$(DESIGN).odb $(call orfs_results,$(@D))/2_floorplan.odb
	cp $(FLOORPLAN_DIR)/$(DESIGN).sdc $(call orfs_results,$(@D))/2_floorplan.sdc
	$(ORFS) WORK_HOME=$(abspath $(@D)) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) do-place
	cp $(call orfs_results,$(@D))/3_place.odb $(@D)/$(DESIGN).odb
	cp $(call orfs_results,$(@D))/3_place.sdc $(@D)/$(DESIGN).sdc
	cp $(call orfs_results,$(@D))/$(DESIGN).scan $(@D)/$(DESIGN).scan
	ODB_FILE=$(@D)/$(DESIGN).odb DEF_FILE=$(@D)/$(DESIGN).def \
		$(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(@D)/write_def.log 2>&1
endef

# A later stage: $(1) the stage folder it starts from, $(2) the name ORFS gives that
# database, $(3) the ORFS steps, $(4) the name of the database they leave
define run_stage
	rm -rf $(@D)/results $(@D)/logs $(@D)/reports $(@D)/objects
	mkdir -p $(call orfs_results,$(@D))
	cp $(1)/$(DESIGN).odb $(call orfs_results,$(@D))/$(2).odb
	cp $(1)/$(DESIGN).sdc $(call orfs_results,$(@D))/$(2).sdc
	$(ORFS) WORK_HOME=$(abspath $(@D)) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) $(3)
	cp $(call orfs_results,$(@D))/$(4).odb $(@D)/$(DESIGN).odb
	cp $(call orfs_results,$(@D))/$(4).sdc $(@D)/$(DESIGN).sdc
	ODB_FILE=$(@D)/$(DESIGN).odb DEF_FILE=$(@D)/$(DESIGN).def \
		$(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(@D)/write_def.log 2>&1
endef

# The ECO script loads the routed design itself through the flow's load.tcl.
define run_eco
	rm -rf $(@D)/results $(@D)/logs $(@D)/reports $(@D)/objects
	mkdir -p $(call orfs_results,$(@D))
	cp $(ROUTE_DIR)/$(DESIGN).odb $(call orfs_results,$(@D))/5_route.odb
	cp $(ROUTE_DIR)/$(DESIGN).sdc $(call orfs_results,$(@D))/5_route.sdc
	$(ORFS) WORK_HOME=$(abspath $(@D)) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ROUTED_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl \
		RUN_LOG_NAME_STEM=5_4_eco run
	cp $(call orfs_results,$(@D))/5_eco.odb $(@D)/$(DESIGN).odb
	cp $(call orfs_results,$(@D))/5_eco.sdc $(@D)/$(DESIGN).sdc
	ODB_FILE=$(@D)/$(DESIGN).odb DEF_FILE=$(@D)/$(DESIGN).def \
		$(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(@D)/write_def.log 2>&1
endef

# The final report writes the DEF (without routing obstructions) and the netlist itself.
define run_final
	rm -rf $(@D)/results $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/$(DESIGN).gds
	mkdir -p $(call orfs_results,$(@D))
	cp $(ECO_DIR)/$(DESIGN).odb $(call orfs_results,$(@D))/5_route.odb
	cp $(ECO_DIR)/$(DESIGN).sdc $(call orfs_results,$(@D))/5_route.sdc
	$(ORFS) WORK_HOME=$(abspath $(@D)) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) do-finish
	for kind in odb sdc v; do cp $(call orfs_results,$(@D))/6_final.$$kind $(@D)/$(DESIGN).$$kind; done
	cp $(PLACE_DIR)/$(DESIGN).scan $(@D)/$(DESIGN).scan
	cp $(call orfs_results,$(@D))/6_final.def $(@D)/$(DESIGN).def
endef

# The flow's KLayout merge reads the LEFs relative to the DEF, so it streams in the
# stage's own results folder.
define run_gds
	rm -f $@
	$(ORFS) WORK_HOME=$(abspath $(@D)) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) do-gds
	cp $(call orfs_results,$(@D))/6_final.gds $@
endef

# Hand-off views of the final layout in $(1), one session a corner and mode
# (flow/views.tcl): the 1.25 GHz functional session writes every view, the 1.175 GHz and
# scan-shift ones only their hand-off SDC. Each SDC is then read alone into a fresh OpenSTA session on the final
# netlist, where any warning after the libraries (a name that matches nothing, say) fails
# the views.
define write_views
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	cp $(1)/$(DESIGN).v $(1)/$(DESIGN).gds $(@D)/
	for corner in slow fast; do \
		libraries="$(call orfs_setting,SLOW_LIB_FILES)"; \
		[ $$corner = fast ] && libraries="$(call orfs_setting,FAST_LIB_FILES)"; \
		for mode in 1250 1175 shift; do \
			constraints="constraints/grade_$$mode.sdc constraints/views.sdc"; \
			[ $$mode = shift ] && constraints=constraints/handoff/shift.sdc; \
			VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_LIB_FILES="$$libraries" \
			VIEW_ODB=$(1)/$(DESIGN).odb VIEW_SDC="$$constraints" \
			SET_RC_TCL="$(call orfs_setting,SET_RC_TCL)" RCX_RULES="$(call orfs_setting,RCX_RULES)" \
			$(LAYPNR) -exit -no_init -threads $(NUM_CORES) flow/views.tcl > $(@D)/logs/views_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 20 $(@D)/logs/views_$${mode}_$$corner.log; exit 1; }; \
			grep -E '^(worst slack|hand-off SDC)' $(@D)/logs/views_$${mode}_$$corner.log | sed "s/^/$$corner $$mode: /"; \
			sdc=$(DESIGN)_$${mode}_$$corner.sdc; \
			CHECK_STEP=sdc CHECK_SDC=$$sdc VIEWS_DIR=$(@D) VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libraries" \
			sta -no_init -no_splash -exit scripts/check_views.tcl > $(@D)/logs/sdc_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 20 $(@D)/logs/sdc_$${mode}_$$corner.log; exit 1; }; \
			grep -q '^hand-off SDC read' $(@D)/logs/sdc_$${mode}_$$corner.log \
			|| { echo "$$sdc was not read"; exit 1; }; \
			if sed -n '/^hand-off SDC follows/,$$p' $(@D)/logs/sdc_$${mode}_$$corner.log | grep -E '^(Warning|Error)'; then \
				echo "$$sdc does not read cleanly on its own"; exit 1; \
			fi; \
			echo "$$corner: $$sdc reads alone on the netlist without a warning"; \
		done; \
	done
	touch $@
endef

run_views = $(call write_views,$(FINAL_DIR))

# Spare cell table of the final database in $(1) (flow/spare_table.tcl)
define write_spare_table
	SPARE_ODB=$(1)/$(DESIGN).odb SPARE_TABLE=$@ \
		$(LAYPNR) -exit -no_init flow/spare_table.tcl > $(@D)/logs/spare_table.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(@D)/logs/spare_table.log; exit 1; }
	grep '^Spare table' $(@D)/logs/spare_table.log
endef

# Read-back of the views in $(1), work files in $(2): the GDS against the netlist, then at
# each corner the abstract and the Liberty model under a small top (openroad), and flat
# timing of the netlist and SPEF by the router's timer and by OpenSTA, all under the
# hand-off SDC
define check_views
	rm -rf $(2)
	mkdir -p $(2)
	$${PYTHON_EXE:?names no Python with klayout} scripts/check_views_gds.py $(1)/$(DESIGN).gds $(1)/$(DESIGN).v
	for corner in slow fast; do \
		libraries="$(call orfs_setting,SLOW_LIB_FILES)"; \
		[ $$corner = fast ] && libraries="$(call orfs_setting,FAST_LIB_FILES)"; \
		export VIEWS_DIR=$(1) VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libraries" \
			TECH_LEF="$(call orfs_setting,TECH_LEF)" SC_LEF="$(call orfs_setting,SC_LEF)" \
			ADDITIONAL_LEFS="$(call orfs_setting,ADDITIONAL_LEFS)"; \
		CHECK_STEP=model CHECK_TABLE=$(2)/model_$$corner.tsv CHECK_TOP=$(2)/views_top.v \
		openroad -no_init -no_splash -exit scripts/check_views.tcl > $(2)/model_$$corner.log 2>&1 \
		|| { tail -n 20 $(2)/model_$$corner.log; exit 1; }; \
		grep '^abstract' $(2)/model_$$corner.log | sed "s/^/$$corner: /"; \
		CHECK_STEP=flat CHECK_TABLE=$(2)/flat_$$corner.tsv \
		$(LAYPNR) -exit -no_init -threads $(NUM_CORES) scripts/check_views.tcl > $(2)/flat_$$corner.log 2>&1 \
		|| { tail -n 20 $(2)/flat_$$corner.log; exit 1; }; \
		CHECK_STEP=flat CHECK_TABLE=$(2)/opensta_$$corner.tsv \
		sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_views.tcl > $(2)/opensta_$$corner.log 2>&1 \
		|| { tail -n 20 $(2)/opensta_$$corner.log; exit 1; }; \
	done
	CHECK_STEP=compare CHECK_DIR=$(2) CHECK_REPORT=$(2)/differences.txt VIEWS_DIR=$(1) tclsh scripts/check_views.tcl
endef

# The floorplan check reads the DEF in OpenROAD itself, with the flow's variables
define check_floorplan
	$(ORFS_MAKE) OPENROAD_EXE=$(shell command -v openroad) WORK_HOME=$(abspath $(STAGE_DIR)/check) \
		CHECK_DEF=$(abspath $(1)) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl run
endef
