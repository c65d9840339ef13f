# ==============================================================================
# lanes.mk
# Top-level bench with LANES = 2, outside sign-off
# ==============================================================================

LANES2_BUILD ?= build/lanes2
LANES2_RUNS  ?= test=model_case,seed=8 test=workload,seed=1
LANES2_FILES  = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['files']))")
LANES2_SIM    = poppy verilate --binary --timing -j 4 --threads 1 --timescale 1ns/1ps \
                -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: lanes2-sim

# Sign-off's bench instantiates the design with its default parameters, so a
# copy of the bench with LANES = 2 on the instance is built here. The copy must
# hold that instance exactly once, and every run must read LANES = 2 from ID.
# model_case compares every output with workload_expected_lanes2.hex.
lanes2-sim: eco-source
	rm -rf $(LANES2_BUILD)
	mkdir -p $(LANES2_BUILD)
	sed 's/^  chem dut (/  chem #(.LANES(2)) dut (/' $(ECO_SOURCE)/tb/chem_tb.sv > $(LANES2_BUILD)/chem_tb.sv
	test "$$(grep -c '^  chem #(.LANES(2)) dut ($$' $(LANES2_BUILD)/chem_tb.sv)" = 1
	$(LANES2_SIM) --top-module chem_tb -I$(ECO_SOURCE)/tb --Mdir $(LANES2_BUILD)/obj -o chem_tb \
	  tests/cells/asap7_cells.sv $(LANES2_FILES) $(ECO_SOURCE)/tb/chem_tb_pkg.sv $(LANES2_BUILD)/chem_tb.sv \
	  > $(LANES2_BUILD)/build.log 2>&1
	status=0; \
	for run in $(LANES2_RUNS); do \
	  timeout 300 $(LANES2_BUILD)/obj/chem_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=1 \
	    > $(LANES2_BUILD)/$$run.log 2>&1; \
	  verdict=$$(grep '^BENCH' $(LANES2_BUILD)/$$run.log | tail -n 1); \
	  echo "lanes2-sim $$run: $${verdict:-no verdict}"; \
	  echo "$$verdict" | grep -q '^BENCH PASS$$' || status=1; \
	  grep -q 'ID gives LANES = 2$$' $(LANES2_BUILD)/$$run.log || { echo "lanes2-sim $$run: ID does not give LANES = 2"; status=1; }; \
	done; \
	exit $$status
