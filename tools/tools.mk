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

# Nets of the first global route's congestion report in one region, with their sources and
# loads in the netlist after the clock tree (scripts/congestion_nets.tcl)
.PHONY: congestion-nets
congestion-nets: $(GLOBAL_ROUTE_DIR)/$(DESIGN).def
	@test -n "$(REGION)" || { echo "congestion-nets needs REGION=\"x0 y0 x1 y1\" in um"; exit 1; }
	ODB=$(CTS_DIR)/$(DESIGN).odb REPORT=$(GLOBAL_ROUTE_DIR)/reports/asap7/$(DESIGN)/base/congestion.rpt \
		REGION="$(REGION)" laypnr -exit -no_init -threads 1 scripts/congestion_nets.tcl
