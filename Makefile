# Synthesis, floorplan and placement of khojak_pcg in ASAP7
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

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/flow.mk

.PHONY: synth floorplan place check-floorplan clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DIR)/$(DESIGN).def
place: $(PLACE_DIR)/$(DESIGN).def

# Inputs of each stage
RTL_ENTRIES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_LIST) 2>/dev/null)
RTL_FILES = $(foreach file,$(RTL_ENTRIES),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))
CONSTRAINTS = $(wildcard constraints/*.sdc)
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(CONSTRAINTS) flow/config.mk tools/flow.mk tools/synth.tcl
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(CONSTRAINTS) flow/config.mk tools/flow.mk \
	flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(FLOORPLAN_DIR)/$(DESIGN).odb flow/config.mk tools/flow.mk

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

# Floorplan and scan targets, on the placed design unless CHECK_DEF names another layout
CHECK_DEF ?= $(PLACE_DIR)/$(DESIGN).def

check-floorplan: $(CHECK_DEF)
	$(call check_floorplan,$(CHECK_DEF))

clean:
	rm -rf $(STAGE_DIR)

FORCE:
