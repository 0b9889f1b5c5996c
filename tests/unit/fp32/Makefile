# Unit tests of the binary32 arithmetic units, built with Verilator

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD_DIR ?= $(or $(TMPDIR),/tmp)/khojak-unit-fp32
VERILATOR ?= verilator
JOBS ?= 4
SEED ?= 1

MUL_COUNT ?= 10000000
ADD_COUNT ?= 10000000
DIV_COUNT ?= 4000000

UNITS := fp32_mul fp32_add fp32_div

# IEEE double arithmetic for the golden model: SSE, no contraction, no fast math
CXX_FLAGS := -O2 -msse2 -mfpmath=sse -ffp-contract=off -fno-fast-math -std=c++17 -I$(HERE)

# Rounded hidden bits and the top bits of remainders are left unread on purpose
LINT_FLAGS := -Wall -Wno-UNUSEDSIGNAL

RTL_COMMON := $(ROOT)/rtl/pcg_clock_gate.v $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v
BENCH_SOURCES := $(HERE)/golden.cpp $(HERE)/stimulus.cpp $(HERE)/directed.cpp
BENCH_HEADERS := $(HERE)/bench.h $(HERE)/golden.h $(HERE)/stimulus.h

.PHONY: all build run $(addprefix run-,$(UNITS)) clean

all: run

build: $(foreach unit,$(UNITS),$(BUILD_DIR)/$(unit)/test_$(unit))

run: $(addprefix run-,$(UNITS))

define unit_rule
$(BUILD_DIR)/$(1)/test_$(1): $(ROOT)/rtl/$(1).v $(HERE)/test_$(1).cpp $(RTL_COMMON) $(BENCH_SOURCES) $(BENCH_HEADERS) $(HERE)/models.vlt
	mkdir -p $(BUILD_DIR)/$(1)
	$(VERILATOR) --cc --exe --build -j $(JOBS) $(LINT_FLAGS) --x-assign unique --x-initial unique \
	    --top-module $(1) -GTAG_WIDTH=8 -CFLAGS "$(CXX_FLAGS)" \
	    --Mdir $(BUILD_DIR)/$(1) -o test_$(1) \
	    $(HERE)/models.vlt $(ROOT)/rtl/$(1).v $(RTL_COMMON) \
	    $(HERE)/test_$(1).cpp $(BENCH_SOURCES)
endef

$(foreach unit,$(UNITS),$(eval $(call unit_rule,$(unit))))

run-fp32_mul: $(BUILD_DIR)/fp32_mul/test_fp32_mul
	$< --count=$(MUL_COUNT) --seed=$(SEED)

run-fp32_add: $(BUILD_DIR)/fp32_add/test_fp32_add
	$< --count=$(ADD_COUNT) --seed=$(SEED)

run-fp32_div: $(BUILD_DIR)/fp32_div/test_fp32_div
	$< --count=$(DIV_COUNT) --seed=$(SEED)

clean:
	rm -rf $(addprefix $(BUILD_DIR)/,$(UNITS))
