# Synthesis and layout of khojak_pcg in ASAP7
#
# Each stage builds in its own folder under $(BUILD_DIR) and runs again only when the
# content of its inputs changes. The tool commands are in tools/flow.mk.

DESIGN := khojak_pcg
LANES ?= 6
NUM_CORES := 8
BUILD_DIR ?= build
RTL_LIST ?= rtl/files.f

STAGE_DIR = $(BUILD_DIR)/$(DESIGN)
SYNTH_DIR = $(STAGE_DIR)/synth
FLOORPLAN_DIR = $(STAGE_DIR)/floorplan
PLACE_DIR = $(STAGE_DIR)/place
CTS_DIR = $(STAGE_DIR)/cts
GLOBAL_ROUTE_DIR = $(STAGE_DIR)/global_route
ROUTE_DIR = $(STAGE_DIR)/route
ECO_DIR = $(STAGE_DIR)/eco
FINAL_DIR = $(STAGE_DIR)/final
VIEWS_DIR = $(STAGE_DIR)/views

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/flow.mk

.PHONY: synth floorplan place cts global-route route eco final gds views signoff-files check-floorplan clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DIR)/$(DESIGN).def
place: $(PLACE_DIR)/$(DESIGN).def
cts: $(CTS_DIR)/$(DESIGN).def
global-route: $(GLOBAL_ROUTE_DIR)/$(DESIGN).def
route: $(ROUTE_DIR)/$(DESIGN).def
eco: $(ECO_DIR)/$(DESIGN).def
final: $(FINAL_DIR)/$(DESIGN).def
gds: $(FINAL_DIR)/$(DESIGN).gds
views: $(VIEWS_DIR)/done $(VIEWS_DIR)/$(DESIGN)_spares.tsv

# The files that the sign-off configuration names
signoff-files: $(SYNTH_NETLIST) $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds
	@ls -l $^

