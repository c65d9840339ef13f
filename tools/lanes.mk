# ==============================================================================
# lanes.mk
# Top-level bench with LANES = 2, outside sign-off
# ==============================================================================

LANES2_BUILD      ?= build/lanes2
H512_LANES2_BUILD ?= build/chem_h512/lanes2
LANES2_RUNS       ?= test=model_case,seed=8 test=workload,seed=1
LANES2_SIM         = poppy verilate --binary --timing -j 4 --threads 1 --timescale 1ns/1ps \
                     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: lanes2-sim h512-lanes2-sim

# Sign-off's bench instantiates the design with its default parameters, so a
# copy of the bench with LANES = 2 on the instance is built here. The copy must
# hold that instance exactly once, and every run must read LANES = 2 from ID.
# model_case compares every output with the expected file for LANES = 2
# (workload_expected_lanes2.hex, or h512_expected_lanes2.hex for the
# 512-vector history derivative). $(1) is the source copy, $(2) the build.
define lanes2_run
	rm -rf $(2)
	mkdir -p $(2)
	sed 's/^  chem dut (/  chem #(.LANES(2)) dut (/' $(1)/tb/chem_tb.sv > $(2)/chem_tb.sv
	test "$$(grep -c '^  chem #(.LANES(2)) dut ($$' $(2)/chem_tb.sv)" = 1
	$(LANES2_SIM) --top-module chem_tb -I$(1)/tb --Mdir $(2)/obj -o chem_tb \
	  tests/cells/asap7_cells.sv \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)/design.json'))['files']))") \
	  $(1)/tb/chem_tb_pkg.sv $(2)/chem_tb.sv > $(2)/build.log 2>&1
	status=0; \
	for run in $(LANES2_RUNS); do \
	  timeout 300 $(2)/obj/chem_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=1 \
	    > $(2)/$$run.log 2>&1; \
	  verdict=$$(grep '^BENCH' $(2)/$$run.log | tail -n 1); \
	  echo "$@ $$run: $${verdict:-no verdict}"; \
	  echo "$$verdict" | grep -q '^BENCH PASS$$' || status=1; \
	  grep -q 'ID gives LANES = 2$$' $(2)/$$run.log || { echo "$@ $$run: ID does not give LANES = 2"; status=1; }; \
	done; \
	exit $$status
endef

lanes2-sim: eco-source
	$(call lanes2_run,$(ECO_SOURCE),$(LANES2_BUILD))

# The same runs on the derivative's source copy and bench
h512-lanes2-sim: h512-source
	$(call lanes2_run,$(H512_SOURCE),$(H512_LANES2_BUILD))
