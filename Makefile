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
	@echo "route            clock tree, global and detailed routing"
	@echo "finish           fill, final report per corner, DEF and GDS"
	@echo "eco              scripted repair on the routed layout"
	@echo "layout-picture   picture of the routed L for the documents"
	@echo "own-checks       SLVT, utilization, clocks, scan flush, reset X, OCC netlist"
	@echo "own-checks-faults  each own check on its bad input"
	@echo "model            reference model tests, convergence sweep, case files"
	@echo "signoff          every result from a clean checkout, the sign-off run and own checks"
	@echo "clean-layout     remove the layout build"
	@echo "ci               checks of every landing"

# Tool-specific rules: synthesis, equivalence, simulation and layout
include $(sort $(wildcard tools/*.mk))

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

.PHONY: model
model:
	PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py
	PYTHONDONTWRITEBYTECODE=1 python3 model/sweep.py
	PYTHONDONTWRITEBYTECODE=1 python3 model/make_cases.py --check

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# From a clean checkout to GDS, the ECO on the routed layout, the whole
# sign-off run, then the own checks, which read sign-off's parasitics. The ECO
# repairs from sign-off's own extraction, so a timing run on the routed layout
# comes first; its verdict is not the judgement (the whole run after the ECO
# is), so a miss there does not stop the build.
.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) finish
	signoff run signoff/$(TOP).toml --only slack,electrical --out $(BUILD)/layout/so_timing || true
	$(MAKE) eco
	signoff run signoff/$(TOP).toml
	$(MAKE) own-checks
	$(MAKE) own-checks-faults
	$(MAKE) occ-sim occ-fault

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The model, the OCC pulse count, sign-off's function groups, the flow through
# global placement with its checks, the netlist of that flow against the RTL,
# sign-off's early run on the placed DEF, and the floorplan check's own test
CI_BUILD := $(BUILD)/ci

.PHONY: ci
ci:
	$(MAKE) model
	$(MAKE) occ-sim occ-fault
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function
	$(MAKE) synth
	$(MAKE) ci-place
	$(MAKE) equiv NETLIST=$(BUILD)/flow/$(TOP)_3_3_place_gp.v
	signoff run signoff/$(TOP).toml --early $(BUILD)/flow/$(TOP)_3_3_place_gp.def --out $(CI_BUILD)/early
	$(MAKE) floorplan-check-faults
	@echo "ci: 9 passed, 0 failed"
