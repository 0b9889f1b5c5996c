# Measurements of the layout that the sign-off leaves to the project. They build no stage.

# The scripts take no work folder inside the checkout, so a build folder that is a plain
# folder of the checkout (not a link) measures under TMPDIR
MEASURE_INSIDE = $(filter $(abspath .)/%,$(realpath $(BUILD_DIR)))
MEASURE_DIR ?= $(if $(MEASURE_INSIDE),$(or $(TMPDIR),/tmp)/$(DESIGN)-measure,$(STAGE_DIR)/measure)
MEASURE_THREADS ?= 3

# The delivered layout with the extracted wires of its hand-off views (make views)
MEASURE_DEF ?= $(FINAL_DIR)/$(DESIGN).def
MEASURE_SDC ?= $(basename $(MEASURE_DEF)).sdc
MEASURE_SPEF ?= $(VIEWS_DIR)/$(DESIGN)_slow.spef
MEASURE_FAST_SPEF ?= $(VIEWS_DIR)/$(DESIGN)_fast.spef

.PHONY: measure measure-gating measure-vt measure-insertion measure-power measure-test

# The layout flow's libraries and RC settings, as the scripts read them
MEASURE_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES \
	ADDITIONAL_LIBS SET_RC_TCL CLOCK_WIRE_LAYER
measure_env = $(foreach name,$(MEASURE_SETTINGS),$(name)="$(call orfs_setting,$(name))") \
	MEASURE_THREADS=$(MEASURE_THREADS)

# Runs one OpenROAD script and shows its verdict and figures
define measure_openroad
	@mkdir -p $(MEASURE_DIR)
	@echo "scripts/$(1).tcl on $(MEASURE_DEF), log $(MEASURE_DIR)/$(1).log"
	@status=0; \
	$(measure_env) MEASURE_DESIGN=$(MEASURE_DEF) MEASURE_SDC=$(MEASURE_SDC) MEASURE_SPEF=$(MEASURE_SPEF) \
		MEASURE_FAST_SPEF=$(MEASURE_FAST_SPEF) MEASURE_BREAKDOWN=$(MEASURE_BREAKDOWN) \
		openroad -exit -no_init -threads $(MEASURE_THREADS) scripts/$(1).tcl \
		> $(MEASURE_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) |^  ' $(MEASURE_DIR)/$(1).log || tail -n 5 $(MEASURE_DIR)/$(1).log; \
	exit $$status
endef

measure: measure-gating measure-vt measure-insertion measure-power

measure-gating:
	$(call measure_openroad,gating_share)

measure-vt:
	$(call measure_openroad,vt_share)

measure-insertion:
	$(call measure_openroad,clock_insertion)

measure-power:
	@mkdir -p $(MEASURE_DIR)
	@echo "scripts/power_windows.sh on $(MEASURE_DEF), work files in $(MEASURE_DIR)/power"
	@$(measure_env) MEASURE_SPEF=$(MEASURE_SPEF) $(if $(POWER_SIMULATOR),POWER_SIMULATOR="$(POWER_SIMULATOR)") \
		scripts/power_windows.sh $(MEASURE_DEF) $(MEASURE_SDC) $(MEASURE_DIR)/power

# The scripts on the placed design, and on bad inputs that each must fail
measure-test:
	@$(measure_env) scripts/test_measure.sh $(PLACE_DIR)/$(DESIGN).def $(PLACE_DIR)/$(DESIGN).sdc \
		$(MEASURE_DIR)/test