# Inputs of each stage
RTL_ENTRIES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_LIST) 2>/dev/null)
RTL_FILES = $(foreach file,$(RTL_ENTRIES),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))
CONSTRAINTS = $(wildcard constraints/*.sdc)
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(CONSTRAINTS) flow/config.mk tools/flow.mk tools/synth.tcl
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(CONSTRAINTS) flow/config.mk tools/flow.mk \
	flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(FLOORPLAN_DIR)/$(DESIGN).odb flow/config.mk tools/flow.mk flow/scan_stitch.tcl \
	flow/global_place.tcl flow/spare_cells.tcl
LATE_SETTINGS = flow/config.mk flow/stages.mk tools/flow.mk
CTS_INPUTS = $(PLACE_DIR)/$(DESIGN).odb $(CONSTRAINTS) $(LATE_SETTINGS) flow/clock_tree.tcl flow/post_cts.tcl
GLOBAL_ROUTE_INPUTS = $(CTS_DIR)/$(DESIGN).odb $(LATE_SETTINGS) flow/global_route.tcl
ROUTE_INPUTS = $(GLOBAL_ROUTE_DIR)/$(DESIGN).odb $(LATE_SETTINGS) flow/area_recovery.tcl
ECO_INPUTS = $(ROUTE_DIR)/$(DESIGN).odb $(LATE_SETTINGS) flow/eco.tcl tools/routed_repair.tcl
FINAL_INPUTS = $(ECO_DIR)/$(DESIGN).odb $(LATE_SETTINGS) flow/final.tcl

# A stage's inputs.sha256 is rewritten only when the content of its inputs or settings
# changes, so the stage behind it runs again only then.
define input_hash
$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo 'settings: $(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call input_hash,$(SYNTH_DIR),$(SYNTH_INPUTS),LANES=$(LANES) NUM_CORES=$(NUM_CORES)))
$(eval $(call input_hash,$(FLOORPLAN_DIR),$(FLOORPLAN_INPUTS),LANES=$(LANES) NUM_CORES=$(NUM_CORES)))
$(eval $(call input_hash,$(PLACE_DIR),$(PLACE_INPUTS),LANES=$(LANES) NUM_CORES=$(NUM_CORES)))
$(eval $(call input_hash,$(CTS_DIR),$(CTS_INPUTS),LANES=$(LANES) NUM_CORES=$(NUM_CORES)))
$(eval $(call input_hash,$(GLOBAL_ROUTE_DIR),$(GLOBAL_ROUTE_INPUTS),LANES=$(LANES) NUM_CORES=$(NUM_CORES)))
$(eval $(call input_hash,$(ROUTE_DIR),$(ROUTE_INPUTS),LANES=$(LANES) NUM_CORES=$(NUM_CORES)))
$(eval $(call input_hash,$(ECO_DIR),$(ECO_INPUTS),LANES=$(LANES) NUM_CORES=$(NUM_CORES)))
$(eval $(call input_hash,$(FINAL_DIR),$(FINAL_INPUTS),LANES=$(LANES) NUM_CORES=$(NUM_CORES)))

$(RTL_LIST):
	@echo "The RTL file list $(RTL_LIST) is missing"; exit 1

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(synthesize)

$(FLOORPLAN_DIR)/$(DESIGN).odb: $(FLOORPLAN_DIR)/$(DESIGN).def
$(FLOORPLAN_DIR)/$(DESIGN).def: $(FLOORPLAN_DIR)/inputs.sha256
	$(run_floorplan)

$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/$(DESIGN).def
$(PLACE_DIR)/$(DESIGN).def: $(PLACE_DIR)/inputs.sha256
	$(run_place)

$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/$(DESIGN).def
$(CTS_DIR)/$(DESIGN).def: $(CTS_DIR)/inputs.sha256
	$(call run_stage,$(PLACE_DIR),3_place,do-cts,4_cts)

$(GLOBAL_ROUTE_DIR)/$(DESIGN).odb: $(GLOBAL_ROUTE_DIR)/$(DESIGN).def
$(GLOBAL_ROUTE_DIR)/$(DESIGN).def: $(GLOBAL_ROUTE_DIR)/inputs.sha256
	$(call run_stage,$(CTS_DIR),4_cts,do-5_1_grt,5_1_grt)

# Detailed routing and filler cells
$(ROUTE_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/$(DESIGN).def
$(ROUTE_DIR)/$(DESIGN).def: $(ROUTE_DIR)/inputs.sha256
	$(call run_stage,$(GLOBAL_ROUTE_DIR),5_1_grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route)

# Timing repair on extracted wires of the routed design
$(ECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/$(DESIGN).def
$(ECO_DIR)/$(DESIGN).def: $(ECO_DIR)/inputs.sha256
	$(run_eco)

# Final report, netlist and DEF, then the GDS from that DEF
$(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).v: $(FINAL_DIR)/$(DESIGN).def
$(FINAL_DIR)/$(DESIGN).def: $(FINAL_DIR)/inputs.sha256
	$(run_final)

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def
	$(run_gds)

# Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC
$(VIEWS_DIR)/done: $(FINAL_DIR)/$(DESIGN).gds flow/views.tcl scripts/check_views.tcl \
		constraints/views.sdc constraints/scan_enable.sdc constraints/grade_1250.sdc constraints/grade_1175.sdc constraints/func_clock.sdc constraints/func_ports.sdc constraints/handoff/shift.sdc
	$(run_views)

# The spare table of the final layout, a view of its own: a metal-only change starts from it
$(VIEWS_DIR)/$(DESIGN)_spares.tsv: $(VIEWS_DIR)/done flow/spare_table.tcl
	$(call write_spare_table,$(FINAL_DIR))

# Read-back of the views against flat timing of the final layout (CHECK_VIEWS_DIR= for
# another set)
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)

.PHONY: check-views
check-views: $(VIEWS_DIR)/done scripts/check_views_gds.py
	$(call check_views,$(CHECK_VIEWS_DIR),$(STAGE_DIR)/check_views)

# The chip keeps release 2.0's abstract: the outline and pins of the LEF view and the macro
# places of the final layout, against the reference file of release 2.0
ABSTRACT_REFERENCE = runs/release_2_0_abstract.json

.PHONY: compare-abstract
compare-abstract: $(VIEWS_DIR)/done
	python3 scripts/compare_abstract.py --reference $(ABSTRACT_REFERENCE) $(VIEWS_DIR)/$(DESIGN).lef \
		$(FINAL_DIR)/$(DESIGN).def

# Floorplan and scan targets, on the placed design unless CHECK_DEF names another layout
CHECK_DEF ?= $(PLACE_DIR)/$(DESIGN).def

check-floorplan: $(CHECK_DEF)
	$(call check_floorplan,$(CHECK_DEF))

# The floorplan check on a bad layout: the final DEF without the spare cluster whose loss
# leaves the largest gap must fail the spares item, and only that item
BAD_DEF_DIR = $(STAGE_DIR)/check_bad_layout

.PHONY: check-floorplan-fails
check-floorplan-fails: $(FINAL_DIR)/$(DESIGN).def scripts/remove_spare_cluster.tcl
	rm -rf $(BAD_DEF_DIR)
	mkdir -p $(BAD_DEF_DIR)
	TECH_LEF="$(call orfs_setting,TECH_LEF)" SC_LEF="$(call orfs_setting,SC_LEF)" \
	ADDITIONAL_LEFS="$(call orfs_setting,ADDITIONAL_LEFS)" IN_DEF=$< OUT_DEF=$(BAD_DEF_DIR)/$(DESIGN).def \
		openroad -exit -no_init -no_splash scripts/remove_spare_cluster.tcl > $(BAD_DEF_DIR)/remove.log 2>&1 \
		|| { tail -n 20 $(BAD_DEF_DIR)/remove.log; exit 1; }
	grep '^Removed spare cluster' $(BAD_DEF_DIR)/remove.log
	status=0; $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BAD_DEF_DIR)/$(DESIGN).def \
		> $(BAD_DEF_DIR)/check.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(BAD_DEF_DIR)/check.log | cut -c1-300; \
	[ $$status -ne 0 ] || { echo "the floorplan check passed a layout without a spare cluster"; exit 1; }; \
	grep -q '^FAIL spares: .* from the nearest cluster, over' $(BAD_DEF_DIR)/check.log \
		|| { echo "the spares item did not fail on the gap"; exit 1; }; \
	[ "$$(grep -c '^FAIL ' $(BAD_DEF_DIR)/check.log)" -eq 1 ] || { echo "items other than spares failed"; exit 1; }; \
	echo "the floorplan check fails on the layout without a spare cluster, at its spares item"

# The memory clock check on a bad layout: the first SRAM's gated clock buffer taken out, so
# that the gate's ICGx1 drives the SRAM's clock pin alone. The check must fail on that
# SRAM's clock slew and on nothing else. The bad layout is timed on estimated wires. The
# layout is not a prerequisite, so that the check can run beside other targets on the
# same build without make bringing the stages up to date twice at once.
MEMORY_CLOCKS_TEST_DEF ?= $(FINAL_DIR)/$(DESIGN).def
MEMORY_CLOCKS_BAD_DIR = $(MEASURE_DIR)/memory_clocks_bad

.PHONY: memory-clocks-fails
memory-clocks-fails: scripts/remove_macro_clock_buffer.tcl
	@[ -r $(MEMORY_CLOCKS_TEST_DEF) ] || { echo "no layout at $(MEMORY_CLOCKS_TEST_DEF): run make final first"; exit 1; }
	rm -rf $(MEMORY_CLOCKS_BAD_DIR)
	mkdir -p $(MEMORY_CLOCKS_BAD_DIR)
	TECH_LEF="$(call orfs_setting,TECH_LEF)" SC_LEF="$(call orfs_setting,SC_LEF)" \
	ADDITIONAL_LEFS="$(call orfs_setting,ADDITIONAL_LEFS)" IN_DEF=$(MEMORY_CLOCKS_TEST_DEF) OUT_DEF=$(MEMORY_CLOCKS_BAD_DIR)/$(DESIGN).def \
		openroad -exit -no_init -no_splash scripts/remove_macro_clock_buffer.tcl > $(MEMORY_CLOCKS_BAD_DIR)/remove.log 2>&1 \
		|| { tail -n 20 $(MEMORY_CLOCKS_BAD_DIR)/remove.log; exit 1; }
	grep '^Removed clock buffer' $(MEMORY_CLOCKS_BAD_DIR)/remove.log
	status=0; $(MAKE) --no-print-directory memory-clocks MEASURE_DEF=$(MEMORY_CLOCKS_BAD_DIR)/$(DESIGN).def \
		MEASURE_SDC=$(basename $(MEMORY_CLOCKS_TEST_DEF)).sdc MEASURE_SPEF= MEASURE_UNGATED= MEASURE_DIR=$(MEMORY_CLOCKS_BAD_DIR) \
		> $(MEMORY_CLOCKS_BAD_DIR)/check.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) |^  problem: ' $(MEMORY_CLOCKS_BAD_DIR)/check.log | cut -c1-300; \
	[ $$status -ne 0 ] || { echo "the memory clock check passed an SRAM clocked straight from its gate"; exit 1; }; \
	macro=$$(sed -n 's@^Removed clock buffer .* now drives \(.*\)/clk directly$$@\1@p' $(MEMORY_CLOCKS_BAD_DIR)/remove.log); \
	grep -q "^  problem: $$macro: TT clock slew .* over" $(MEMORY_CLOCKS_BAD_DIR)/check.log \
		|| { echo "the check did not fail on the clock slew of $$macro"; exit 1; }; \
	[ "$$(grep -c '^  problem: ' $(MEMORY_CLOCKS_BAD_DIR)/check.log)" -eq 1 ] \
		|| { echo "the check found problems other than the clock slew of $$macro"; exit 1; }; \
	echo "the memory clock check fails on $(MEMORY_CLOCKS_TEST_DEF) without the gated clock buffer of $$macro, at its clock slew"

# Layout pictures in runs/, written from the placed and final DEFs, and the congestion map
# from the global route. The clock tree is coloured by the arrivals on the extracted wires
# of the hand-off views.
PICTURE = QT_QPA_PLATFORM=offscreen RESOLUTION=0.46 openroad -exit scripts/layout_image.tcl
PYTHON_EXE ?= python3
LAYOUT_PICTURE = $(PYTHON_EXE) scripts/layout_picture.py
PICTURE_DIR ?= $(FINAL_DIR)
PICTURE_THREADS ?= 2

.PHONY: pictures
pictures: $(PLACE_DIR)/$(DESIGN).def $(GLOBAL_ROUTE_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).def $(VIEWS_DIR)/done
	@mkdir -p $(PICTURE_DIR)
	DEF=$(PLACE_DIR)/$(DESIGN).def PNG=runs/placed.png $(PICTURE) > $(PICTURE_DIR)/pictures.log 2>&1
	DEF=$(FINAL_DIR)/$(DESIGN).def PNG=runs/final.png $(PICTURE) >> $(PICTURE_DIR)/pictures.log 2>&1
	DEF=$(FINAL_DIR)/$(DESIGN).def PNG=runs/routed.png SHOW_ROUTING=1 $(PICTURE) >> $(PICTURE_DIR)/pictures.log 2>&1
	DEF=$(GLOBAL_ROUTE_DIR)/$(DESIGN).def REPORT=$(GLOBAL_ROUTE_DIR)/reports/asap7/$(DESIGN)/base/congestion.rpt \
		PNG=runs/congestion.png QT_QPA_PLATFORM=offscreen openroad -exit scripts/congestion_image.tcl >> $(PICTURE_DIR)/pictures.log 2>&1
	$(LAYOUT_PICTURE) units $(PLACE_DIR)/$(DESIGN).def runs/placed_units.png
	$(LAYOUT_PICTURE) units $(FINAL_DIR)/$(DESIGN).def runs/final_units.png
	$(LAYOUT_PICTURE) units $(FINAL_DIR)/$(DESIGN).def runs/layout_small.png --width 600 --compact
	$(LAYOUT_PICTURE) spares $(FINAL_DIR)/$(DESIGN).def runs/spares.png --title "Spare cells of the final layout"
	$(measure_env) MEASURE_DESIGN=$(FINAL_DIR)/$(DESIGN).def MEASURE_SDC=$(FINAL_DIR)/$(DESIGN).sdc \
		MEASURE_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef ARRIVALS=$(PICTURE_DIR)/clock_arrivals.tsv \
		openroad -exit -no_init -threads $(PICTURE_THREADS) scripts/clock_arrivals.tcl >> $(PICTURE_DIR)/pictures.log 2>&1
	$(LAYOUT_PICTURE) clock $(FINAL_DIR)/$(DESIGN).def runs/clock_tree.png --arrivals $(PICTURE_DIR)/clock_arrivals.tsv

clean:
	rm -rf $(STAGE_DIR)

FORCE:

# Tests: the command that CI runs
include tools/tools.mk

.PHONY: test
test:
	scripts/run_tests.sh

include scripts/measure.mk

# Power of the three load cases with their activity, beside the views, at each speed grade
# in a folder of its own. The power run takes about 25 minutes a grade, so it stays out of
# make views and runs in make signoff. Each memory must get a clock edge in exactly the
# cycles that enable it. The bench's edges fall on whole picoseconds only at an even
# period, so the enabled cycles at 851 ps are counted on the 800 ps run.
POWER_VIEWS_DIR = $(VIEWS_DIR)/power
POWER_WINDOWS = full loading idle

$(MEASURE_DIR)/power/%/power_full.json: $(FINAL_DIR)/$(DESIGN).def | $(VIEWS_DIR)/done
	$(MAKE) --no-print-directory measure-power GRADE=$*

.PHONY: views-power
views-power: $(foreach grade,$(POWER_GRADES),$(MEASURE_DIR)/power/$(grade)/power_full.json)
	scripts/power_cycles.sh $(foreach grade,$(POWER_GRADES),$(MEASURE_DIR)/power/$(grade)/saif)
	status=0; \
	for grade in $(POWER_GRADES); do \
		python3 scripts/memory_edges.py $(MEASURE_DIR)/power/$$grade --reference $(MEASURE_DIR)/power/1250 || status=1; \
	done; \
	exit $$status
	rm -rf $(POWER_VIEWS_DIR)
	for grade in $(POWER_GRADES); do \
		power=$(MEASURE_DIR)/power/$$grade; \
		mkdir -p $(POWER_VIEWS_DIR)/$$grade; \
		for window in $(POWER_WINDOWS); do \
			[ $$power/power_$$window.json -nt $(FINAL_DIR)/$(DESIGN).def ] \
				|| { echo "$$power/power_$$window.json is older than the final layout: run make measure-power GRADE=$$grade"; exit 1; }; \
			cp $$power/power_$$window.json $$power/saif/$$window.activity $(POWER_VIEWS_DIR)/$$grade/; \
		done; \
		scripts/power_conditions.sh $$power "$(call orfs_setting,TC_NLDM_LIB_FILES)" > $(POWER_VIEWS_DIR)/$$grade/conditions.txt; \
		cat $(POWER_VIEWS_DIR)/$$grade/conditions.txt; \
	done

# The whole sign-off from the checkout: the flow to the GDS and the views, the sign-off
# command on both speed grades' configurations (one after the other, since each takes most
# of the machine), and the project's own checks of what it leaves out. Every step runs, and the
# target fails if any of them failed.
.PHONY: signoff
signoff: views
	@status=0; \
	signoff run signoff/khojak_pcg_1250.toml -j $(NUM_CORES) --out $(BUILD_DIR)/signoff/full_1250 || status=1; \
	signoff run signoff/khojak_pcg.toml -j $(NUM_CORES) --out $(BUILD_DIR)/signoff/full || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FINAL_DIR)/$(DESIGN).def || status=1; \
	$(MAKE) --no-print-directory check-floorplan-fails || status=1; \
	$(MAKE) --no-print-directory memory-clocks-fails || status=1; \
	bash tools/scan_shift.sh $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).scan $${TMPDIR:-/tmp}/khojak-scan-shift || status=1; \
	bash tools/four_state.sh $${TMPDIR:-/tmp}/khojak-four-state || status=1; \
	$(MAKE) --no-print-directory equivalence-final || status=1; \
	$(MAKE) --no-print-directory equivalence-mutant || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory compare-abstract || status=1; \
	$(MAKE) --no-print-directory -k measure || status=1; \
	$(MAKE) --no-print-directory views-power || status=1; \
	exit $$status


# Equivalence of the synthesized, placed and final netlists with the RTL
include tools/equivalence.mk
.PHONY: equivalence-synth equivalence-place equivalence-final

# Functional ECO on the final database. The frozen sources stay as they are; the change to
# the RTL, the model, the bench and the cases is a patch in eco/ (ECO_PATCH), applied to a
# copy in $(ECO_TREE), with the registers whose next state it changes (ECO_REGISTERS) and
# its own sign-off configuration (ECO_CONFIG). Release 1.1 was built this way from
# release 1.0 (see the README). No change is pending, so ECO_PATCH is empty and the eco-*
# targets stop until a patch is named. A metal-only change on spare gates (the metal-*
# targets further down) takes its patched copy and its synthesis from here too.
include tools/eco.mk

ECO_PATCH ?=
ECO_REGISTERS ?= eco/changed_registers.txt
ECO_CONFIG ?= signoff/$(DESIGN)_eco.toml
ECO_TITLE ?= cells added by the functional ECO
ECO_TREE = $(BUILD_DIR)/eco/tree
ECO_RTL_LIST = $(ECO_TREE)/rtl/files.f
ECO_STAGE_DIR = $(BUILD_DIR)/$(DESIGN)_eco
ECO_SYNTH_DIR = $(ECO_STAGE_DIR)/synth
ECO_LAYOUT_DIR = $(ECO_STAGE_DIR)/eco
ECO_FINAL_DIR = $(ECO_STAGE_DIR)/final
ECO_VIEWS_DIR = $(ECO_STAGE_DIR)/views
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-tree eco-synth eco-layout eco-final eco-gds eco-views eco-check-views \
	eco-check-floorplan eco-measure eco-equivalence eco-equivalence-stale eco-pictures eco-signoff

eco-tree: $(ECO_TREE)/sources.sha256
eco-synth: $(ECO_SYNTH_NETLIST)
eco-layout: $(ECO_LAYOUT_DIR)/$(DESIGN).def
eco-final: $(ECO_FINAL_DIR)/$(DESIGN).def
eco-gds: $(ECO_FINAL_DIR)/$(DESIGN).gds
eco-views: $(ECO_VIEWS_DIR)/done

# The copy holds the sources that the patch touches. Its file list names the copies, and
# sources.sha256 changes only with their content.
ECO_SOURCES = $(shell find rtl model tb tests -type f -not -name '*.pyc' 2>/dev/null | sort)
$(eval $(call input_hash,$(BUILD_DIR)/eco,$(ECO_PATCH) $(ECO_SOURCES),tree))

$(ECO_TREE)/sources.sha256: $(BUILD_DIR)/eco/inputs.sha256
	@[ -n "$(ECO_PATCH)" ] || { echo "No functional ECO is pending: name its patch with ECO_PATCH=eco/NAME.patch"; exit 1; }
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl model tb tests $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	sed -e 's@^rtl/@$(ECO_TREE)/rtl/@' rtl/files.f > $(ECO_RTL_LIST)
	cd $(ECO_TREE) && find rtl model tb tests -type f | sort | xargs sha256sum > sources.sha256

$(eval $(call input_hash,$(ECO_SYNTH_DIR),$(ECO_TREE)/sources.sha256 $(CONSTRAINTS) flow/config.mk tools/flow.mk tools/eco.mk tools/synth.tcl,LANES=$(LANES) NUM_CORES=$(NUM_CORES)))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(synthesize_eco)

# The cones that the change needs, from the ECO synthesis and the final netlist
ECO_LEFS = $(call orfs_setting,TECH_LEF) $(call orfs_setting,SC_LEF) $(call orfs_setting,ADDITIONAL_LEFS)
$(ECO_LAYOUT_DIR)/cones.tsv: $(ECO_SYNTH_NETLIST) $(FINAL_DIR)/$(DESIGN).v $(ECO_REGISTERS) scripts/eco_cones.py
	mkdir -p $(@D)
	python3 scripts/eco_cones.py $(ECO_SYNTH_NETLIST) $(FINAL_DIR)/$(DESIGN).v $(ECO_REGISTERS) \
		$(ECO_LEFS) > $@.new
	mv $@.new $@

ECO_LAYOUT_INPUTS = $(ECO_LAYOUT_DIR)/cones.tsv $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).scan \
	$(LATE_SETTINGS) tools/eco.mk flow/functional_eco.tcl flow/global_route.tcl tools/routed_repair.tcl
$(eval $(call input_hash,$(ECO_LAYOUT_DIR)/hash,$(ECO_LAYOUT_INPUTS),LANES=$(LANES) NUM_CORES=$(NUM_CORES)))

$(ECO_LAYOUT_DIR)/$(DESIGN).odb $(ECO_LAYOUT_DIR)/$(DESIGN).scan: $(ECO_LAYOUT_DIR)/$(DESIGN).def
$(ECO_LAYOUT_DIR)/$(DESIGN).def: $(ECO_LAYOUT_DIR)/hash/inputs.sha256 | $(FINAL_DIR)/$(DESIGN).odb
	$(run_functional_eco)

$(eval $(call input_hash,$(ECO_FINAL_DIR),$(ECO_LAYOUT_DIR)/$(DESIGN).def $(LATE_SETTINGS) tools/eco.mk flow/final.tcl,LANES=$(LANES) NUM_CORES=$(NUM_CORES)))

$(ECO_FINAL_DIR)/$(DESIGN).odb $(ECO_FINAL_DIR)/$(DESIGN).v $(ECO_FINAL_DIR)/$(DESIGN).scan: $(ECO_FINAL_DIR)/$(DESIGN).def
$(ECO_FINAL_DIR)/$(DESIGN).def: $(ECO_FINAL_DIR)/inputs.sha256
	$(run_eco_final)

$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_FINAL_DIR)/$(DESIGN).def
	$(run_eco_gds)

$(ECO_VIEWS_DIR)/done: $(ECO_FINAL_DIR)/$(DESIGN).gds flow/views.tcl scripts/check_views.tcl \
		constraints/views.sdc constraints/scan_enable.sdc constraints/grade_1250.sdc constraints/grade_1175.sdc constraints/func_clock.sdc constraints/func_ports.sdc constraints/handoff/shift.sdc
	$(run_eco_views)

eco-check-views: $(ECO_VIEWS_DIR)/done scripts/check_views_gds.py
	$(call check_views,$(ECO_VIEWS_DIR),$(ECO_STAGE_DIR)/check_views)

eco-check-floorplan: $(ECO_FINAL_DIR)/$(DESIGN).def
	$(call check_floorplan,$(ECO_FINAL_DIR)/$(DESIGN).def)

eco-equivalence: $(ECO_FINAL_DIR)/$(DESIGN).v
	$(call equivalence_eco,final,$<,layout)

# The same check has to fail on the start's netlist, which lacks the change, at a point where
# the change shows. The change names those points in ECO_STALE_OUTPUTS, a regular expression
# over outputs and register bits. A change that only a long solve shows at the outputs may
# leave the search without an answer; release 2.1 got the same answer with 180 s and 540 s.
ECO_STALE_OUTPUTS ?=
ECO_STALE_WALL_S ?= 240
eco-equivalence-stale: $(ECO_SYNTH_NETLIST) $(FINAL_DIR)/$(DESIGN).v
	$(call equivalence_eco_stale)

# The project's measurements, on the ECO layout with the extracted wires of its views. The
# power windows simulate the workload of the bench.
ECO_MEASURE_DIR = $(if $(MEASURE_INSIDE),$(or $(TMPDIR),/tmp)/$(DESIGN)-eco-measure,$(ECO_STAGE_DIR)/measure)
ECO_MEASURE = MEASURE_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def MEASURE_SPEF=$(ECO_VIEWS_DIR)/$(DESIGN)_slow.spef \
	MEASURE_FAST_SPEF=$(ECO_VIEWS_DIR)/$(DESIGN)_fast.spef MEASURE_DIR=$(ECO_MEASURE_DIR)
eco-measure: $(ECO_VIEWS_DIR)/done
	$(MAKE) --no-print-directory -k measure-gating measure-vt measure-insertion $(ECO_MEASURE)

# Power of the three load cases with their activity, beside the ECO's views. Releases 1.1
# and 2.1 were signed off at the 1.175 GHz grade, so their power views stay at that grade.
RELEASE_GRADE = 1175
ECO_POWER_VIEWS_DIR = $(ECO_VIEWS_DIR)/power
.PHONY: eco-views-power
eco-views-power: $(ECO_VIEWS_DIR)/done
	$(MAKE) --no-print-directory measure-power $(ECO_MEASURE) GRADE=$(RELEASE_GRADE)
	rm -rf $(ECO_POWER_VIEWS_DIR)
	mkdir -p $(ECO_POWER_VIEWS_DIR)
	for window in $(POWER_WINDOWS); do \
		cp $(ECO_MEASURE_DIR)/power/$(RELEASE_GRADE)/power_$$window.json \
			$(ECO_MEASURE_DIR)/power/$(RELEASE_GRADE)/saif/$$window.activity $(ECO_POWER_VIEWS_DIR)/; \
	done
	scripts/power_conditions.sh $(ECO_MEASURE_DIR)/power/$(RELEASE_GRADE) "$(call orfs_setting,TC_NLDM_LIB_FILES)" \
		> $(ECO_POWER_VIEWS_DIR)/conditions.txt
	cat $(ECO_POWER_VIEWS_DIR)/conditions.txt

# Pictures of the cells that the ECO added, on the whole die and around them
eco-pictures: $(ECO_FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).def
	$(LAYOUT_PICTURE) eco $(ECO_FINAL_DIR)/$(DESIGN).def runs/eco_cells.png --start $(FINAL_DIR)/$(DESIGN).def \
		--title "$(ECO_TITLE)"
	$(LAYOUT_PICTURE) eco $(ECO_FINAL_DIR)/$(DESIGN).def runs/eco_cells_zoom.png --start $(FINAL_DIR)/$(DESIGN).def \
		--zoom --title "$(ECO_TITLE), close up"

# The ECO's whole sign-off from the checkout: the start's layout, the ECO to its views,
# the sign-off command on the ECO configuration, and the project's own checks on the ECO
# layout. Every step runs, and the target fails if any of them failed.
eco-signoff: $(ECO_VIEWS_DIR)/done
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --out $(BUILD_DIR)/signoff/eco || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	bash tools/scan_shift.sh $(ECO_FINAL_DIR)/$(DESIGN).v $(ECO_FINAL_DIR)/$(DESIGN).scan $${TMPDIR:-/tmp}/khojak-eco-scan-shift || status=1; \
	bash tools/four_state.sh $${TMPDIR:-/tmp}/khojak-eco-four-state $(ECO_TREE)/rtl || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-stale || status=1; \
	$(MAKE) --no-print-directory eco-check-views || status=1; \
	$(MAKE) --no-print-directory eco-measure || status=1; \
	$(MAKE) --no-print-directory eco-views-power || status=1; \
	exit $$status

# Metal-only change on the final layout's masks. The start is the final layout rebuilt from
# the checkout, and it must be exactly the one released, which the change names by its
# SHA-256. Spare gates are connected from a mapping in eco/ (flow/spare_mapping.tcl), only
# the nets whose pins change are routed again, on METAL_ECO_LAYERS, and every other wire
# and layer is held. The patched sources and their synthesis come from the ECO targets
# above. No metal-only change is pending: the next one names its mapping, its start and its
# sign-off configuration.
METAL_ECO_MAPPING ?=
METAL_ECO_START_SHA256 ?=
METAL_ECO_CONFIG ?=
METAL_ECO_LAYERS ?= M2 M3
# The speed grade whose period the changed paths are timed at
METAL_ECO_GRADE ?= 1250
METAL_ECO_ROUTE_ITERATIONS ?= 64
METAL_ECO_TITLE ?= spare gates used by the metal-only change
METAL_STAGE_DIR = $(BUILD_DIR)/$(DESIGN)_metal
METAL_LAYOUT_DIR = $(METAL_STAGE_DIR)/layout
METAL_FINAL_DIR = $(METAL_STAGE_DIR)/final
METAL_VIEWS_DIR = $(METAL_STAGE_DIR)/views

.PHONY: metal-start metal-layout metal-final metal-gds metal-views metal-check-views metal-check-floorplan \
	metal-equivalence metal-equivalence-stale metal-compare-abstract metal-changed-paths metal-check-floorplan-fails metal-measure metal-views-power metal-mapping-fails \
	metal-pictures metal-signoff

# The change's targets stop before make looks at the start when a setting is missing, since
# the start alone takes an hour to build. The two checks on bad inputs need none of them.
METAL_ECO_GOALS = metal-start metal-layout metal-final metal-gds metal-views metal-check-views \
	metal-check-floorplan metal-equivalence metal-equivalence-stale metal-compare-abstract \
	metal-changed-paths metal-measure metal-views-power metal-pictures metal-signoff
ifneq ($(filter $(METAL_ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(strip $(METAL_ECO_MAPPING)),)
$(error No metal-only change is pending: name its mapping with METAL_ECO_MAPPING=eco/NAME.spares)
endif
ifeq ($(strip $(METAL_ECO_START_SHA256)),)
$(error The metal-only change names no start: give the released final DEF's SHA-256 as METAL_ECO_START_SHA256)
endif
endif
ifneq ($(filter metal-signoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(METAL_ECO_CONFIG)),)
$(error The metal-only change names no sign-off configuration: name it with METAL_ECO_CONFIG=signoff/NAME.toml)
endif
endif

metal-start: $(FINAL_DIR)/$(DESIGN).def
	$(call check_metal_start,$<)
metal-layout: $(METAL_LAYOUT_DIR)/$(DESIGN).def
metal-final: $(METAL_FINAL_DIR)/$(DESIGN).def
metal-gds: $(METAL_FINAL_DIR)/$(DESIGN).gds
metal-views: $(METAL_VIEWS_DIR)/done $(METAL_VIEWS_DIR)/$(DESIGN)_spares.tsv

define check_metal_start
	@echo "$(METAL_ECO_START_SHA256)  $(1)" | sha256sum --check --quiet \
		|| { echo "metal ECO: $(1) is not the released start (SHA-256 $(METAL_ECO_START_SHA256))"; exit 1; }
	@echo "metal ECO: the start is the released final layout (SHA-256 $(METAL_ECO_START_SHA256))"
endef

METAL_LAYOUT_INPUTS = $(FINAL_DIR)/$(DESIGN).def $(METAL_ECO_MAPPING) flow/metal_eco.tcl flow/spare_mapping.tcl \
	scripts/splice_def.py flow/config.mk tools/eco.mk
$(eval $(call input_hash,$(METAL_LAYOUT_DIR)/hash,$(METAL_LAYOUT_INPUTS),LAYERS=$(METAL_ECO_LAYERS) ITERATIONS=$(METAL_ECO_ROUTE_ITERATIONS) NUM_CORES=$(NUM_CORES)))

$(METAL_LAYOUT_DIR)/nets.txt: $(METAL_LAYOUT_DIR)/$(DESIGN).def
$(METAL_LAYOUT_DIR)/$(DESIGN).def: $(METAL_LAYOUT_DIR)/hash/inputs.sha256
	$(call check_metal_start,$(FINAL_DIR)/$(DESIGN).def)
	$(run_metal_route)
	python3 scripts/splice_def.py $(FINAL_DIR)/$(DESIGN).def $(@D)/routed.def $(@D)/nets.txt $@.new
	rm $(@D)/routed.def
	mv $@.new $@

$(eval $(call input_hash,$(METAL_FINAL_DIR),$(METAL_LAYOUT_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).sdc $(LATE_SETTINGS) tools/eco.mk flow/metal_eco_db.tcl flow/spare_mapping.tcl flow/final.tcl,NUM_CORES=$(NUM_CORES)))

$(METAL_FINAL_DIR)/$(DESIGN).odb $(METAL_FINAL_DIR)/$(DESIGN).v $(METAL_FINAL_DIR)/$(DESIGN).scan: $(METAL_FINAL_DIR)/$(DESIGN).def
$(METAL_FINAL_DIR)/$(DESIGN).def: $(METAL_FINAL_DIR)/inputs.sha256
	$(run_metal_final)

$(METAL_FINAL_DIR)/$(DESIGN).gds: $(METAL_FINAL_DIR)/$(DESIGN).def
	$(run_metal_gds)

$(METAL_VIEWS_DIR)/done: $(METAL_FINAL_DIR)/$(DESIGN).gds flow/views.tcl scripts/check_views.tcl \
		constraints/views.sdc constraints/scan_enable.sdc constraints/grade_1250.sdc constraints/grade_1175.sdc constraints/func_clock.sdc constraints/func_ports.sdc constraints/handoff/shift.sdc
	$(call write_views,$(METAL_FINAL_DIR))

$(METAL_VIEWS_DIR)/$(DESIGN)_spares.tsv: $(METAL_VIEWS_DIR)/done flow/spare_table.tcl
	$(call write_spare_table,$(METAL_FINAL_DIR))

metal-check-views: $(METAL_VIEWS_DIR)/done scripts/check_views_gds.py
	$(call check_views,$(METAL_VIEWS_DIR),$(METAL_STAGE_DIR)/check_views)

metal-check-floorplan: $(METAL_FINAL_DIR)/$(DESIGN).def
	$(call check_floorplan,$(METAL_FINAL_DIR)/$(DESIGN).def)

metal-equivalence: $(METAL_FINAL_DIR)/$(DESIGN).v $(ECO_SYNTH_NETLIST)
	$(call equivalence_metal,final,$<,layout)

metal-equivalence-stale: eco-equivalence-stale

# Worst setup slack at SS and hold slack at FF through each changed net, on the start's
# views and on the change's (the tie net carries no path and is left out)
METAL_PATHS_DIR = $(METAL_STAGE_DIR)/changed_paths
metal-changed-paths: $(METAL_VIEWS_DIR)/done $(VIEWS_DIR)/done $(METAL_LAYOUT_DIR)/nets.txt scripts/changed_paths.tcl
	rm -rf $(METAL_PATHS_DIR)
	mkdir -p $(METAL_PATHS_DIR)
	grep -v '^spare_.*_tied$$' $(METAL_LAYOUT_DIR)/nets.txt > $(METAL_PATHS_DIR)/nets.txt
	for layout in start change; do \
		views=$(VIEWS_DIR); [ $$layout = change ] && views=$(METAL_VIEWS_DIR); \
		for check in slow:max fast:min; do \
			corner=$${check%:*}; delay=$${check#*:}; \
			libraries="$(call orfs_setting,SLOW_LIB_FILES)"; \
			[ $$corner = fast ] && libraries="$(call orfs_setting,FAST_LIB_FILES)"; \
			PATHS_LIBS="$$libraries" PATHS_NETLIST=$$views/$(DESIGN).v PATHS_SPEF=$$views/$(DESIGN)_$$corner.spef \
			PATHS_SDC="constraints/grade_$(METAL_ECO_GRADE).sdc constraints/func.sdc" PATHS_NETS=$(METAL_PATHS_DIR)/nets.txt PATHS_DELAY=$$delay \
			sta -no_init -no_splash -exit scripts/changed_paths.tcl > $(METAL_PATHS_DIR)/$${layout}_$${corner}_$$delay.log 2>&1 \
			|| { tail -n 5 $(METAL_PATHS_DIR)/$${layout}_$${corner}_$$delay.log; exit 1; }; \
			sed -n '/^net\t/,/^PASS/p' $(METAL_PATHS_DIR)/$${layout}_$${corner}_$$delay.log | grep -v '^PASS' \
				> $(METAL_PATHS_DIR)/$${layout}_$${corner}_$$delay.tsv; \
		done; \
	done
	python3 scripts/changed_paths_table.py $(METAL_PATHS_DIR)

# The chip keeps the start's abstract: outline, pins and macro places of the views
metal-compare-abstract: $(METAL_VIEWS_DIR)/done $(VIEWS_DIR)/done
	python3 scripts/compare_abstract.py $(VIEWS_DIR)/$(DESIGN).lef $(METAL_VIEWS_DIR)/$(DESIGN).lef \
		$(FINAL_DIR)/$(DESIGN).def $(METAL_FINAL_DIR)/$(DESIGN).def

# The mapping script has to stop on a bad mapping before its first edit. The made-up
# mappings in tests/checks/spares are filled in with the first spare cluster of the layout:
# a NOR2 mapped as a NAND2, a NAND2 mapped twice, and a gate that the cluster lacks.
SPARE_TEST_DEF ?= $(FINAL_DIR)/$(DESIGN).def
MAPPING_TEST_DIR = $(METAL_STAGE_DIR)/mapping_fails
MAPPING_TESTS = $(wildcard tests/checks/spares/*.spares)
metal-mapping-fails: $(SPARE_TEST_DEF) $(MAPPING_TESTS)
	rm -rf $(MAPPING_TEST_DIR)
	mkdir -p $(MAPPING_TEST_DIR)
	cluster=$$(grep -m 1 -E '^ *- spare_[a-z0-9]+_nor2_0 ' $< | sed -E 's/^ *- spare_([a-z0-9]+)_nor2_0 .*/\1/'); \
	[ -n "$$cluster" ] || { echo "metal ECO: no spare NOR2 in $<"; exit 1; }; \
	echo "metal ECO: bad mappings on cluster $$cluster of $<"; \
	for mapping in $(notdir $(MAPPING_TESTS)); do \
		sed -e "s/CLUSTER/$$cluster/g" tests/checks/spares/$$mapping > $(MAPPING_TEST_DIR)/$$mapping; \
	done
	$(call check_mapping_fails,$<,$(MAPPING_TEST_DIR)/function.spares,is a [^ ]+ \(nor2\). not a nand2)
	$(call check_mapping_fails,$<,$(MAPPING_TEST_DIR)/twice.spares,mapped twice)
	$(call check_mapping_fails,$<,$(MAPPING_TEST_DIR)/missing.spares,is not a spare gate of the layout)

# The floorplan check has to fail on a layout with a spare gate partly connected. On a
# changed layout one input of a used gate goes back on its cluster's tie, and on a layout
# with no used gate one input of a free NAND2 goes to a net of its own.
METAL_BAD_DEF_DIR = $(METAL_STAGE_DIR)/partly_connected
metal-check-floorplan-fails: $(SPARE_TEST_DEF) scripts/partly_connect_spare.tcl
	rm -rf $(METAL_BAD_DEF_DIR)
	mkdir -p $(METAL_BAD_DEF_DIR)
	TECH_LEF="$(call orfs_setting,TECH_LEF)" SC_LEF="$(call orfs_setting,SC_LEF)" \
	ADDITIONAL_LEFS="$(call orfs_setting,ADDITIONAL_LEFS)" IN_DEF=$< OUT_DEF=$(METAL_BAD_DEF_DIR)/$(DESIGN).def \
		openroad -exit -no_init -no_splash scripts/partly_connect_spare.tcl > $(METAL_BAD_DEF_DIR)/edit.log 2>&1 \
		|| { tail -n 20 $(METAL_BAD_DEF_DIR)/edit.log; exit 1; }
	grep -E '^(Tied|Moved) ' $(METAL_BAD_DEF_DIR)/edit.log
	status=0; $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(METAL_BAD_DEF_DIR)/$(DESIGN).def \
		> $(METAL_BAD_DEF_DIR)/check.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) spares' $(METAL_BAD_DEF_DIR)/check.log | cut -c1-300; \
	[ $$status -ne 0 ] || { echo "the floorplan check passed a partly connected spare gate"; exit 1; }; \
	grep -q '^FAIL spares: .* is partly connected' $(METAL_BAD_DEF_DIR)/check.log \
		|| { echo "the spares item did not fail on the partly connected gate"; exit 1; }; \
	[ "$$(grep -c '^FAIL ' $(METAL_BAD_DEF_DIR)/check.log)" -eq 1 ] || { echo "items other than spares failed"; exit 1; }; \
	echo "the floorplan check fails on $< with a partly connected spare gate, at its spares item"

# The project's measurements on the changed layout, with the extracted wires of its views
METAL_MEASURE_DIR = $(if $(MEASURE_INSIDE),$(or $(TMPDIR),/tmp)/$(DESIGN)-metal-measure,$(METAL_STAGE_DIR)/measure)
METAL_MEASURE = MEASURE_DEF=$(METAL_FINAL_DIR)/$(DESIGN).def MEASURE_SPEF=$(METAL_VIEWS_DIR)/$(DESIGN)_slow.spef \
	MEASURE_FAST_SPEF=$(METAL_VIEWS_DIR)/$(DESIGN)_fast.spef MEASURE_DIR=$(METAL_MEASURE_DIR)
metal-measure: $(METAL_VIEWS_DIR)/done
	$(MAKE) --no-print-directory -k measure-gating measure-vt measure-insertion $(METAL_MEASURE)

METAL_POWER_VIEWS_DIR = $(METAL_VIEWS_DIR)/power
metal-views-power: $(METAL_VIEWS_DIR)/done
	$(MAKE) --no-print-directory measure-power $(METAL_MEASURE) GRADE=$(RELEASE_GRADE)
	rm -rf $(METAL_POWER_VIEWS_DIR)
	mkdir -p $(METAL_POWER_VIEWS_DIR)
	for window in $(POWER_WINDOWS); do \
		cp $(METAL_MEASURE_DIR)/power/$(RELEASE_GRADE)/power_$$window.json \
			$(METAL_MEASURE_DIR)/power/$(RELEASE_GRADE)/saif/$$window.activity $(METAL_POWER_VIEWS_DIR)/; \
	done
	scripts/power_conditions.sh $(METAL_MEASURE_DIR)/power/$(RELEASE_GRADE) "$(call orfs_setting,TC_NLDM_LIB_FILES)" \
		> $(METAL_POWER_VIEWS_DIR)/conditions.txt
	cat $(METAL_POWER_VIEWS_DIR)/conditions.txt

