# Unit test of the load port, the result port and the memory wrappers, in Verilator

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD_DIR ?= $(or $(TMPDIR),/tmp)/khojak-unit-ports
RTL_DIR ?= $(ROOT)/rtl
MODELS_DIR ?= $(ROOT)/tb/models
VERILATOR ?= verilator
JOBS ?= 4
SEED ?= 1

CASES_DIR := $(ROOT)/tests/cases
CASES := $(sort $(patsubst $(CASES_DIR)/%/load.mem,%,$(wildcard $(CASES_DIR)/*/load.mem)))

RTL := $(addprefix $(RTL_DIR)/,pcg_clock_gate.v pcg_reset_stage.v pcg_load_port.v pcg_result_port.v \
    pcg_sram_coupling.v pcg_sram_landmark.v pcg_sram_camera.v pcg_sram_list.v)
MODELS := $(addprefix $(MODELS_DIR)/,ICGx1_ASAP7_75t_R.v fakeram7_256x256.v fakeram_256x64.v \
    fakeram7_64x256.v fakeram7_256x32.v)
BENCH := $(HERE)/memory_harness.sv $(HERE)/ports_tb.sv

.PHONY: all build run run-directed run-cases clean

all: run

build: $(BUILD_DIR)/ports_tb

run: run-directed run-cases

$(BUILD_DIR)/ports_tb: $(RTL) $(MODELS) $(BENCH) $(HERE)/ports.vlt
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wall \
	    --top-module ports_tb --Mdir $(BUILD_DIR) -o ports_tb \
	    $(HERE)/ports.vlt $(RTL) $(MODELS) $(BENCH)

# Once from zeros and once from a random start state
run-directed: $(BUILD_DIR)/ports_tb
	$< +verilator+seed+$(SEED)
	$< +verilator+seed+$(SEED) +verilator+rand+reset+2

# Every case's load stream, with start_ok checked against its expected status
run-cases: $(BUILD_DIR)/ports_tb
	@test -n "$(CASES)" || { echo "FAIL: no case files in $(CASES_DIR)"; exit 1; }
	@for name in $(CASES); do \
	    $< +verilator+seed+$(SEED) +load=$(CASES_DIR)/$$name/load.mem \
	        +expect=$(CASES_DIR)/$$name/expect.mem || { echo "FAIL: case $$name"; exit 1; }; \
	done

clean:
	rm -rf $(BUILD_DIR)
