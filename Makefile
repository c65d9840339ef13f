# ==============================================================================
# Makefile
# Build targets of the Llanes-CHEM slice
# ==============================================================================

TOP   := chem
BUILD := build

# Hand-over between the steps
NETLIST ?= $(BUILD)/synth/$(TOP).v
SDC     ?= constraints/$(TOP)_flow.sdc

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: all help
all: place

help:
	@echo "synth            netlist and cell report in $(BUILD)/synth"
	@echo "equiv            netlist against the RTL"
	@echo "occ-sim          pulse count of both clock controllers"
	@echo "floorplan        L outline, pins, macros, taps, power grid and scan flops"
	@echo "place            global and detailed placement, scan chains stitched"
	@echo "cts              clock tree and the timing repair behind it"
	@echo "place-report     placed timing per clock and the worst paths"
	@echo "place-picture    picture of the placed L"
	@echo "placed-def       placed DEF for the early sign-off run"
	@echo "floorplan-check  outline, notch, pins and macros in the placed DEF"
	@echo "floorplan-check-faults  the floorplan check on a faulty layout"
	@echo "ci-place         the flow through global placement with its checks"
	@echo "clean-layout     remove the layout build"
	@echo "ci               checks of every landing"

# Tool-specific rules: synthesis, equivalence, simulation and layout
include $(sort $(wildcard tools/*.mk))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Sign-off's early groups, the flow through global placement with its checks,
# the netlist of that flow against the RTL, and the floorplan check's own test
.PHONY: ci
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench
	$(MAKE) ci-place
	$(MAKE) equiv NETLIST=$(BUILD)/flow/$(TOP)_3_3_place_gp.v
	$(MAKE) floorplan-check-faults
