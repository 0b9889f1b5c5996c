# The machine's own tools that the build and the tests call

MACHINE_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: tool-check
tool-check:
	@for tool in $(MACHINE_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $(MACHINE_TOOLS) found"

# The workload's activity for the power windows comes from the simulator's Verilator-style
# build (scripts/power_windows.sh takes the command from POWER_SIMULATOR)
POWER_SIMULATOR ?= poppy verilate
