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

# Power at one speed grade (GRADE) or at each of POWER_GRADES. The bench runs at the grade's
# period, and the power analysis reads the grade's functional clock and the boundary of
# func.sdc. The default grade is 1250, the one the flow closes at.
GRADE ?= 1250
POWER_GRADES = 1175 1250
POWER_DIR = $(MEASURE_DIR)/power/$(GRADE)
POWER_SDC ?= $(POWER_DIR)/$(DESIGN).sdc

.PHONY: measure measure-gating measure-vt measure-insertion memory-clocks measure-power measure-test

# The layout flow's libraries and RC settings, as the scripts read them
MEASURE_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES \
	ADDITIONAL_LIBS SET_RC_TCL CLOCK_WIRE_LAYER MACRO_CLOCK_LEAD
measure_env = $(foreach name,$(MEASURE_SETTINGS),$(name)="$(call orfs_setting,$(name))") \
	MEASURE_THREADS=$(MEASURE_THREADS)

# Runs one OpenROAD script and shows its verdict and figures
define measure_openroad
	@mkdir -p $(MEASURE_DIR)
	@echo "scripts/$(1).tcl on $(MEASURE_DEF), log $(MEASURE_DIR)/$(1).log"
	@status=0; \
	$(measure_env) MEASURE_DESIGN=$(MEASURE_DEF) MEASURE_SDC=$(MEASURE_SDC) MEASURE_SPEF=$(MEASURE_SPEF) \
		MEASURE_FAST_SPEF=$(MEASURE_FAST_SPEF) MEASURE_BREAKDOWN=$(MEASURE_BREAKDOWN) MEASURE_UNGATED=$(MEASURE_UNGATED) \
		openroad -exit -no_init -threads $(MEASURE_THREADS) scripts/$(1).tcl \
		> $(MEASURE_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) |^  ' $(MEASURE_DIR)/$(1).log || tail -n 5 $(MEASURE_DIR)/$(1).log; \
	exit $$status
endef

measure: measure-gating measure-vt measure-insertion memory-clocks $(addprefix measure-power-,$(POWER_GRADES))

measure-gating:
	$(call measure_openroad,gating_share)

measure-vt:
	$(call measure_openroad,vt_share)

measure-insertion:
	$(call measure_openroad,clock_insertion)

# Each SRAM's clock gate, clock arrival and TT slew, and the hold at its inputs. The wires
# are estimated from placement when MEASURE_SPEF names no file, so give MEASURE_SPEF= with a
# placed or clock tree DEF once the views exist. MEASURE_UNGATED=1 reports a layout whose
# SRAMs have no clock gates, such as release 3.0's.
memory-clocks:
	$(call measure_openroad,memory_clocks)

# The port budgets of func.sdc are left out, because they change no power figure
measure-power:
	@mkdir -p $(POWER_DIR)
	@{ echo "# Power analysis at grade $(GRADE), written by make measure-power"; \
		printf 'source %s\n' $(abspath constraints/grade_$(GRADE).sdc constraints/func_clock.sdc \
			constraints/func_boundary.sdc); } > $(POWER_DIR)/$(DESIGN).sdc
	@echo "scripts/power_windows.sh on $(MEASURE_DEF) at grade $(GRADE), work files in $(POWER_DIR)"
	@$(measure_env) MEASURE_SPEF=$(MEASURE_SPEF) $(if $(POWER_SIMULATOR),POWER_SIMULATOR="$(POWER_SIMULATOR)") \
		scripts/power_windows.sh $(MEASURE_DEF) $(POWER_SDC) $(POWER_DIR) $(GRADE)

measure-power-%:
	@$(MAKE) --no-print-directory measure-power GRADE=$*

# The scripts on the placed design, and on bad inputs that each must fail
measure-test:
	@$(measure_env) scripts/test_measure.sh $(PLACE_DIR)/$(DESIGN).def $(PLACE_DIR)/$(DESIGN).sdc \
		$(MEASURE_DIR)/test