# The changed nets with their old and new wiring and the spare gates they use
metal-pictures: $(METAL_FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).def
	$(LAYOUT_PICTURE) metal $(METAL_FINAL_DIR)/$(DESIGN).def runs/metal_eco.png --start $(FINAL_DIR)/$(DESIGN).def \
		--title "$(METAL_ECO_TITLE)"

# The change's whole sign-off from the checkout: the start rebuilt and checked, the change to
# its views, the sign-off command on the change's configuration, and the project's own
# checks on the changed layout. Every step runs, and the target fails if any of them failed.
metal-signoff: metal-views $(ECO_SYNTH_NETLIST)
	@status=0; \
	signoff run $(METAL_ECO_CONFIG) -j $(NUM_CORES) --out $(BUILD_DIR)/signoff/metal || status=1; \
	$(MAKE) --no-print-directory metal-check-floorplan || status=1; \
	$(MAKE) --no-print-directory metal-check-floorplan-fails SPARE_TEST_DEF=$(METAL_FINAL_DIR)/$(DESIGN).def || status=1; \
	$(MAKE) --no-print-directory metal-mapping-fails || status=1; \
	bash tools/scan_shift.sh $(METAL_FINAL_DIR)/$(DESIGN).v $(METAL_FINAL_DIR)/$(DESIGN).scan $${TMPDIR:-/tmp}/khojak-metal-scan-shift || status=1; \
	bash tools/four_state.sh $${TMPDIR:-/tmp}/khojak-metal-four-state $(ECO_TREE)/rtl || status=1; \
	$(MAKE) --no-print-directory metal-equivalence || status=1; \
	$(MAKE) --no-print-directory metal-equivalence-stale || status=1; \
	$(MAKE) --no-print-directory metal-check-views || status=1; \
	$(MAKE) --no-print-directory metal-compare-abstract || status=1; \
	$(MAKE) --no-print-directory metal-changed-paths || status=1; \
	$(MAKE) --no-print-directory metal-measure || status=1; \
	$(MAKE) --no-print-directory metal-views-power || status=1; \
	exit $$status

# Setup paths at SS grouped by endpoint class (scripts/timing_classes.tcl): TIMING_DESIGN a
# DEF, TIMING_SPEF its extracted wires (else an estimate from placement), TIMING_GRADE the
# speed grade whose period is read
TIMING_GRADE ?= 1250
TIMING_DESIGN ?= $(FINAL_DIR)/$(DESIGN).def
TIMING_SPEF ?=
TIMING_PROPAGATED ?= 1
TIMING_DIR ?= $(STAGE_DIR)/timing
TIMING_SDC ?= constraints/grade_$(TIMING_GRADE).sdc constraints/func.sdc

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(TIMING_DIR)
	$(measure_env) TIMING_DESIGN=$(TIMING_DESIGN) TIMING_SPEF=$(TIMING_SPEF) TIMING_PROPAGATED=$(TIMING_PROPAGATED) \
		TIMING_SDC="$(TIMING_SDC)" TIMING_PATHS=$(TIMING_PATHS) TIMING_SLACK_MAX=$(TIMING_SLACK_MAX) \
		openroad -exit -no_init -threads $(MEASURE_THREADS) scripts/timing_classes.tcl \
		> $(TIMING_DIR)/classes_$(TIMING_GRADE).log 2>&1 || { tail -n 20 $(TIMING_DIR)/classes_$(TIMING_GRADE).log; exit 1; }
	sed -n '/^timing at/,$$p' $(TIMING_DIR)/classes_$(TIMING_GRADE).log | cut -c1-250
